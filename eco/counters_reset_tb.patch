--- a/tb/jalousie_tfu_tb.sv
+++ b/tb/jalousie_tfu_tb.sv
@@ -187,6 +187,7 @@
   real   clk_low_ns;
   real   sample_ns;
   real   hclk_offset_ns;
+  real   hclk_stretch_ns;     // added once to the next low phase of hclk
   int    single_beats;
   int    blended_beats;
   int    single_latency;
@@ -279,6 +280,53 @@
   longint      stall_run_history [64];
   int          counter_reads_checked;
 
+  // COMPUTE RESETS SEEN
+  real    reset_fall_ns [$];
+  longint reset_fall_edge [$];         // hclk edges up to the fall, so e1 is the next one
+  real    reset_rise_ns [$];
+  longint reset_rise_edge [$];
+  real    pulse_fall_ns;
+  longint pulse_clk_start;
+  longint pulse_hclk_start;
+  int     standing_falls;
+  int     traffic_falls;
+  int     busy_falls;
+  int     fall_hclk_bins [8];          // by eighth of the hclk cycle
+  int     fall_clk_bins [4];
+  bit     counter_hunting;             // SAMPLES alone, so each change marks the round at its edge
+  longint round_edges [$];             // SAMPLES changed here between reads in consecutive data phases
+  real    round_ns [$];
+  real    hunted_fall_ns [$];
+  longint hunted_fall_edge [$];
+  bit     counters_across_reset;       // SAMPLES and STALLS held to the release 1.1 rule
+  real    count_return_ns;
+  real    fabric_round_ns;
+  bit     counter_streaming;
+  int     counter_stream_first_id;
+  int     counter_stream_last_id;
+  int     counter_last_id;
+  longint counter_last_edge;
+  longint fabric_reset_edge;
+  real    fabric_start_ns;             // first hclk edge that the newest fabric reset held
+  real    fabric_release_ns;           // first hclk edge after it, where its first round runs
+  longint fabric_first_cycle [$];      // hclk cycles of each fabric reset, the first and one past the last
+  longint fabric_end_cycle [$];
+  int     fabric_offsets [$];          // first round after each phase 7 fabric reset, in hclk edges after rst_n rose
+  logic [31:0] counter_last_value [2];
+  longint counter_last_read_edge [2];
+  int     counter_release_reset [2];   // reset after whose release the last value was read
+  int     across_before_nonzero;
+  int     across_before_carried;
+  int     across_before_zero;
+  int     across_low_zero;
+  int     across_released_zero;
+  int     across_released_count;
+  int     across_first_cycle;
+  int     across_late_count;
+  int     across_late_nonzero;
+  int     across_fabric_zero;
+  int     across_fabric_due_nonzero;
+
   // CONFIGURATION HISTORY
   config_t config_log [$];
   logic [31:0] reg_ctrl;
@@ -365,6 +413,7 @@
   endtask
 
   task automatic run_hclk();
+    real stretch_ns;
     hclk = 1'b0;
     #(hclk_offset_ns);
     forever begin
@@ -372,7 +421,10 @@
       hclk_edges++;
       #(HCLK_PERIOD_NS / 2.0);
       hclk = 1'b0;
-      #(HCLK_PERIOD_NS / 2.0);
+      stretch_ns = hclk_stretch_ns;
+      hclk_stretch_ns = 0.0;
+      hclk_offset_ns = hclk_offset_ns + stretch_ns;
+      #(HCLK_PERIOD_NS / 2.0 + stretch_ns);
     end
   endtask
 
@@ -521,16 +573,15 @@
     end
   endfunction
 
-  // The newest entry that, or a later one, must be in force in a cycle starting at cycle_start_ns
+  // The newest entry that, or a later one, must be in force in a cycle starting at cycle_start_ns.
+  // The search starts from the end, since every reset lengthens the log.
   function automatic int newest_due(input real cycle_start_ns);
-    int newest;
-    newest = 0;
-    foreach (config_log[index]) begin
+    for (int index = config_log.size() - 1; index > 0; index--) begin
       if (config_log[index].due_ns + EDGE_TOLERANCE_NS <= cycle_start_ns) begin
-        newest = index;
+        return index;
       end
     end
-    return newest;
+    return 0;
   endfunction
 
   // A write reaches the compute side later than 1 hclk + 2 clk after the edge ending its data phase
@@ -1007,22 +1058,18 @@
     end
   endfunction
 
-  // A counter read covers every cycle before some clk edge that lies between 8 hclk + 4 clk and
-  // 2 hclk before the start of its data phase. The bench knows STALLS at an edge only to within the
-  // stall run still open there, since it counts a held result's stall cycles when the result leaves.
-  function automatic void check_counter_lag(input logic [7:0] addr, input logic [31:0] value, input real data_start_ns);
-    int edges;
+  // True when a counter value equals the count at a clk edge from first_ns to last_ns. The bench
+  // knows STALLS at an edge only to within the stall run still open there, since it counts a held
+  // result's stall cycles when the result leaves.
+  function automatic bit counter_seen(input logic [7:0] addr, input logic [31:0] value, input real first_ns,
+                                      input real last_ns, output int edges);
     bit found;
     longint low;
     longint high;
-    if (data_start_ns - last_reset_ns < COUNTER_SETTLE_NS) begin
-      return;
-    end
     edges = 0;
     found = 1'b0;
     for (int index = 0; index < 64; index++) begin
-      if (edge_ns_history[index] >= data_start_ns - counter_lag_max_ns - EDGE_TOLERANCE_NS
-          && edge_ns_history[index] <= data_start_ns - counter_lag_min_ns + EDGE_TOLERANCE_NS) begin
+      if (edge_ns_history[index] >= first_ns && edge_ns_history[index] <= last_ns) begin
         edges++;
         if (addr == SAMPLES) begin
           low = longint'(samples_history[index]);
@@ -1036,6 +1083,19 @@
         end
       end
     end
+    return found;
+  endfunction
+
+  // A counter read covers every cycle before some clk edge that lies between 8 hclk + 4 clk and
+  // 2 hclk before the start of its data phase
+  function automatic void check_counter_lag(input logic [7:0] addr, input logic [31:0] value, input real data_start_ns);
+    int edges;
+    bit found;
+    if (data_start_ns - last_reset_ns < COUNTER_SETTLE_NS) begin
+      return;
+    end
+    found = counter_seen(addr, value, data_start_ns - counter_lag_max_ns - EDGE_TOLERANCE_NS,
+                         data_start_ns - counter_lag_min_ns + EDGE_TOLERANCE_NS, edges);
     if (edges == 0) begin
       fail("bench limit: no clk edge recorded inside a counter read's window");
     end else if (!found) begin
@@ -1045,6 +1105,140 @@
     counter_reads_checked++;
   endfunction
 
+  // Release 1.1. A read is judged by the newest compute reset that fell before its data phase began,
+  // so a data phase from hclk edge fall_edge + k begins at ek.
+  function automatic void check_counter_across_reset(input logic [7:0] addr, input logic [31:0] value,
+                                                     input longint data_edge, input real data_start_ns, input int id);
+    int newest;
+    int step;
+    int slot;
+    int edges;
+    real first_ns;
+    real rise_ns;
+    real return_ns;
+    bit after_fabric;
+    string name;
+    name = addr == SAMPLES ? "SAMPLES" : "STALLS";
+    slot = addr == SAMPLES ? 0 : 1;
+
+    // BACK TO BACK
+    // Reads queued one after the other take consecutive address phases, except across a fabric reset
+    if (id == counter_last_id + 1 && id > counter_stream_first_id && id <= counter_stream_last_id
+        && counter_last_edge > fabric_reset_edge && data_edge != counter_last_edge + 1) begin
+      fail($sformatf("bench limit: counter read in the data phase from hclk edge %0d follows one from edge %0d",
+                     data_edge, counter_last_edge));
+    end
+    counter_last_id = id;
+    counter_last_edge = data_edge;
+
+    if ($isunknown(value)) begin
+      fail($sformatf("%s reads %h in a data phase from %0.3f ns", name, value, data_start_ns));
+      return;
+    end
+    newest = reset_fall_edge.size() - 1;
+    while (newest >= 0 && reset_fall_edge[newest] >= data_edge) begin
+      newest--;
+    end
+    if (newest < 0) begin
+      check_counter_lag(addr, value, data_start_ns);
+      return;
+    end
+    counter_reads_checked++;
+    if (addr == SAMPLES && counter_last_read_edge[0] == data_edge - 1 && value != counter_last_value[0]) begin
+      round_edges.push_back(data_edge);
+      round_ns.push_back(data_start_ns);
+    end
+    counter_last_read_edge[slot] = data_edge;
+    step = int'(data_edge - reset_fall_edge[newest]);
+    rise_ns = reset_rise_ns[newest];
+
+    if (step < 4) begin
+      // BEFORE E4
+      // The value held at the fall obeyed the lag bound in the data phase around the fall
+      first_ns = data_start_ns - real'(step) * HCLK_PERIOD_NS - counter_lag_max_ns - EDGE_TOLERANCE_NS;
+      if (newest > 0 && reset_rise_ns[newest - 1] > first_ns) begin
+        first_ns = reset_rise_ns[newest - 1];
+      end
+      if (value == 32'd0) begin
+        across_before_zero++;
+      end else if (!counter_seen(addr, value, first_ns, reset_fall_ns[newest], edges)) begin
+        fail($sformatf("%s reads %0d in the data phase from e%0d of the compute reset at %0.3f ns, neither 0 nor a count taken before rst_n fell",
+                       name, value, step, reset_fall_ns[newest]));
+      end else begin
+        across_before_nonzero++;
+        if (value != counter_last_value[slot]) begin
+          across_before_carried++;
+        end
+      end
+    end else if (data_start_ns < rise_ns) begin
+      // FROM E4 WITH RST_N LOW
+      if (value != 32'd0) begin
+        fail($sformatf("%s reads %0d in the data phase from e%0d of the compute reset at %0.3f ns, with rst_n low, expected 0",
+                       name, value, step, reset_fall_ns[newest]));
+      end
+      across_low_zero++;
+    end else begin
+      // AFTER THE RELEASE
+      // 0 until a round carries a count taken after the release, and such a count from 12 clk + 13 hclk on.
+      // A fabric reset that begins before then may find the fabric still waiting for that count. The first
+      // round after the fabric reset then copies nothing, and the count may come one round (4 clk + 4 hclk)
+      // after that first round instead. A fabric reset that begins later leaves the count due from its
+      // first round.
+      return_ns = rise_ns + count_return_ns;
+      after_fabric = fabric_release_ns > reset_fall_ns[newest] && fabric_release_ns <= data_start_ns;
+      if (after_fabric && fabric_start_ns >= return_ns) begin
+        return_ns = fabric_release_ns;
+      end else if (after_fabric && fabric_release_ns + fabric_round_ns > return_ns) begin
+        return_ns = fabric_release_ns + fabric_round_ns;
+      end
+
+      // The first copies after a fabric reset may hold a snapshot from before it, no older than the lag
+      // bound at its first edge
+      first_ns = data_start_ns - counter_lag_max_ns - EDGE_TOLERANCE_NS;
+      if (after_fabric && data_start_ns - counter_lag_max_ns < fabric_release_ns
+          && fabric_start_ns - counter_lag_max_ns - EDGE_TOLERANCE_NS < first_ns) begin
+        first_ns = fabric_start_ns - counter_lag_max_ns - EDGE_TOLERANCE_NS;
+      end
+      if (first_ns < rise_ns) begin
+        first_ns = rise_ns;
+      end
+      if (data_edge == reset_rise_edge[newest] + 1) begin
+        across_first_cycle++;
+      end
+      if (counter_seen(addr, value, first_ns, data_start_ns - counter_lag_min_ns + EDGE_TOLERANCE_NS, edges)) begin
+        across_released_count++;
+      end else if (value == 32'd0 && data_start_ns < return_ns) begin
+        across_released_zero++;
+        if (data_start_ns >= rise_ns + count_return_ns) begin
+          across_fabric_zero++;
+        end
+      end else if (data_start_ns < return_ns) begin
+        fail($sformatf("%s reads %0d in a data phase from %0.3f ns, %0.3f ns after rst_n rose, neither 0 nor a count taken after the release %0.3f to %0.3f ns before it",
+                       name, value, data_start_ns, data_start_ns - rise_ns, data_start_ns - first_ns, counter_lag_min_ns));
+      end else if (edges == 0) begin
+        fail("bench limit: no clk edge recorded inside a counter read's window");
+      end else begin
+        fail($sformatf("%s reads %0d in a data phase from %0.3f ns, %0.3f ns after rst_n rose, not a count taken after the release %0.3f to %0.3f ns before it, due from %0.3f ns",
+                       name, value, data_start_ns, data_start_ns - rise_ns, data_start_ns - first_ns, counter_lag_min_ns, return_ns));
+      end
+      if (data_start_ns >= return_ns) begin
+        across_late_count++;
+        if (value != 32'd0) begin
+          across_late_nonzero++;
+        end
+        if (value != 32'd0 && after_fabric && data_start_ns < return_ns + fabric_round_ns) begin
+          across_fabric_due_nonzero++;
+        end
+      end
+      if (counter_release_reset[slot] == newest && value < counter_last_value[slot]) begin
+        fail($sformatf("%s reads %0d in a data phase from %0.3f ns, after %0d in an earlier read since rst_n rose",
+                       name, value, data_start_ns, counter_last_value[slot]));
+      end
+      counter_release_reset[slot] = newest;
+    end
+    counter_last_value[slot] = value;
+  endfunction
+
   task automatic run_ahb();
     ahb_item_t current;
     ahb_item_t address_item;
@@ -1165,7 +1359,11 @@
             fail($sformatf("AHB read of offset %h returned %h, expected %h", data_item.addr, ahb_hrdata, expected));
           end
           if (hclk_checks_on && (data_item.addr == SAMPLES || data_item.addr == STALLS)) begin
-            check_counter_lag(data_item.addr, ahb_hrdata, edge_ns - HCLK_PERIOD_NS);
+            if (counters_across_reset) begin
+              check_counter_across_reset(data_item.addr, ahb_hrdata, hclk_edges, edge_ns - HCLK_PERIOD_NS, data_item.id);
+            end else begin
+              check_counter_lag(data_item.addr, ahb_hrdata, edge_ns - HCLK_PERIOD_NS);
+            end
           end
         end
         if (data_item.id + 1 > ahb_completed) begin
@@ -1173,8 +1371,16 @@
         end
       end
       if (ahb_hresetn !== 1'b1) begin
+        if (fabric_first_cycle.size() == fabric_end_cycle.size()) begin
+          fabric_first_cycle.push_back(hclk_edges);
+          fabric_start_ns = edge_ns;
+        end
         register_reset(edge_ns);
         last_reset_ns = edge_ns;
+        fabric_reset_edge = hclk_edges;
+      end else if (fabric_first_cycle.size() > fabric_end_cycle.size()) begin
+        fabric_end_cycle.push_back(hclk_edges);
+        fabric_release_ns = edge_ns;
       end
       next_data_valid = address_taken;
     end
@@ -2452,6 +2658,526 @@
     end
   endtask
 
+  // COUNTERS ACROSS A COMPUTE RESET
+
+  // Sees every rst_n edge, for the counter rule and the bench's own reset lengths
+  task automatic watch_compute_reset();
+    forever begin
+      @(negedge rst_n);
+      reset_fall_ns.push_back($realtime);
+      reset_fall_edge.push_back(hclk_edges);
+      reset_rise_ns.push_back(NEVER_NS);
+      reset_rise_edge.push_back(0);
+      @(posedge rst_n);
+      reset_rise_ns[reset_rise_ns.size() - 1] = $realtime;
+      reset_rise_edge[reset_rise_edge.size() - 1] = hclk_edges;
+    end
+  endtask
+
+  // Clear of the monitor's sample window at every clk edge and of every hclk edge, where the
+  // order of events in one time step would decide the outcome
+  function automatic bit time_clear(input real time_ns);
+    real clk_phase;
+    real hclk_phase;
+    clk_phase = time_ns - clk_low_ns - period_ns * $floor((time_ns - clk_low_ns) / period_ns);
+    hclk_phase = time_ns - hclk_offset_ns - HCLK_PERIOD_NS * $floor((time_ns - hclk_offset_ns) / HCLK_PERIOD_NS);
+    return clk_phase > 0.005 && clk_phase < period_ns - SAMPLE_AHEAD_NS - 0.015
+           && hclk_phase > 0.003 && hclk_phase < HCLK_PERIOD_NS - 0.003;
+  endfunction
+
+  // The clear time nearest to target_ns from low_ns to high_ns
+  task automatic wait_until_clear(input real target_ns, input real low_ns, input real high_ns);
+    real candidate;
+    for (int step = 0; step < 2000; step++) begin
+      candidate = target_ns + 0.001 * real'(step % 2 == 0 ? step / 2 : -(step + 1) / 2);
+      if (candidate >= low_ns && candidate <= high_ns && candidate > $realtime && time_clear(candidate)) begin
+        #(candidate - $realtime);
+        return;
+      end
+    end
+    fail($sformatf("bench limit: no clear time from %0.3f to %0.3f ns", low_ns, high_ns));
+  endtask
+
+  // The first clear time at least delay_ns from now. A process that resumes from a delay in the time
+  // step of a clock edge and then waits on that clock can hide the edge from the bench's other
+  // processes in Verilator. The test therefore waits on one clock after a delay set by the other clock,
+  // or by time alone, only from a clear time.
+  task automatic wait_clear(input real delay_ns);
+    real target_ns;
+    target_ns = $realtime + delay_ns;
+    wait_until_clear(target_ns, target_ns, target_ns + 1.0);
+  endtask
+
+  // Fills the block that every request reads in each level under the 4 x 2 windows, then offers a
+  // long stream with stalls. The next compute reset withdraws it. No stream is offered once a fabric
+  // reset is due, nor until the configuration written after one has settled.
+  task automatic counter_traffic();
+    int generation;
+    generation = reset_fall_ns.size();
+    ready_mode = 1;
+    ready_low_percent = 15;
+    ready_max_run = 6;
+    push_fill(block_address(0, 0, 0), random256(), 0);
+    push_fill(block_address(1, 0, 0), random256(), 0);
+    while ((fill_items.size() > 0 || fill_offered) && reset_fall_ns.size() == generation) begin
+      next_cycle();
+    end
+    if (reset_fall_ns.size() != generation || ahb_reset_left > 0 || ahb_hresetn !== 1'b1 || !config_settled()) begin
+      return;
+    end
+    for (int index = 0; index < 400; index++) begin
+      push_request(random_request(random_range(0, 3) == 0, random_range(0, 7) == 0 ? random_range(1, 3) : 0));
+    end
+  endtask
+
+  // Until both counts are under way, then long enough for the fabric copy to show them
+  task automatic wait_counting();
+    int waited;
+    waited = 0;
+    while (samples_count == 0 || stalls_count == 0) begin
+      next_cycle();
+      waited++;
+      if (waited == IDLE_TIMEOUT_CYCLES) begin
+        fail("bench limit: no result or no stall counted after the compute reset");
+        finish_run();
+      end
+    end
+    wait_cycles(random_range(24, 48));
+    wait_clear(0.0);
+  endtask
+
+  // A counter read in every address phase, chosen at the edge that starts it. Reads mostly alternate
+  // between SAMPLES and STALLS.
+  task automatic counter_stream();
+    logic [7:0] addr;
+    addr = SAMPLES;
+    counter_stream_first_id = ahb_next_id;
+    counter_stream_last_id = 32'h7fffffff;
+    while (counter_streaming) begin
+      if (ahb_items.size() == 0) begin
+        void'(ahb_push(1'b0, counter_hunting ? SAMPLES : addr, 32'd0, 0, 0));
+        if (random_range(0, 7) != 0) begin
+          addr = addr == SAMPLES ? STALLS : SAMPLES;
+        end
+      end
+      @(posedge hclk);
+    end
+    counter_stream_last_id = ahb_next_id - 1;
+  endtask
+
+  // Waits for an edge at which a fabric round changed SAMPLES, and returns at the edge after it
+  task automatic wait_fabric_round();
+    int seen;
+    int waited;
+    counter_hunting = 1'b1;
+    seen = round_edges.size();
+    waited = 0;
+    while (round_edges.size() == seen) begin
+      @(posedge hclk);
+      waited++;
+      if (waited == 200) begin
+        fail("bench limit: SAMPLES did not change for 200 hclk cycles of traffic");
+        finish_run();
+      end
+    end
+  endtask
+
+  task automatic counters_reset_fall(input bit in_traffic);
+    real clk_phase;
+    real hclk_phase;
+    if (phase == 1 && samples_count != 0 && stalls_count != 0) begin
+      standing_falls++;
+    end
+    if (in_traffic) begin
+      traffic_falls++;
+      if (samples_count != 0 && stalls_count != 0 && samples_history[int'((clk_edges - 16) % 64)] != samples_count) begin
+        busy_falls++;
+      end
+    end
+    if (counter_hunting) begin
+      hunted_fall_ns.push_back($realtime);
+      hunted_fall_edge.push_back(hclk_edges);
+    end
+    if (test_mode === 1'b1) begin
+      test_mode_resets++;
+      if (expect_q.size() > 0) begin
+        test_mode_busy_resets++;
+      end
+    end
+    hclk_phase = $realtime - hclk_offset_ns - HCLK_PERIOD_NS * $floor(($realtime - hclk_offset_ns) / HCLK_PERIOD_NS);
+    clk_phase = $realtime - clk_low_ns - period_ns * $floor(($realtime - clk_low_ns) / period_ns);
+    fall_hclk_bins[int'($floor(8.0 * hclk_phase / HCLK_PERIOD_NS))]++;
+    fall_clk_bins[int'($floor(4.0 * clk_phase / period_ns))]++;
+    rst_n = 1'b0;
+    counter_hunting = 1'b0;
+    pulse_fall_ns = $realtime;
+    pulse_clk_start = clk_edges;
+    pulse_hclk_start = hclk_edges;
+    hold_unsettled();
+    cancel_requests();
+    cancel_fills();
+  endtask
+
+  // rst_n rises just after the reset has spanned 16 clk edges and hclk_cycles hclk edges, or with
+  // by_time set, just after it has lasted 16 clk periods and hclk_cycles hclk periods
+  task automatic counters_reset_release(input int hclk_cycles, input bit by_time);
+    real end_ns;
+    if (by_time) begin
+      end_ns = pulse_fall_ns + 16.0 * period_ns;
+      if (pulse_fall_ns + real'(hclk_cycles) * HCLK_PERIOD_NS > end_ns) begin
+        end_ns = pulse_fall_ns + real'(hclk_cycles) * HCLK_PERIOD_NS;
+      end
+      wait_until_clear(end_ns + 0.001, end_ns + 0.001, end_ns + 0.3);
+    end else begin
+      // Both counts are read at the edge itself, since the clock processes count an edge as they make it
+      while (clk_edges < pulse_clk_start + 16 || hclk_edges < pulse_hclk_start + longint'(hclk_cycles)) begin
+        @(posedge clk or posedge hclk);
+      end
+      wait_until_clear($realtime + 0.05 + 0.3 * real'(random_range(0, 100)) / 100.0, $realtime, $realtime + 0.5);
+    end
+    rst_n = 1'b1;
+    if (ahb_hresetn === 1'b1 && ahb_reset_left == 0) begin
+      release_unsettled();
+    end
+  endtask
+
+  // rst_n falls within an hclk period from now, at a random point
+  task automatic counters_reset_anywhere(input bit in_traffic);
+    real start_ns;
+    start_ns = $realtime;
+    wait_until_clear(start_ns + HCLK_PERIOD_NS * real'(random_range(0, 99)) / 100.0, start_ns, start_ns + HCLK_PERIOD_NS);
+    counters_reset_fall(in_traffic);
+  endtask
+
+  // Every case once, at the present phase relation of the two clocks
+  task automatic counters_reset_cases();
+    real fractions [$];
+    real edge_ns;
+    int starts [$];
+    int fabric_resets;
+
+    // Counts standing still; two resets are longer than the minimum
+    phase = 1;
+    for (int index = 0; index < 6; index++) begin
+      fork
+        counter_traffic();
+      join_none
+      wait_counting();
+      stop_traffic();
+      wait_idle();
+      wait_clear(2.0 * counter_lag_max_ns);
+      counters_reset_anywhere(1'b0);
+      counters_reset_release(index < 4 ? 8 : 16 + 12 * (index - 4), index % 2 == 1);
+      wait_clear(count_return_ns + 2.0 * counter_lag_max_ns);
+    end
+
+    // Mid-traffic at random points
+    phase = 2;
+    for (int index = 0; index < 12; index++) begin
+      fork
+        counter_traffic();
+      join_none
+      wait_counting();
+      wait_cycles(random_range(0, 40));
+      counters_reset_anywhere(1'b1);
+      counters_reset_release(8, random_range(0, 1) == 1);
+    end
+
+    // k hclk edges after a fabric round, for k through a whole round, at eight points of the cycle
+    phase = 3;
+    fractions = {0.02, 0.15, 0.3, 0.45, 0.6, 0.75, 0.88, 0.98};
+    for (int edges = 1; edges <= 7; edges++) begin
+      foreach (fractions[point]) begin
+        fork
+          counter_traffic();
+        join_none
+        wait_counting();
+        wait_fabric_round();
+        repeat (edges - 1) begin
+          @(posedge hclk);
+        end
+        edge_ns = $realtime;
+        wait_until_clear(edge_ns + fractions[point] * HCLK_PERIOD_NS, edge_ns, edge_ns + HCLK_PERIOD_NS);
+        counters_reset_fall(1'b1);
+        counters_reset_release(8, point % 2 == 1);
+      end
+    end
+
+    // k clk edges after the first clk edge past the hclk edge that follows a fabric round, for k
+    // through a whole round, at four points of the cycle
+    phase = 4;
+    fractions = {0.03, 0.3, 0.6, 0.9};
+    for (int edges = 0; edges <= 13; edges++) begin
+      foreach (fractions[point]) begin
+        fork
+          counter_traffic();
+        join_none
+        wait_counting();
+        wait_fabric_round();
+        repeat (edges + 1) begin
+          @(posedge clk);
+        end
+        edge_ns = $realtime;
+        wait_until_clear(edge_ns + fractions[point] * period_ns, edge_ns, edge_ns + period_ns);
+        counters_reset_fall(1'b1);
+        counters_reset_release(8, (point + edges) % 2 == 1);
+      end
+    end
+
+    // A second reset from 0 to 36 hclk edges after the first one's release, while the refill and the
+    // first rounds after it are under way
+    phase = 5;
+    for (int index = 0; index < 21; index++) begin
+      int gap;
+      gap = index < 16 ? index : 18 + 4 * (index - 16);
+      fork
+        counter_traffic();
+      join_none
+      wait_counting();
+      counters_reset_anywhere(1'b1);
+      counters_reset_release(8, index % 2 == 0);
+      fork
+        counter_traffic();
+      join_none
+      repeat (gap) begin
+        @(posedge hclk);
+      end
+      counters_reset_anywhere(1'b0);
+      counters_reset_release(8, index % 2 == 1);
+    end
+
+    // Both resets at their minimum lengths. The fabric reset starts at the hclk edge before the fall,
+    // so it ends just before rst_n rises, and it leaves ENABLE and the windows to be written again.
+    phase = 6;
+    for (int index = 0; index < 6; index++) begin
+      fork
+        counter_traffic();
+      join_none
+      wait_counting();
+      if (index % 2 == 0) begin
+        stop_traffic();
+        wait_idle();
+        wait_clear(2.0 * counter_lag_max_ns);
+      end
+      @(posedge hclk);
+      ahb_reset_left = 8;
+      edge_ns = $realtime;
+      wait_until_clear(edge_ns + DRIVE_NS + (HCLK_PERIOD_NS - DRIVE_NS) * real'(random_range(1, 99)) / 100.0,
+                       edge_ns + DRIVE_NS + 0.005, edge_ns + HCLK_PERIOD_NS);
+      counters_reset_fall(index % 2 == 1);
+      counters_reset_release(8, index % 4 >= 2);
+      wait_clear(count_return_ns + 2.0 * counter_lag_max_ns);
+      ahb_write(CLAMP0, 32'h00000103);
+      ahb_write(CLAMP1, 32'h00000103);
+      enable_port();
+    end
+
+    // A fabric reset at its minimum length that starts k hclk edges after the fall, so that it spans
+    // the release or ends while the first counts since the release are on their way, or after they came.
+    // Traffic runs between the release and the fabric reset. Requests are withdrawn as the fabric reset
+    // starts, because the bench cannot tell which windows the port reopens with until ENABLE and the
+    // windows, written again after it, have settled.
+    phase = 7;
+    starts = {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 18, 20, 23, 26, 30, 35, 40};
+    foreach (starts[index]) begin
+      fork
+        counter_traffic();
+      join_none
+      wait_counting();
+      fabric_resets = fabric_first_cycle.size();
+      counters_reset_anywhere(1'b1);
+      fork
+        begin
+          repeat (starts[index] + 1) begin
+            @(posedge hclk);
+          end
+          cancel_requests();
+          ahb_reset_left = 8;
+        end
+      join_none
+      counters_reset_release(8, index % 2 == 1);
+      fork
+        counter_traffic();
+      join_none
+      while (fabric_first_cycle.size() == fabric_resets) begin
+        @(posedge hclk);
+      end
+      wait_fabric_reset_done();
+      ahb_write(CLAMP0, 32'h00000103);
+      ahb_write(CLAMP1, 32'h00000103);
+      enable_port();
+      fabric_offsets.push_back(fabric_end_cycle[fabric_resets] + 1 - reset_rise_edge[reset_rise_edge.size() - 1]);
+    end
+  endtask
+
+  task automatic test_counters_reset();
+    int resets_before;
+    int first_cycle_resets;
+    int last_round;
+    int round_hclk_bins [8];
+    int round_clk_bins [16];
+    real low_min_ns;
+    real low_max_ns;
+    bit hidden;
+    int spanning;
+    power_up();
+    wait_clear(0.0);
+    ahb_write(CLAMP0, 32'h00000103);
+    ahb_write(CLAMP1, 32'h00000103);
+    enable_port();
+    wait_clear(0.0);
+    count_return_ns = 12.0 * period_ns + 13.0 * HCLK_PERIOD_NS;
+    fabric_round_ns = 4.0 * period_ns + 4.0 * HCLK_PERIOD_NS;
+    counters_across_reset = 1'b1;
+    counter_streaming = 1'b1;
+    fork
+      counter_stream();
+    join_none
+    resets_before = reset_fall_ns.size();
+
+    // Four phase relations of the clocks, the last in test_mode, where rst_n bypasses the synchronizer.
+    // The lengthened hclk cycle falls where the counts stand still. rst_n is high as test_mode rises,
+    // so the change takes effect at the next compute reset. test_mode changes clear of both clocks' edges.
+    for (int relation = 0; relation < 4; relation++) begin
+      if (relation > 0) begin
+        hclk_stretch_ns = 0.389;
+        repeat (4) begin
+          @(posedge hclk);
+        end
+      end
+      wait_clear(0.0);
+      test_mode = relation == 3;
+      $display("INFO hclk offset %0.3f ns, test_mode %0d", hclk_offset_ns, test_mode);
+      counters_reset_cases();
+      wait_clear(2.0 * counter_lag_max_ns);
+    end
+
+    // test_mode falls a few cycles into one more compute reset, whose release then goes through the synchronizer
+    fork
+      counter_traffic();
+    join_none
+    wait_counting();
+    counters_reset_anywhere(1'b1);
+    wait_clear(4.0 * period_ns);
+    test_mode = 1'b0;
+    counters_reset_release(8, 1'b0);
+
+    fork
+      counter_traffic();
+    join_none
+    wait_counting();
+    wait_clear(count_return_ns + 2.0 * counter_lag_max_ns);
+    counter_streaming = 1'b0;
+    stop_traffic();
+    wait_idle();
+    wait_clear(0.0);
+    while (counter_stream_last_id == 32'h7fffffff || ahb_completed <= counter_stream_last_id) begin
+      @(posedge hclk);
+    end
+
+    // COVERAGE
+    low_min_ns = NEVER_NS;
+    low_max_ns = 0.0;
+    first_cycle_resets = 0;
+    for (int index = resets_before; index < reset_fall_ns.size(); index++) begin
+      // A second reset that falls before the first hclk edge after the release leaves no such read, and
+      // neither does a fabric reset that holds the hclk cycle of the release or the one after it
+      hidden = 1'b0;
+      foreach (fabric_first_cycle[reset]) begin
+        if (fabric_first_cycle[reset] <= reset_rise_edge[index] + 1
+            && (reset >= fabric_end_cycle.size() || fabric_end_cycle[reset] > reset_rise_edge[index])) begin
+          hidden = 1'b1;
+        end
+      end
+      if (!hidden && (index + 1 == reset_fall_ns.size() || reset_fall_edge[index + 1] > reset_rise_edge[index])) begin
+        first_cycle_resets++;
+      end
+      if (reset_rise_ns[index] - reset_fall_ns[index] < low_min_ns) begin
+        low_min_ns = reset_rise_ns[index] - reset_fall_ns[index];
+      end
+      if (reset_rise_ns[index] - reset_fall_ns[index] > low_max_ns) begin
+        low_max_ns = reset_rise_ns[index] - reset_fall_ns[index];
+      end
+    end
+
+    // Each fall placed after a round, by hclk and clk edges since the last round seen before it
+    round_hclk_bins = '{0, 0, 0, 0, 0, 0, 0, 0};
+    for (int index = 0; index < 16; index++) begin
+      round_clk_bins[index] = 0;
+    end
+    last_round = 0;
+    foreach (hunted_fall_ns[index]) begin
+      while (last_round + 1 < round_edges.size() && round_edges[last_round + 1] <= hunted_fall_edge[index]) begin
+        last_round++;
+      end
+      if (hunted_fall_edge[index] - round_edges[last_round] < 8) begin
+        round_hclk_bins[int'(hunted_fall_edge[index] - round_edges[last_round])]++;
+      end
+      if (hunted_fall_ns[index] - round_ns[last_round] < 16.0 * period_ns) begin
+        round_clk_bins[int'($floor((hunted_fall_ns[index] - round_ns[last_round]) / period_ns))]++;
+      end
+    end
+
+    $display("INFO %0d compute resets, rst_n low for %0.3f to %0.3f ns",
+             reset_fall_ns.size() - resets_before, low_min_ns, low_max_ns);
+    $display("INFO falls by eighth of the hclk cycle: %0d %0d %0d %0d %0d %0d %0d %0d; by quarter of the clk cycle: %0d %0d %0d %0d",
+             fall_hclk_bins[0], fall_hclk_bins[1], fall_hclk_bins[2], fall_hclk_bins[3], fall_hclk_bins[4], fall_hclk_bins[5],
+             fall_hclk_bins[6], fall_hclk_bins[7], fall_clk_bins[0], fall_clk_bins[1], fall_clk_bins[2], fall_clk_bins[3]);
+    $display("INFO falls after a fabric round by hclk edges 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
+             round_hclk_bins[0], round_hclk_bins[1], round_hclk_bins[2], round_hclk_bins[3], round_hclk_bins[4],
+             round_hclk_bins[5], round_hclk_bins[6], round_hclk_bins[7]);
+    $display("INFO falls after a fabric round by clk edges 0 to 15: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
+             round_clk_bins[0], round_clk_bins[1], round_clk_bins[2], round_clk_bins[3], round_clk_bins[4], round_clk_bins[5],
+             round_clk_bins[6], round_clk_bins[7], round_clk_bins[8], round_clk_bins[9], round_clk_bins[10], round_clk_bins[11],
+             round_clk_bins[12], round_clk_bins[13], round_clk_bins[14], round_clk_bins[15]);
+    $display("INFO falls with both counts standing non-zero: %0d; in traffic: %0d, %0d of them with both non-zero and SAMPLES changing",
+             standing_falls, traffic_falls, busy_falls);
+    $display("INFO counter reads before e4: %0d non-zero (%0d changed since the read before), %0d zero; from e4 with rst_n low: %0d",
+             across_before_nonzero, across_before_carried, across_before_zero, across_low_zero);
+    $display("INFO counter reads after release: %0d zero before a count, %0d counts, %0d in the first hclk cycle, %0d from the due time on (%0d non-zero)",
+             across_released_zero, across_released_count, across_first_cycle, across_late_count, across_late_nonzero);
+    spanning = 0;
+    foreach (fabric_offsets[index]) begin
+      if (fabric_offsets[index] <= 9) begin
+        spanning++;
+      end
+    end
+    fabric_offsets.sort();
+    $display("INFO fabric resets after a compute reset: %0d, first round from %0d to %0d hclk edges after rst_n rose, %0d of them spanning its rise",
+             fabric_offsets.size(), fabric_offsets[0], fabric_offsets[fabric_offsets.size() - 1], spanning);
+    $display("INFO counter reads after such a fabric reset: %0d zero beyond 12 clk + 13 hclk, %0d non-zero in the round after the due time",
+             across_fabric_zero, across_fabric_due_nonzero);
+    $display("INFO test_mode resets: %0d, %0d of them with results outstanding at assertion",
+             test_mode_resets, test_mode_busy_resets);
+    for (int index = 0; index < 4; index++) begin
+      if (round_hclk_bins[index] == 0) begin
+        fail($sformatf("no compute reset fell %0d hclk edges after a fabric round", index));
+      end
+    end
+    for (int index = 0; index < 8; index++) begin
+      if (round_clk_bins[index] == 0) begin
+        fail($sformatf("no compute reset fell %0d clk periods after a fabric round", index));
+      end
+    end
+    if (standing_falls != 24 || busy_falls < traffic_falls * 3 / 4) begin
+      fail("too few compute resets fell with the counts non-zero");
+    end
+    if (across_before_nonzero == 0 || across_before_carried == 0 || across_before_zero == 0 || across_low_zero == 0
+        || across_late_nonzero == 0 || across_fabric_due_nonzero == 0) begin
+      fail("a case of the counter rule across a compute reset was never read");
+    end
+    if (spanning == 0 || fabric_offsets[0] > 2 || fabric_offsets[fabric_offsets.size() - 1] < 40) begin
+      fail("the fabric resets after a compute reset missed part of their range");
+    end
+    if (test_mode_busy_resets == 0) begin
+      fail("no test_mode reset met results in flight");
+    end
+    if (across_first_cycle != first_cycle_resets) begin
+      fail($sformatf("%0d of %0d compute resets had a counter read in the first hclk cycle after release",
+                     across_first_cycle, first_cycle_resets));
+    end
+  endtask
+
   // VECTORS
 
   task automatic run_vector_file(input string name);
@@ -2636,6 +3362,41 @@
     last_reset_ns = 0.0;
     result_before_known = 1'b0;
     counter_reads_checked = 0;
+    counters_across_reset = 1'b0;
+    count_return_ns = 0.0;
+    counter_streaming = 1'b0;
+    counter_stream_first_id = 0;
+    counter_stream_last_id = 0;
+    counter_last_id = -1;
+    counter_last_edge = 0;
+    fabric_reset_edge = 0;
+    fabric_start_ns = 0.0;
+    fabric_release_ns = 0.0;
+    fabric_round_ns = 0.0;
+    counter_last_value = '{32'd0, 32'd0};
+    counter_release_reset = '{-1, -1};
+    counter_last_read_edge = '{0, 0};
+    pulse_fall_ns = 0.0;
+    pulse_clk_start = 0;
+    pulse_hclk_start = 0;
+    standing_falls = 0;
+    traffic_falls = 0;
+    busy_falls = 0;
+    fall_hclk_bins = '{0, 0, 0, 0, 0, 0, 0, 0};
+    fall_clk_bins = '{0, 0, 0, 0};
+    counter_hunting = 1'b0;
+    hclk_stretch_ns = 0.0;
+    across_before_nonzero = 0;
+    across_before_carried = 0;
+    across_before_zero = 0;
+    across_low_zero = 0;
+    across_released_zero = 0;
+    across_released_count = 0;
+    across_first_cycle = 0;
+    across_late_count = 0;
+    across_late_nonzero = 0;
+    across_fabric_zero = 0;
+    across_fabric_due_nonzero = 0;
     max_single_latency = 0;
     max_blended_latency = 0;
     window_results = 0;
@@ -2703,6 +3464,7 @@
       run_monitor();
       run_drivers();
       run_ahb();
+      watch_compute_reset();
     join_none
 
     case (test_name)
@@ -2714,6 +3476,7 @@
       "resets": test_resets();
       "ahb": test_ahb();
       "counters": test_counters();
+      "counters_reset": test_counters_reset();
       "vectors": test_vectors();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
--- a/design.json
+++ b/design.json
@@ -76,6 +76,7 @@
       "+test=resets +seed=2",
       "+test=ahb",
       "+test=counters",
+      "+test=counters_reset",
       "+test=vectors"
     ]
   },
