`timescale 1ns/1ps

module jalousie_tfu_tb;

  import tfu_reference_pkg::*;

  // TIMING
  localparam real TEST_NS = 0.010;
  localparam real DRIVE_NS = 0.030;
  localparam real SAMPLE_AHEAD_NS = 0.020;
  localparam real HCLK_PERIOD_NS = 2.0;
  // Bound on a register write reaching the compute side: two handshake rounds with margin
  localparam real CONFIG_WINDOW_NS = 40.0;
  localparam real NEVER_NS = 1.0e12;
  // Slack for a clk edge that falls on an hclk edge, where the simulator's order decides
  localparam real EDGE_TOLERANCE_NS = 0.005;
  // Counter reads are held to their lag bounds only this long after any reset
  localparam real COUNTER_SETTLE_NS = 60.0;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int IDLE_TIMEOUT_CYCLES = 2000;
  localparam int FAIL_PRINT_LIMIT = 40;
  localparam longint COUNTER_LOW_SPAN = 65536;  // counts that carry into bit 16 of SAMPLES and STALLS

  // REGISTER MAP
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] CLAMP0 = 8'h08;
  localparam logic [7:0] CLAMP1 = 8'h0c;
  localparam logic [7:0] SAMPLES = 8'h10;
  localparam logic [7:0] STALLS = 8'h14;
  localparam logic [31:0] CLAMP_RESET = 32'h00001f1f;
  localparam logic [31:0] CLAMP_MASK = 32'h00001f1f;
  // Differs from the reset word of CTRL, CLAMP0 and CLAMP1 once masked
  localparam logic [31:0] GHOST_DATA = 32'h00000a05;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         req_valid;
  logic         req_ready;
  logic [12:0]  req_u0;
  logic [12:0]  req_v0;
  logic [12:0]  req_u1;
  logic [12:0]  req_v1;
  logic [7:0]   req_blend;
  logic         req_blend_en;
  logic [7:0]   req_tag;
  logic         res_valid;
  logic         res_ready;
  logic [47:0]  res_data;
  logic [7:0]   res_tag;
  logic         fill_valid;
  logic         fill_ready;
  logic [7:0]   fill_addr;
  logic [255:0] fill_data;
  logic [255:0] bus_in_data;
  logic [15:0]  bus_in_ctrl;
  logic [255:0] bus_out_data;
  logic [15:0]  bus_out_ctrl;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  jalousie_tfu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_u0        (req_u0),
    .req_v0        (req_v0),
    .req_u1        (req_u1),
    .req_v1        (req_v1),
    .req_blend     (req_blend),
    .req_blend_en  (req_blend_en),
    .req_tag       (req_tag),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_tag       (res_tag),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .bus_in_data   (bus_in_data),
    .bus_in_ctrl   (bus_in_ctrl),
    .bus_out_data  (bus_out_data),
    .bus_out_ctrl  (bus_out_ctrl),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // TYPES
  typedef struct {
    logic [12:0] u0;
    logic [12:0] v0;
    logic [12:0] u1;
    logic [12:0] v1;
    logic [7:0]  blend;
    logic        blend_en;
    logic [7:0]  tag;
    int          idle_before;
    bit          from_file;
    bit          file_has_result;
    logic [47:0] file_result;
  } request_t;

  typedef struct {
    logic [7:0]   addr;
    logic [255:0] data;
    int           idle_before;
  } fill_t;

  typedef struct {
    logic [7:0]       tag;
    logic [12:0]      u0;
    logic [12:0]      v0;
    logic [12:0]      u1;
    logic [12:0]      v1;
    logic [7:0]       blend;
    bit               blended;
    longint           accept_cycle;
    longint           stalls_at_accept;
    real              accept_ns;
    int               phase;
    int               candidates;
    logic [3:0][47:0] data;
    logic [3:0][15:0] serial;
    bit               early_known;
    logic [47:0]      early_data;
    int               early_serial;
    real              accept_start_ns;
    bit               from_file;
    bit               file_has_result;
    logic [47:0]      file_result;
  } expect_t;

  typedef struct {
    logic        enable;
    logic [31:0] clamp0;
    logic [31:0] clamp1;
    real         changed_ns;
    real         settled_ns;
    real         due_ns;
  } config_t;

  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] data;
    int          idle_before;
    int          hold_cycles;
    int          id;
  } ahb_item_t;

  // RUN SETTINGS
  string test_name;
  int    seed;
  int    lanes;
  real   period_ns;
  real   clk_high_ns;
  real   clk_low_ns;
  real   sample_ns;
  real   hclk_offset_ns;
  real   hclk_stretch_ns;     // added once to the next low phase of hclk
  int    single_beats;
  int    blended_beats;
  int    single_latency;
  int    blended_latency;
  real   config_lag_min_ns;
  real   config_lag_max_ns;
  real   counter_lag_min_ns;
  real   counter_lag_max_ns;

  // RUN STATE
  int     errors;
  longint clk_edges;
  longint hclk_edges;
  real    last_clk_edge_ns;
  logic   rst_n_at_edge;
  bit     checks_on;
  bit     hclk_checks_on;
  longint unsigned random_state;

  // TEXEL BUFFER COPY
  logic [31:0] texel_copy [2][32][32];
  bit          texel_known [2][32][32];

  // STIMULUS QUEUES
  request_t request_items [$];
  request_t request_current;
  bit       request_offered;
  bit       request_junk;
  fill_t    fill_items [$];
  fill_t    fill_current;
  bit       fill_offered;
  bit       ready_script [$];
  int       ready_mode;
  int       ready_low_percent;
  int       ready_max_run;
  logic [7:0] next_tag;

  // MONITOR STATE
  expect_t expect_q [$];
  longint  cycle;
  bit      ready_sampled;
  int      rate_block;
  longint  stall_total;
  longint  stall_run;
  logic [31:0] samples_count;
  logic [31:0] stalls_count;
  longint  requests_accepted;
  longint  fills_accepted;
  longint  results_seen;
  longint  last_request_cycle;
  longint  last_fill_cycle;
  longint  first_fill_cycle;
  longint  fills_at_reset;
  longint  first_open_cycle;
  int      first_fill_delay [8];
  int      first_request_prompt;
  int      first_request_late;
  real     last_request_ns;
  bit      req_ready_seen;
  int      serial_seen;
  logic [271:0] bus_history [8];
  int      bus_latency_seen;
  int      phase;
  longint  phase_results [8];
  longint  phase_first_result [8];
  longint  phase_last_result [8];
  longint  phase_requests [8];
  longint  phase_first_accept [8];
  longint  phase_last_accept [8];
  int      max_single_latency;
  int      max_blended_latency;
  int      window_results;
  int      window_ambiguous;
  real     switch_min_ns;
  real     switch_max_ns;
  int      test_fill_delay [2];
  int      test_mode_resets;
  int      test_mode_busy_resets;
  int      reset_outstanding;
  real     last_reset_ns;
  logic [55:0] result_before;        // res_tag and res_data in the cycle before
  bit      result_ready_before;      // registered ready in the cycle before
  bit      result_before_known;

  // COUNTS AT EACH CLK EDGE
  // Entry k % 64 holds the counts of every cycle before clk edge k
  real         edge_ns_history [64];
  logic [31:0] samples_history [64];
  logic [31:0] stalls_history [64];
  longint      stall_run_history [64];
  int          counter_reads_checked;

  // COMPUTE RESETS SEEN
  real    reset_fall_ns [$];
  longint reset_fall_edge [$];         // hclk edges up to the fall, so e1 is the next one
  real    reset_rise_ns [$];
  longint reset_rise_edge [$];
  real    pulse_fall_ns;
  longint pulse_clk_start;
  longint pulse_hclk_start;
  int     standing_falls;
  int     traffic_falls;
  int     busy_falls;
  int     fall_hclk_bins [8];          // by eighth of the hclk cycle
  int     fall_clk_bins [4];
  bit     counter_hunting;             // SAMPLES alone, so each change marks the round at its edge
  longint round_edges [$];             // SAMPLES changed here between reads in consecutive data phases
  real    round_ns [$];
  real    hunted_fall_ns [$];
  longint hunted_fall_edge [$];
  bit     counters_across_reset;       // SAMPLES and STALLS held to the release 1.1 rule
  real    count_return_ns;
  real    fabric_round_ns;
  bit     counter_streaming;
  int     counter_stream_first_id;
  int     counter_stream_last_id;
  int     counter_last_id;
  longint counter_last_edge;
  longint fabric_reset_edge;
  real    fabric_start_ns;             // first hclk edge that the newest fabric reset held
  real    fabric_release_ns;           // first hclk edge after it, where its first round runs
  longint fabric_first_cycle [$];      // hclk cycles of each fabric reset, the first and one past the last
  longint fabric_end_cycle [$];
  int     fabric_offsets [$];          // first round after each phase 7 fabric reset, in hclk edges after rst_n rose
  logic [31:0] counter_last_value [2];
  longint counter_last_read_edge [2];
  int     counter_release_reset [2];   // reset after whose release the last value was read
  int     across_before_nonzero;
  int     across_before_carried;
  int     across_before_zero;
  int     across_low_zero;
  int     across_released_zero;
  int     across_released_count;
  int     across_first_cycle;
  int     across_late_count;
  int     across_late_nonzero;
  int     across_fabric_zero;
  int     across_fabric_due_nonzero;

  // CONFIGURATION HISTORY
  config_t config_log [$];
  logic [31:0] reg_ctrl;
  logic [31:0] reg_clamp0;
  logic [31:0] reg_clamp1;

  // AHB MASTER STATE
  ahb_item_t ahb_items [$];
  int        ahb_next_id;
  int        ahb_completed;
  int        ahb_reset_left;
  logic [31:0] ahb_read_value [int];
  bit        ahb_read_dropped [int];
  bit        ahb_background;
  bit        ahb_ghost;
  logic [7:0] ahb_ghost_addr;

  // REPORTING

  function automatic void fail(input string text);
    errors++;
    if (errors <= FAIL_PRINT_LIMIT) begin
      $display("BENCH FAIL %0.3f ns cycle %0d: %s", $realtime, clk_edges, text);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish(0);
  endtask

  // RANDOM NUMBERS
  // Own generator, so a seed gives the same stimulus in every simulator

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = random32();
    end
    return value;
  endfunction

  function automatic real now_ns();
    return $realtime;
  endfunction

  // CLOCKS

  task automatic run_clk();
    clk = 1'b0;
    #(clk_low_ns);
    forever begin
      clk = 1'b1;
      clk_edges++;
      last_clk_edge_ns = $realtime;
      rst_n_at_edge = rst_n;
      edge_ns_history[int'(clk_edges % 64)] = $realtime;
      samples_history[int'(clk_edges % 64)] = samples_count;
      stalls_history[int'(clk_edges % 64)] = stalls_count;
      stall_run_history[int'(clk_edges % 64)] = stall_run;
      if (clk_edges > WATCHDOG_CYCLES) begin
        fail("watchdog: run did not end");
        finish_run();
      end
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  endtask

  task automatic run_hclk();
    real stretch_ns;
    hclk = 1'b0;
    #(hclk_offset_ns);
    forever begin
      hclk = 1'b1;
      hclk_edges++;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      stretch_ns = hclk_stretch_ns;
      hclk_stretch_ns = 0.0;
      hclk_offset_ns = hclk_offset_ns + stretch_ns;
      #(HCLK_PERIOD_NS / 2.0 + stretch_ns);
    end
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #(TEST_NS);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      next_cycle();
    end
  endtask

  // An asynchronous input change away from the clk edge and the sample point before it
  function automatic real safe_async_delay(input real wanted);
    real target;
    real edge_ns;
    target = $realtime + wanted;
    edge_ns = last_clk_edge_ns;
    for (int step = 0; step < 4; step++) begin
      edge_ns = edge_ns + period_ns;
      if ((target > edge_ns - SAMPLE_AHEAD_NS - 0.010) && (target < edge_ns + 0.005)) begin
        target = edge_ns + 0.050;
      end
    end
    return target - $realtime;
  endfunction

  // TEXEL BUFFER COPY

  function automatic void apply_fill(input logic [7:0] addr, input logic [255:0] data);
    int level;
    int block_row;
    int block_column;
    level = int'(addr[7]);
    block_row = int'(addr[6:3]);
    block_column = int'(addr[2:0]);
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 4; i++) begin
        texel_copy[level][2 * block_row + j][4 * block_column + i] = data[32 * (4 * j + i) +: 32];
        texel_known[level][2 * block_row + j][4 * block_column + i] = 1'b1;
      end
    end
  endfunction

  function automatic void forget_buffer();
    for (int level = 0; level < 2; level++) begin
      for (int y = 0; y < 32; y++) begin
        for (int x = 0; x < 32; x++) begin
          texel_known[level][y][x] = 1'b0;
        end
      end
    end
  endfunction

  // REFERENCE RESULT

  function automatic void level_result(input int level, input int u, input int v, input logic [31:0] clamp,
                                       output int filtered [4], inout bit known);
    int last_u;
    int last_v;
    int index_u;
    int index_v;
    int x;
    int y;
    logic [31:0] texels [16];
    int taps [16];
    last_u = int'(clamp[4:0]);
    last_v = int'(clamp[12:8]);
    index_u = base_index(u);
    index_v = base_index(v);
    for (int row = 0; row < 4; row++) begin
      y = clamp_tap(index_v - 1 + row, last_v);
      for (int column = 0; column < 4; column++) begin
        x = clamp_tap(index_u - 1 + column, last_u);
        texels[4 * row + column] = texel_copy[level][y][x];
        if (!texel_known[level][y][x]) begin
          known = 1'b0;
        end
      end
    end
    for (int channel = 0; channel < 4; channel++) begin
      for (int tap = 0; tap < 16; tap++) begin
        taps[tap] = channel_value(texels[tap], channel);
      end
      filtered[channel] = filter_level(taps, fraction_of(u), fraction_of(v));
    end
  endfunction

  function automatic logic [47:0] reference_result(input logic [12:0] u0, input logic [12:0] v0,
                                                   input logic [12:0] u1, input logic [12:0] v1,
                                                   input logic [7:0] blend, input logic blend_en,
                                                   input logic [31:0] clamp0, input logic [31:0] clamp1,
                                                   output bit known);
    int level_n [4];
    int level_n1 [4];
    logic [47:0] result;
    known = 1'b1;
    level_result(0, int'(u0), int'(v0), clamp0, level_n, known);
    if (blend_en) begin
      level_result(1, int'(u1), int'(v1), clamp1, level_n1, known);
    end else begin
      level_n1 = '{0, 0, 0, 0};
    end
    for (int channel = 0; channel < 4; channel++) begin
      result[12 * channel +: 12] = output_channel(level_n[channel], level_n1[channel], blend_en, int'(blend));
    end
    return result;
  endfunction

  // CONFIGURATION HISTORY
  // Each register change is an entry. An entry is due once the compute side must have it, by the
  // specification's bound, and settled once the bench's wider window has passed.

  function automatic void log_config(input real changed_ns, input bit in_reset);
    config_t entry;
    entry.enable = reg_ctrl[0];
    entry.clamp0 = reg_clamp0;
    entry.clamp1 = reg_clamp1;
    entry.changed_ns = changed_ns;
    entry.settled_ns = in_reset ? NEVER_NS : changed_ns + CONFIG_WINDOW_NS;
    entry.due_ns = in_reset ? NEVER_NS : changed_ns + config_lag_max_ns;
    config_log.push_back(entry);
  endfunction

  function automatic void hold_unsettled();
    foreach (config_log[index]) begin
      if (config_log[index].settled_ns > $realtime) begin
        config_log[index].settled_ns = NEVER_NS;
      end
      if (config_log[index].due_ns > $realtime) begin
        config_log[index].due_ns = NEVER_NS;
      end
    end
  endfunction

  function automatic void release_unsettled();
    foreach (config_log[index]) begin
      if (config_log[index].settled_ns >= NEVER_NS) begin
        config_log[index].settled_ns = $realtime + CONFIG_WINDOW_NS;
      end
      if (config_log[index].due_ns >= NEVER_NS) begin
        config_log[index].due_ns = $realtime + CONFIG_WINDOW_NS;
      end
    end
  endfunction

  // The newest entry that, or a later one, must be in force in a cycle starting at cycle_start_ns.
  // The search starts from the end, since every reset lengthens the log.
  function automatic int newest_due(input real cycle_start_ns);
    for (int index = config_log.size() - 1; index > 0; index--) begin
      if (config_log[index].due_ns + EDGE_TOLERANCE_NS <= cycle_start_ns) begin
        return index;
      end
    end
    return 0;
  endfunction

  // A write reaches the compute side later than 1 hclk + 2 clk after the edge ending its data phase
  function automatic bit config_may_apply(input int index, input real cycle_start_ns);
    return config_log[index].changed_ns + config_lag_min_ns <= cycle_start_ns + EDGE_TOLERANCE_NS;
  endfunction

  // True when no configuration that may be in force in this cycle has ENABLE set
  function automatic bit port_disabled(input real cycle_start_ns);
    for (int index = newest_due(cycle_start_ns); index < config_log.size(); index++) begin
      if (config_may_apply(index, cycle_start_ns) && config_log[index].enable) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Time from the newest ENABLE write to the start of this cycle, when it is too recent to be in force
  function automatic real early_enable_ns(input real cycle_start_ns);
    int first;
    first = newest_due(cycle_start_ns);
    for (int index = config_log.size() - 1; index >= first; index--) begin
      if (config_log[index].enable && config_log[index].changed_ns <= cycle_start_ns
          && !config_may_apply(index, cycle_start_ns)) begin
        return cycle_start_ns - config_log[index].changed_ns;
      end
    end
    return -1.0;
  endfunction

  function automatic bit config_settled();
    foreach (config_log[index]) begin
      if (config_log[index].settled_ns > $realtime) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // MONITOR: REQUEST ACCEPTED

  task automatic accept_request();
    expect_t entry;
    int first;
    bit known;
    bit any_enable;
    entry.tag = req_tag;
    entry.u0 = req_u0;
    entry.v0 = req_v0;
    entry.u1 = req_u1;
    entry.v1 = req_v1;
    entry.blend = req_blend;
    entry.blended = req_blend_en;
    entry.accept_cycle = cycle;
    entry.stalls_at_accept = stall_total;
    entry.accept_ns = $realtime;
    entry.phase = phase;
    entry.candidates = 0;
    entry.early_known = 1'b0;
    entry.early_data = '0;
    entry.early_serial = 0;
    entry.accept_start_ns = last_clk_edge_ns;
    entry.from_file = 1'b0;
    entry.file_has_result = 1'b0;
    entry.file_result = '0;
    if (request_offered) begin
      entry.from_file = request_current.from_file;
      entry.file_has_result = request_current.file_has_result;
      entry.file_result = request_current.file_result;
    end

    // Candidates run from the newest configuration that must be in force to the newest that may be.
    // The first one written too recently is kept to name it when a result shows it.
    any_enable = 1'b0;
    first = newest_due(last_clk_edge_ns);
    for (int index = first; index < config_log.size(); index++) begin
      if (!config_may_apply(index, last_clk_edge_ns)) begin
        if (!entry.early_known && config_log[index].changed_ns <= $realtime) begin
          entry.early_data = reference_result(req_u0, req_v0, req_u1, req_v1, req_blend, req_blend_en,
                                              config_log[index].clamp0, config_log[index].clamp1, known);
          entry.early_serial = index;
          entry.early_known = 1'b1;
        end
      end else begin
        if (entry.candidates == 4) begin
          fail("bench limit: more than four configurations in flight");
          break;
        end
        any_enable = any_enable | config_log[index].enable;
        entry.data[entry.candidates] = reference_result(req_u0, req_v0, req_u1, req_v1, req_blend, req_blend_en,
                                                        config_log[index].clamp0, config_log[index].clamp1, known);
        entry.serial[entry.candidates] = 16'(index);
        entry.candidates++;
        if (!known) begin
          fail($sformatf("request tag %h reads a texel that no fill has written since reset (stimulus error)", req_tag));
        end
      end
    end
    if (!any_enable) begin
      if (early_enable_ns(last_clk_edge_ns) >= 0.0) begin
        fail($sformatf("request tag %h accepted in a cycle starting %0.3f ns after ENABLE was written, not later than 1 hclk + 2 clk",
                       req_tag, early_enable_ns(last_clk_edge_ns)));
      end else begin
        fail($sformatf("request tag %h accepted while ENABLE is 0 in every configuration in force", req_tag));
      end
    end
    if (entry.from_file && entry.file_has_result && entry.candidates == 1 && entry.data[0] !== entry.file_result) begin
      fail($sformatf("bench reference %h differs from the model's vector %h for request tag %h (u0 %h v0 %h u1 %h v1 %h blend %h en %b)",
                     entry.data[0], entry.file_result, req_tag, req_u0, req_v0, req_u1, req_v1, req_blend, req_blend_en));
    end
    expect_q.push_back(entry);

    requests_accepted++;
    last_request_cycle = cycle;
    last_request_ns = $realtime;
    if (phase_requests[phase] == 0) begin
      phase_first_accept[phase] = cycle;
    end
    phase_requests[phase]++;
    phase_last_accept[phase] = cycle;
  endtask

  // MONITOR: RESULT TRANSFERRED

  task automatic check_result();
    expect_t entry;
    int matched;
    int expected_latency;
    int latency;
    longint stalls;
    if (expect_q.size() == 0) begin
      fail($sformatf("result with no outstanding request: tag %h data %h", res_tag, res_data));
      return;
    end
    entry = expect_q.pop_front();
    results_seen++;

    if (res_tag !== entry.tag) begin
      fail($sformatf("result tag %h, expected %h (request accepted in cycle %0d)", res_tag, entry.tag, entry.accept_cycle));
    end

    matched = -1;
    for (int index = 0; index < entry.candidates; index++) begin
      if (matched < 0 && res_data === entry.data[index] && int'(entry.serial[index]) >= serial_seen) begin
        matched = index;
      end
    end
    if (matched < 0 && entry.early_known && res_data === entry.early_data) begin
      fail($sformatf("result tag %h uses limits %h %h written %0.3f ns before the start of its accept cycle, not later than 1 hclk + 2 clk",
                     res_tag, config_log[entry.early_serial].clamp0, config_log[entry.early_serial].clamp1,
                     entry.accept_start_ns - config_log[entry.early_serial].changed_ns));
    end else if (matched < 0) begin
      fail($sformatf("result tag %h data %h, expected %h (request accepted in cycle %0d: u0 %h v0 %h u1 %h v1 %h blend %h en %b, limits %h %h, %0d candidates)",
                     res_tag, res_data, entry.data[0], entry.accept_cycle, entry.u0, entry.v0, entry.u1, entry.v1,
                     entry.blend, entry.blended, config_log[entry.serial[0]].clamp0, config_log[entry.serial[0]].clamp1,
                     entry.candidates));
      for (int index = 1; index < entry.candidates; index++) begin
        $display("  candidate %0d: data %h limits %h %h", index, entry.data[index],
                 config_log[entry.serial[index]].clamp0, config_log[entry.serial[index]].clamp1);
      end
    end else begin
      if (entry.candidates > 1) begin
        window_results++;
        if (entry.data[0] === entry.data[entry.candidates - 1]) begin
          window_ambiguous++;
        end else if (matched > 0 && int'(entry.serial[matched]) > serial_seen) begin
          if (entry.accept_ns - config_log[entry.serial[matched]].changed_ns < switch_min_ns) begin
            switch_min_ns = entry.accept_ns - config_log[entry.serial[matched]].changed_ns;
          end
          if (entry.accept_ns - config_log[entry.serial[matched]].changed_ns > switch_max_ns) begin
            switch_max_ns = entry.accept_ns - config_log[entry.serial[matched]].changed_ns;
          end
        end
      end
      serial_seen = int'(entry.serial[matched]);
    end
    if (entry.from_file && entry.file_has_result && res_data !== entry.file_result) begin
      fail($sformatf("result tag %h data %h, model's vector expects %h", res_tag, res_data, entry.file_result));
    end

    stalls = stall_total - entry.stalls_at_accept;
    latency = int'(cycle - entry.accept_cycle);
    expected_latency = (entry.blended ? blended_latency : single_latency) + int'(stalls);
    if (latency != expected_latency) begin
      fail($sformatf("result tag %h after %0d cycles with %0d stalled, expected %0d (accepted in cycle %0d)",
                     res_tag, latency, stalls, expected_latency, entry.accept_cycle));
    end
    if (stalls == 0) begin
      if (entry.blended && latency > max_blended_latency) begin
        max_blended_latency = latency;
      end
      if (!entry.blended && latency > max_single_latency) begin
        max_single_latency = latency;
      end
    end

    if (phase_results[entry.phase] == 0) begin
      phase_first_result[entry.phase] = cycle;
    end
    phase_results[entry.phase]++;
    phase_last_result[entry.phase] = cycle;
  endtask

  // MONITOR: ONE CLK CYCLE
  // Runs just before the edge that ends the cycle, so every transfer it sees happens at that edge

  task automatic monitor_cycle();
    bit ready_q;
    bit reset_now;
    bit reset_at_edge;
    bit request_transfer;
    bit fill_transfer;
    logic [271:0] bus_out;

    cycle = clk_edges;
    ready_q = ready_sampled;
    reset_now = (rst_n !== 1'b1);
    reset_at_edge = (rst_n_at_edge !== 1'b1);

    // THROUGH-BUS
    bus_history[int'(cycle % 8)] = {bus_in_ctrl, bus_in_data};
    bus_out = {bus_out_ctrl, bus_out_data};
    if (cycle >= 4) begin
      if (bus_out !== bus_history[int'((cycle - 2) % 8)]) begin
        fail($sformatf("bus_out_ctrl %h differs from bus_in_ctrl %h of two cycles before", bus_out_ctrl, bus_history[int'((cycle - 2) % 8)][271:256]));
      end
      if (bus_latency_seen < 0 && cycle >= 10) begin
        for (int delay = 7; delay >= 0; delay--) begin
          if (bus_out === bus_history[int'((cycle - 64'(delay)) % 8)]) begin
            bus_latency_seen = delay;
          end
        end
      end
    end

    // RESET HOLDS
    // In test_mode the release acts at once, so the ports may open within the cycle in which rst_n rises
    if (checks_on && (reset_now || (reset_at_edge && test_mode !== 1'b1))) begin
      if (req_ready !== 1'b0) begin
        fail("req_ready high in compute reset");
      end
      if (fill_ready !== 1'b0) begin
        fail("fill_ready high in compute reset");
      end
    end
    if (checks_on && reset_at_edge && res_valid !== 1'b0) begin
      fail("res_valid high in compute reset");
    end
    if (reset_now) begin
      last_reset_ns = $realtime;
    end

    // RESULT
    if (checks_on && res_valid !== 1'b0) begin
      if (res_valid !== 1'b1) begin
        fail("res_valid unknown");
      end
      if (!ready_q) begin
        fail("res_valid high while the registered ready is low");
      end
      samples_count++;
      check_result();
    end

    // RESULT REGISTER HOLD
    // Its gates need the registered ready, so res_data and res_tag keep their value through a stalled edge
    if (checks_on && result_before_known && !result_ready_before && {res_tag, res_data} !== result_before) begin
      fail($sformatf("result register loaded at an edge with the registered ready low: tag %h data %h, before tag %h data %h",
                     res_tag, res_data, result_before[55:48], result_before[47:0]));
    end
    result_before = {res_tag, res_data};
    result_ready_before = ready_q;
    result_before_known = 1'b1;

    // STALL ACCOUNTING
    if (!ready_q) begin
      stall_total++;
      stall_run++;
    end else begin
      if (res_valid === 1'b1) begin
        stalls_count += 32'(stall_run);
      end
      stall_run = 0;
    end

    // REQUEST PORT CLOSED
    if (checks_on && !reset_now && !reset_at_edge && req_ready !== 1'b0) begin
      if (req_ready !== 1'b1) begin
        fail("req_ready unknown");
      end else if (!ready_q) begin
        fail("req_ready high while the registered ready is low");
      end else if (rate_block > 0) begin
        fail($sformatf("req_ready high %0d cycles after a request, under the rate limit", cycle - last_request_cycle));
      end else if (port_disabled(last_clk_edge_ns)) begin
        if (early_enable_ns(last_clk_edge_ns) >= 0.0) begin
          fail($sformatf("req_ready high in a cycle starting %0.3f ns after ENABLE was written, not later than 1 hclk + 2 clk",
                         early_enable_ns(last_clk_edge_ns)));
        end else begin
          fail("req_ready high while ENABLE is 0 in every configuration in force");
        end
      end
    end

    // REQUEST
    request_transfer = checks_on && (req_valid === 1'b1) && (req_ready === 1'b1);
    if (request_transfer) begin
      if (!ready_q) begin
        fail("request accepted while the registered ready is low");
      end
      if (rate_block > 0) begin
        fail($sformatf("request accepted %0d cycles after the previous one, under the rate limit", cycle - last_request_cycle));
      end
      accept_request();
      request_offered = 1'b0;
      rate_block = (req_blend_en ? blended_beats : single_beats) - 1;
    end else if (ready_q && rate_block > 0) begin
      rate_block--;
    end

    // FILL
    fill_transfer = checks_on && (fill_valid === 1'b1) && (fill_ready === 1'b1);
    if (fill_transfer) begin
      apply_fill(fill_addr, fill_data);
      fill_offered = 1'b0;
      fills_accepted++;
      if (first_fill_cycle < 0) begin
        first_fill_cycle = cycle;
      end
      last_fill_cycle = cycle;
    end

    // COMPUTE RESET
    if (reset_now) begin
      expect_q.delete();
      forget_buffer();
      samples_count = 0;
      stalls_count = 0;
      stall_run = 0;
      rate_block = 0;
    end

    if (first_open_cycle < 0 && req_ready === 1'b1) begin
      first_open_cycle = cycle;
    end
    ready_sampled = (res_ready === 1'b1);
    req_ready_seen = (req_ready === 1'b1);
  endtask

  task automatic run_monitor();
    forever begin
      @(posedge clk);
      #(sample_ns);
      monitor_cycle();
    end
  endtask

  // DRIVERS

  task automatic drive_request();
    if (!request_offered && request_items.size() > 0) begin
      if (request_items[0].idle_before > 0) begin
        request_items[0].idle_before--;
      end else begin
        request_current = request_items.pop_front();
        request_offered = 1'b1;
      end
    end
    if (request_offered) begin
      req_valid = 1'b1;
      req_u0 = request_current.u0;
      req_v0 = request_current.v0;
      req_u1 = request_current.u1;
      req_v1 = request_current.v1;
      req_blend = request_current.blend;
      req_blend_en = request_current.blend_en;
      req_tag = request_current.tag;
    end else begin
      req_valid = request_junk;
      req_u0 = 13'(random32());
      req_v0 = 13'(random32());
      req_u1 = 13'(random32());
      req_v1 = 13'(random32());
      req_blend = 8'(random32());
      req_blend_en = random32() > 32'h7fffffff;
      req_tag = 8'(random32());
    end
  endtask

  task automatic drive_fill();
    if (!fill_offered && fill_items.size() > 0) begin
      if (fill_items[0].idle_before > 0) begin
        fill_items[0].idle_before--;
      end else begin
        fill_current = fill_items.pop_front();
        fill_offered = 1'b1;
      end
    end
    if (fill_offered) begin
      fill_valid = 1'b1;
      fill_addr = fill_current.addr;
      fill_data = fill_current.data;
    end else begin
      fill_valid = 1'b0;
      fill_addr = 8'(random32());
      fill_data = random256();
    end
  endtask

  task automatic drive_ready();
    if (ready_script.size() == 0 && ready_mode == 1 && random_range(0, 99) < ready_low_percent) begin
      repeat (random_range(1, ready_max_run)) begin
        ready_script.push_back(1'b0);
      end
    end
    if (ready_script.size() > 0) begin
      res_ready = ready_script.pop_front();
    end else begin
      res_ready = (ready_mode != 2);
    end
  endtask

  task automatic run_drivers();
    forever begin
      @(posedge clk);
      #(DRIVE_NS);
      drive_request();
      drive_fill();
      drive_ready();
      bus_in_data = random256();
      bus_in_ctrl = 16'(random32());
    end
  endtask

  // AHB MASTER AND REGISTER MODEL

  function automatic logic [31:0] register_value(input logic [7:0] addr, output bit known);
    known = 1'b1;
    case (addr)
      CTRL: return reg_ctrl;
      CLAMP0: return reg_clamp0;
      CLAMP1: return reg_clamp1;
      SAMPLES, STALLS: begin
        known = 1'b0;
        return '0;
      end
      default: return '0;
    endcase
  endfunction

  function automatic void register_write(input logic [7:0] addr, input logic [31:0] data, input real edge_ns);
    logic [31:0] ctrl_before;
    logic [31:0] clamp0_before;
    logic [31:0] clamp1_before;
    ctrl_before = reg_ctrl;
    clamp0_before = reg_clamp0;
    clamp1_before = reg_clamp1;
    case (addr)
      CTRL: reg_ctrl = {31'd0, data[0]};
      CLAMP0: reg_clamp0 = data & CLAMP_MASK;
      CLAMP1: reg_clamp1 = data & CLAMP_MASK;
      default: ;
    endcase
    if (reg_ctrl != ctrl_before || reg_clamp0 != clamp0_before || reg_clamp1 != clamp1_before) begin
      log_config(edge_ns, rst_n !== 1'b1);
    end
  endfunction

  function automatic void register_reset(input real edge_ns);
    if (reg_ctrl != 32'd0 || reg_clamp0 != CLAMP_RESET || reg_clamp1 != CLAMP_RESET) begin
      reg_ctrl = 32'd0;
      reg_clamp0 = CLAMP_RESET;
      reg_clamp1 = CLAMP_RESET;
      log_config(edge_ns, 1'b1);
    end
  endfunction

  // True when a counter value equals the count at a clk edge from first_ns to last_ns. The bench
  // knows STALLS at an edge only to within the stall run still open there, since it counts a held
  // result's stall cycles when the result leaves.
  function automatic bit counter_seen(input logic [7:0] addr, input logic [31:0] value, input real first_ns,
                                      input real last_ns, output int edges);
    bit found;
    longint low;
    longint high;
    edges = 0;
    found = 1'b0;
    for (int index = 0; index < 64; index++) begin
      if (edge_ns_history[index] >= first_ns && edge_ns_history[index] <= last_ns) begin
        edges++;
        if (addr == SAMPLES) begin
          low = longint'(samples_history[index]);
          high = low;
        end else begin
          low = longint'(stalls_history[index]);
          high = low + stall_run_history[index];
        end
        if (longint'(value) >= low && longint'(value) <= high) begin
          found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  // A counter read covers every cycle before some clk edge that lies between 8 hclk + 4 clk and
  // 2 hclk before the start of its data phase
  function automatic void check_counter_lag(input logic [7:0] addr, input logic [31:0] value, input real data_start_ns);
    int edges;
    bit found;
    if (data_start_ns - last_reset_ns < COUNTER_SETTLE_NS) begin
      return;
    end
    found = counter_seen(addr, value, data_start_ns - counter_lag_max_ns - EDGE_TOLERANCE_NS,
                         data_start_ns - counter_lag_min_ns + EDGE_TOLERANCE_NS, edges);
    if (edges == 0) begin
      fail("bench limit: no clk edge recorded inside a counter read's window");
    end else if (!found) begin
      fail($sformatf("%s reads %0d in a data phase from %0.3f ns, no count at a clk edge %0.3f to %0.3f ns before it",
                     addr == SAMPLES ? "SAMPLES" : "STALLS", value, data_start_ns, counter_lag_max_ns, counter_lag_min_ns));
    end
    counter_reads_checked++;
  endfunction

  // Release 1.1. A read is judged by the newest compute reset that fell before its data phase began,
  // so a data phase from hclk edge fall_edge + k begins at ek.
  function automatic void check_counter_across_reset(input logic [7:0] addr, input logic [31:0] value,
                                                     input longint data_edge, input real data_start_ns, input int id);
    int newest;
    int step;
    int slot;
    int edges;
    real first_ns;
    real rise_ns;
    real return_ns;
    bit after_fabric;
    string name;
    name = addr == SAMPLES ? "SAMPLES" : "STALLS";
    slot = addr == SAMPLES ? 0 : 1;

    // BACK TO BACK
    // Reads queued one after the other take consecutive address phases, except across a fabric reset
    if (id == counter_last_id + 1 && id > counter_stream_first_id && id <= counter_stream_last_id
        && counter_last_edge > fabric_reset_edge && data_edge != counter_last_edge + 1) begin
      fail($sformatf("bench limit: counter read in the data phase from hclk edge %0d follows one from edge %0d",
                     data_edge, counter_last_edge));
    end
    counter_last_id = id;
    counter_last_edge = data_edge;

    if ($isunknown(value)) begin
      fail($sformatf("%s reads %h in a data phase from %0.3f ns", name, value, data_start_ns));
      return;
    end
    newest = reset_fall_edge.size() - 1;
    while (newest >= 0 && reset_fall_edge[newest] >= data_edge) begin
      newest--;
    end
    if (newest < 0) begin
      check_counter_lag(addr, value, data_start_ns);
      return;
    end
    counter_reads_checked++;
    if (addr == SAMPLES && counter_last_read_edge[0] == data_edge - 1 && value != counter_last_value[0]) begin
      round_edges.push_back(data_edge);
      round_ns.push_back(data_start_ns);
    end
    counter_last_read_edge[slot] = data_edge;
    step = int'(data_edge - reset_fall_edge[newest]);
    rise_ns = reset_rise_ns[newest];

    if (step < 4) begin
      // BEFORE E4
      // The value held at the fall obeyed the lag bound in the data phase around the fall
      first_ns = data_start_ns - real'(step) * HCLK_PERIOD_NS - counter_lag_max_ns - EDGE_TOLERANCE_NS;
      if (newest > 0 && reset_rise_ns[newest - 1] > first_ns) begin
        first_ns = reset_rise_ns[newest - 1];
      end
      if (value == 32'd0) begin
        across_before_zero++;
      end else if (!counter_seen(addr, value, first_ns, reset_fall_ns[newest], edges)) begin
        fail($sformatf("%s reads %0d in the data phase from e%0d of the compute reset at %0.3f ns, neither 0 nor a count taken before rst_n fell",
                       name, value, step, reset_fall_ns[newest]));
      end else begin
        across_before_nonzero++;
        if (value != counter_last_value[slot]) begin
          across_before_carried++;
        end
      end
    end else if (data_start_ns < rise_ns) begin
      // FROM E4 WITH RST_N LOW
      if (value != 32'd0) begin
        fail($sformatf("%s reads %0d in the data phase from e%0d of the compute reset at %0.3f ns, with rst_n low, expected 0",
                       name, value, step, reset_fall_ns[newest]));
      end
      across_low_zero++;
    end else begin
      // AFTER THE RELEASE
      // 0 until a round carries a count taken after the release, and such a count from 12 clk + 13 hclk on.
      // A fabric reset that begins before then may find the fabric still waiting for that count. The first
      // round after the fabric reset then copies nothing, and the count may come one round (4 clk + 4 hclk)
      // after that first round instead. A fabric reset that begins later leaves the count due from its
      // first round.
      return_ns = rise_ns + count_return_ns;
      after_fabric = fabric_release_ns > reset_fall_ns[newest] && fabric_release_ns <= data_start_ns;
      if (after_fabric && fabric_start_ns >= return_ns) begin
        return_ns = fabric_release_ns;
      end else if (after_fabric && fabric_release_ns + fabric_round_ns > return_ns) begin
        return_ns = fabric_release_ns + fabric_round_ns;
      end

      // The first copies after a fabric reset may hold a snapshot from before it, no older than the lag
      // bound at its first edge
      first_ns = data_start_ns - counter_lag_max_ns - EDGE_TOLERANCE_NS;
      if (after_fabric && data_start_ns - counter_lag_max_ns < fabric_release_ns
          && fabric_start_ns - counter_lag_max_ns - EDGE_TOLERANCE_NS < first_ns) begin
        first_ns = fabric_start_ns - counter_lag_max_ns - EDGE_TOLERANCE_NS;
      end
      if (first_ns < rise_ns) begin
        first_ns = rise_ns;
      end
      if (data_edge == reset_rise_edge[newest] + 1) begin
        across_first_cycle++;
      end
      if (counter_seen(addr, value, first_ns, data_start_ns - counter_lag_min_ns + EDGE_TOLERANCE_NS, edges)) begin
        across_released_count++;
      end else if (value == 32'd0 && data_start_ns < return_ns) begin
        across_released_zero++;
        if (data_start_ns >= rise_ns + count_return_ns) begin
          across_fabric_zero++;
        end
      end else if (data_start_ns < return_ns) begin
        fail($sformatf("%s reads %0d in a data phase from %0.3f ns, %0.3f ns after rst_n rose, neither 0 nor a count taken after the release %0.3f to %0.3f ns before it",
                       name, value, data_start_ns, data_start_ns - rise_ns, data_start_ns - first_ns, counter_lag_min_ns));
      end else if (edges == 0) begin
        fail("bench limit: no clk edge recorded inside a counter read's window");
      end else begin
        fail($sformatf("%s reads %0d in a data phase from %0.3f ns, %0.3f ns after rst_n rose, not a count taken after the release %0.3f to %0.3f ns before it, due from %0.3f ns",
                       name, value, data_start_ns, data_start_ns - rise_ns, data_start_ns - first_ns, counter_lag_min_ns, return_ns));
      end
      if (data_start_ns >= return_ns) begin
        across_late_count++;
        if (value != 32'd0) begin
          across_late_nonzero++;
        end
        if (value != 32'd0 && after_fabric && data_start_ns < return_ns + fabric_round_ns) begin
          across_fabric_due_nonzero++;
        end
      end
      if (counter_release_reset[slot] == newest && value < counter_last_value[slot]) begin
        fail($sformatf("%s reads %0d in a data phase from %0.3f ns, after %0d in an earlier read since rst_n rose",
                       name, value, data_start_ns, counter_last_value[slot]));
      end
      counter_release_reset[slot] = newest;
    end
    counter_last_value[slot] = value;
  endfunction

  task automatic run_ahb();
    ahb_item_t current;
    ahb_item_t address_item;
    ahb_item_t data_item;
    bit item_active;
    bit address_taken;
    bit data_valid;
    bit next_data_valid;
    bit ghost_data;
    bit known;
    logic [31:0] expected;
    real edge_ns;
    item_active = 1'b0;
    next_data_valid = 1'b0;
    ghost_data = 1'b0;
    forever begin
      @(posedge hclk);
      #(DRIVE_NS);

      // DATA PHASE
      data_valid = next_data_valid;
      data_item = address_item;
      ahb_hwdata = (data_valid && data_item.write) ? data_item.data : random32();
      if (ghost_data) begin
        ahb_hwdata = GHOST_DATA;
      end
      ghost_data = 1'b0;

      // ADDRESS PHASE
      address_taken = 1'b0;
      if (ahb_reset_left > 0) begin
        if (ahb_hresetn !== 1'b0) begin
          hold_unsettled();
        end
        ahb_hresetn = 1'b0;
        ahb_reset_left--;
        ahb_hsel = random32() > 32'h7fffffff;
        ahb_htrans = 2'(random32());
        ahb_haddr = 8'(random32());
        ahb_hwrite = random32() > 32'h7fffffff;
        ahb_hready = 1'b1;
        // Write address phases in the last two reset cycles, CLAMP1 then the chosen register, with
        // their data driven in the cycle after each. Neither may take effect.
        if (ahb_ghost && ahb_reset_left <= 1) begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_hwrite = 1'b1;
          ahb_hsize = 3'b010;
          ahb_haddr = ahb_reset_left == 1 ? CLAMP1 : ahb_ghost_addr;
          ghost_data = 1'b1;
          if (ahb_reset_left == 0) begin
            ahb_ghost = 1'b0;
          end
        end
      end else begin
        if (ahb_hresetn !== 1'b1) begin
          ahb_hresetn = 1'b1;
          if (rst_n === 1'b1) begin
            release_unsettled();
          end
        end
        if (!item_active && ahb_items.size() > 0) begin
          if (ahb_items[0].idle_before > 0) begin
            ahb_items[0].idle_before--;
          end else begin
            current = ahb_items.pop_front();
            item_active = 1'b1;
          end
        end
        if (item_active && !(current.hold_cycles > 0 && data_valid)) begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr = current.addr;
          ahb_hwrite = current.write;
          ahb_hsize = 3'b010;
          if (current.hold_cycles > 0) begin
            ahb_hready = 1'b0;
            current.hold_cycles--;
          end else begin
            ahb_hready = 1'b1;
            address_taken = 1'b1;
            address_item = current;
            item_active = 1'b0;
          end
        end else begin
          ahb_hsel = random32() > 32'h7fffffff;
          ahb_htrans = {1'b0, random32() > 32'h7fffffff};
          ahb_haddr = 8'(random32());
          ahb_hwrite = random32() > 32'h7fffffff;
          ahb_hsize = 3'b010;
          ahb_hready = data_valid ? 1'b1 : (random32() > 32'h3fffffff);
        end
      end

      #(HCLK_PERIOD_NS - DRIVE_NS - SAMPLE_AHEAD_NS);
      edge_ns = $realtime + SAMPLE_AHEAD_NS;

      // RESPONSE
      if (hclk_checks_on) begin
        if (ahb_hreadyout !== 1'b1) begin
          fail("ahb_hreadyout not high");
        end
        if (ahb_hresp !== 1'b0) begin
          fail("ahb_hresp not OKAY");
        end
      end

      // DATA PHASE ENDS AT THIS EDGE
      if (data_valid) begin
        if (ahb_hresetn !== 1'b1) begin
          ahb_read_dropped[data_item.id] = 1'b1;
        end else if (data_item.write) begin
          register_write(data_item.addr, data_item.data, edge_ns);
        end else begin
          expected = register_value(data_item.addr, known);
          ahb_read_value[data_item.id] = ahb_hrdata;
          if (known && ahb_hrdata !== expected) begin
            fail($sformatf("AHB read of offset %h returned %h, expected %h", data_item.addr, ahb_hrdata, expected));
          end
          if (hclk_checks_on && (data_item.addr == SAMPLES || data_item.addr == STALLS)) begin
            if (counters_across_reset) begin
              check_counter_across_reset(data_item.addr, ahb_hrdata, hclk_edges, edge_ns - HCLK_PERIOD_NS, data_item.id);
            end else begin
              check_counter_lag(data_item.addr, ahb_hrdata, edge_ns - HCLK_PERIOD_NS);
            end
          end
        end
        if (data_item.id + 1 > ahb_completed) begin
          ahb_completed = data_item.id + 1;
        end
      end
      if (ahb_hresetn !== 1'b1) begin
        if (fabric_first_cycle.size() == fabric_end_cycle.size()) begin
          fabric_first_cycle.push_back(hclk_edges);
          fabric_start_ns = edge_ns;
        end
        register_reset(edge_ns);
        last_reset_ns = edge_ns;
        fabric_reset_edge = hclk_edges;
      end else if (fabric_first_cycle.size() > fabric_end_cycle.size()) begin
        fabric_end_cycle.push_back(hclk_edges);
        fabric_release_ns = edge_ns;
      end
      next_data_valid = address_taken;
    end
  endtask

  function automatic int ahb_push(input bit write, input logic [7:0] addr, input logic [31:0] data,
                                  input int idle_before, input int hold_cycles);
    ahb_item_t item;
    item.write = write;
    item.addr = addr;
    item.data = data;
    item.idle_before = idle_before;
    item.hold_cycles = hold_cycles;
    item.id = ahb_next_id;
    ahb_next_id++;
    ahb_items.push_back(item);
    return item.id;
  endfunction

  task automatic ahb_wait(input int id);
    while (ahb_completed <= id) begin
      @(posedge hclk);
    end
  endtask

  task automatic wait_fabric_reset_done();
    while (ahb_reset_left != 0 || ahb_hresetn !== 1'b1) begin
      @(posedge hclk);
      #(DRIVE_NS + 0.005);
    end
  endtask

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] data);
    int id;
    id = ahb_push(1'b1, addr, data, 0, 0);
    ahb_wait(id);
  endtask

  task automatic ahb_read(input logic [7:0] addr, output logic [31:0] data);
    int id;
    id = ahb_push(1'b0, addr, 32'd0, 0, 0);
    ahb_wait(id);
    data = ahb_read_value[id];
  endtask

  // Completes every queued item that has not started, so a fabric reset finds the master idle
  function automatic void ahb_flush();
    while (ahb_items.size() > 0) begin
      ahb_item_t item;
      item = ahb_items.pop_front();
      ahb_read_dropped[item.id] = 1'b1;
      if (item.id + 1 > ahb_completed) begin
        ahb_completed = item.id + 1;
      end
    end
  endfunction

  task automatic ahb_poll();
    logic [31:0] value;
    while (ahb_background) begin
      case (random_range(0, 3))
        0: ahb_read(SAMPLES, value);
        1: ahb_read(STALLS, value);
        2: ahb_read(CTRL, value);
        default: ahb_read(CLAMP0, value);
      endcase
      repeat (random_range(2, 12)) begin
        @(posedge hclk);
      end
    end
  endtask

  task automatic wait_config_settled();
    while (!config_settled()) begin
      next_cycle();
    end
  endtask

  // STIMULUS HELPERS

  function automatic logic [12:0] coordinate(input int index, input int fraction);
    int value;
    value = index * 256 + 128 + fraction;
    if (value < 0) begin
      value = value + 256 * ((-value + 255) / 256);
    end
    if (value > 8191) begin
      value = 8191 - random_range(0, 127);
    end
    return 13'(value);
  endfunction

  function automatic request_t make_request(input logic [12:0] u0, input logic [12:0] v0,
                                            input logic [12:0] u1, input logic [12:0] v1,
                                            input logic [7:0] blend, input bit blend_en, input int idle_before);
    request_t item;
    item.u0 = u0;
    item.v0 = v0;
    item.u1 = u1;
    item.v1 = v1;
    item.blend = blend;
    item.blend_en = blend_en;
    item.tag = next_tag;
    next_tag++;
    item.idle_before = idle_before;
    item.from_file = 1'b0;
    item.file_has_result = 1'b0;
    item.file_result = '0;
    return item;
  endfunction

  function automatic request_t random_request(input bit blend_en, input int idle_before);
    return make_request(13'(random32()), 13'(random32()), 13'(random32()), 13'(random32()),
                        8'(random32()), blend_en, idle_before);
  endfunction

  // Footprints inside texels 0 to 7 of both levels, so 16 fills restore what they read
  function automatic request_t region_request(input bit blend_en, input int idle_before);
    return make_request(coordinate(random_range(1, 5), random_range(0, 255)), coordinate(random_range(1, 5), random_range(0, 255)),
                        coordinate(random_range(1, 5), random_range(0, 255)), coordinate(random_range(1, 5), random_range(0, 255)),
                        8'(random32()), blend_en, idle_before);
  endfunction

  function automatic logic [7:0] block_address(input int level, input int block_row, input int block_column);
    return {1'(level), 4'(block_row), 3'(block_column)};
  endfunction

  function automatic void push_request(input request_t item);
    request_items.push_back(item);
  endfunction

  function automatic void push_fill(input logic [7:0] addr, input logic [255:0] data, input int idle_before);
    fill_t item;
    item.addr = addr;
    item.data = data;
    item.idle_before = idle_before;
    fill_items.push_back(item);
  endfunction

  function automatic bit ports_idle();
    return request_items.size() == 0 && !request_offered && fill_items.size() == 0 && !fill_offered
           && expect_q.size() == 0;
  endfunction

  // Fails when nothing is accepted or returned for the time-out
  task automatic wait_idle();
    int waited;
    longint progress;
    waited = 0;
    progress = requests_accepted + fills_accepted + results_seen;
    while (!ports_idle()) begin
      next_cycle();
      waited++;
      if (requests_accepted + fills_accepted + results_seen != progress) begin
        progress = requests_accepted + fills_accepted + results_seen;
        waited = 0;
      end
      if (waited == IDLE_TIMEOUT_CYCLES) begin
        fail($sformatf("no progress for %0d cycles: %0d requests and %0d fills not accepted, %0d results outstanding (oldest tag %h accepted in cycle %0d)",
                       waited, request_items.size() + int'(request_offered), fill_items.size() + int'(fill_offered),
                       expect_q.size(), expect_q.size() > 0 ? expect_q[0].tag : 8'h00,
                       expect_q.size() > 0 ? expect_q[0].accept_cycle : 0));
        finish_run();
      end
    end
  endtask

  // Until a scripted res_ready pattern has ended and the registered ready is high again
  task automatic wait_ready_script();
    while (ready_script.size() > 0) begin
      next_cycle();
    end
    wait_cycles(2);
  endtask

  task automatic wait_requests_accepted();
    int waited;
    longint progress;
    waited = 0;
    progress = requests_accepted;
    while (request_items.size() > 0 || request_offered) begin
      next_cycle();
      waited++;
      if (requests_accepted != progress) begin
        progress = requests_accepted;
        waited = 0;
      end
      if (waited == IDLE_TIMEOUT_CYCLES) begin
        fail($sformatf("no request accepted for %0d cycles", waited));
        finish_run();
      end
    end
  endtask

  task automatic wait_fills_accepted();
    int waited;
    longint progress;
    waited = 0;
    progress = fills_accepted;
    while (fill_items.size() > 0 || fill_offered) begin
      next_cycle();
      waited++;
      if (fills_accepted != progress) begin
        progress = fills_accepted;
        waited = 0;
      end
      if (waited == IDLE_TIMEOUT_CYCLES) begin
        fail($sformatf("no fill accepted for %0d cycles", waited));
        finish_run();
      end
    end
  endtask

  task automatic fill_everything();
    for (int addr = 0; addr < 256; addr++) begin
      push_fill(8'(addr), random256(), 0);
    end
    wait_fills_accepted();
  endtask

  task automatic fill_region();
    for (int level = 0; level < 2; level++) begin
      for (int block_row = 0; block_row < 4; block_row++) begin
        for (int block_column = 0; block_column < 2; block_column++) begin
          push_fill(block_address(level, block_row, block_column), random256(), 0);
        end
      end
    end
  endtask

  task automatic enable_port();
    ahb_write(CTRL, 32'd1);
    wait_config_settled();
  endtask

  // Both resets from power-up at their minimum length; the checks begin once reset has acted
  task automatic power_up();
    real fall_delay;
    longint clk_start;
    longint hclk_start;
    ahb_reset_left = 8 + random_range(0, 3);
    fall_delay = 0.2;
    #(fall_delay);
    rst_n = 1'b0;
    clk_start = clk_edges;
    hclk_start = hclk_edges;
    while (clk_edges < clk_start + 2) begin
      @(posedge clk);
    end
    checks_on = 1'b1;
    while (hclk_edges < hclk_start + 2) begin
      @(posedge hclk);
    end
    #(0.5);
    hclk_checks_on = 1'b1;
    clk_start = clk_start + 64'(random_range(0, 4));
    while (clk_edges < clk_start + 16 || hclk_edges < hclk_start + 8) begin
      @(posedge clk or posedge hclk);
    end
    #(safe_async_delay(0.2));
    rst_n = 1'b1;
    if (ahb_hresetn === 1'b1) begin
      release_unsettled();
    end
    wait_fabric_reset_done();
    next_cycle();
    wait_cycles(3);
  endtask

  // Compute reset at its minimum length, from any point of a cycle. With traffic, the offers are
  // withdrawn as it asserts, junk requests are offered through it, and the corner blocks wait on the fill port.
  // test_mode may be lowered a few cycles into it, so that its release goes through the synchronizer.
  task automatic compute_reset_pulse(input bit with_traffic, input bit leave_test_mode);
    longint clk_start;
    longint hclk_start;
    #(safe_async_delay(period_ns * (0.15 + 0.7 * real'(random_range(0, 100)) / 100.0)));
    rst_n = 1'b0;
    reset_outstanding = expect_q.size();
    hold_unsettled();
    clk_start = clk_edges;
    hclk_start = hclk_edges;
    first_fill_cycle = -1;
    first_open_cycle = -1;
    fills_at_reset = fills_accepted;
    if (with_traffic) begin
      cancel_requests();
      cancel_fills();
      request_junk = 1'b1;
      push_corner_fills();
    end
    if (leave_test_mode) begin
      wait_cycles(4);
      test_mode = 1'b0;
    end
    while (clk_edges < clk_start + 16 || hclk_edges < hclk_start + 8) begin
      @(posedge clk or posedge hclk);
    end
    #(safe_async_delay(0.05 + 0.3 * real'(random_range(0, 100)) / 100.0));
    rst_n = 1'b1;
    request_junk = 1'b0;
    if (ahb_hresetn === 1'b1 && ahb_reset_left == 0) begin
      release_unsettled();
    end
  endtask

  // WORKLOAD

  task automatic test_workload();
    real single_cps;
    real blended_cps;
    power_up();
    enable_port();
    fill_everything();
    wait_idle();

    phase = 1;
    for (int index = 0; index < 1200; index++) begin
      push_request(random_request(1'b0, 0));
    end
    wait_idle();

    phase = 2;
    for (int index = 0; index < 1200; index++) begin
      push_request(random_request(1'b1, 0));
    end
    wait_idle();

    // Fills and both kinds together, with the fabric side reading counters
    phase = 3;
    ahb_background = 1'b1;
    fork
      ahb_poll();
    join_none
    for (int index = 0; index < 400; index++) begin
      push_request(random_request(random_range(0, 1) == 1, random_range(0, 1)));
      if (index % 2 == 0) begin
        push_fill(8'(random32()), random256(), random_range(0, 3));
      end
    end
    wait_idle();
    ahb_background = 1'b0;
    wait_cycles(20);

    for (int stream = 1; stream <= 2; stream++) begin
      int beats;
      beats = stream == 1 ? single_beats : blended_beats;
      if (phase_last_accept[stream] - phase_first_accept[stream] != (phase_requests[stream] - 1) * beats) begin
        fail($sformatf("%s stream of %0d requests accepted over %0d cycles, expected one per %0d cycles",
                       stream == 1 ? "single-level" : "blended", phase_requests[stream],
                       phase_last_accept[stream] - phase_first_accept[stream] + 1, beats));
      end
    end
    single_cps = real'(phase_last_result[1] - phase_first_result[1]) / real'(phase_results[1] - 1);
    blended_cps = real'(phase_last_result[2] - phase_first_result[2]) / real'(phase_results[2] - 1);
    if (single_cps != real'(single_beats)) begin
      fail($sformatf("single-level results every %f clocks, expected %0d", single_cps, single_beats));
    end
    if (blended_cps != real'(blended_beats)) begin
      fail($sformatf("blended results every %f clocks, expected %0d", blended_cps, blended_beats));
    end
    if (bus_latency_seen != 2) begin
      fail($sformatf("through-bus latency %0d cycles", bus_latency_seen));
    end
    $display("FIGURE single_clocks_per_sample %0.3f", single_cps);
    $display("FIGURE blended_clocks_per_sample %0.3f", blended_cps);
    $display("FIGURE single_latency_cycles %0d", max_single_latency);
    $display("FIGURE blended_latency_cycles %0d", max_blended_latency);
    $display("FIGURE bus_latency_cycles %0d", bus_latency_seen);
  endtask

  // STALLS

  // One request offered in an idle cycle, with res_ready low for 'length' cycles from 'position' cycles after it
  task automatic stall_case(input bit blended, input int position, input int length);
    longint offered;
    wait_idle();
    wait_ready_script();
    push_request(random_request(blended, 0));
    for (int index = 0; index < position; index++) begin
      ready_script.push_back(1'b1);
    end
    for (int index = 0; index < length; index++) begin
      ready_script.push_back(1'b0);
    end
    offered = clk_edges;
    next_cycle();
    if (request_offered || last_request_cycle != offered) begin
      fail($sformatf("request offered in idle cycle %0d was not accepted in that cycle", offered));
    end
    wait_idle();
    wait_cycles(3);
  endtask

  // Three back-to-back requests, res_ready low for 'length' cycles from 'position' cycles after the first
  task automatic burst_case(input int kinds, input int position, input int length);
    wait_idle();
    wait_ready_script();
    for (int index = 0; index < 3; index++) begin
      push_request(random_request(kinds[index], 0));
    end
    for (int index = 0; index < position; index++) begin
      ready_script.push_back(1'b1);
    end
    for (int index = 0; index < length; index++) begin
      ready_script.push_back(1'b0);
    end
    wait_idle();
    wait_cycles(2);
  endtask

  task automatic test_stalls();
    int lengths [6];
    longint accepted_before;
    power_up();
    enable_port();
    fill_everything();
    wait_idle();

    phase = 1;
    for (int kind = 0; kind < 2; kind++) begin
      bit blended;
      blended = (seed % 2 == 0) ? (kind == 0) : (kind == 1);
      for (int length = 1; length <= 20; length++) begin
        for (int position = 0; position <= (blended ? blended_latency : single_latency) + 1; position++) begin
          stall_case(blended, position, length);
        end
      end
    end

    phase = 2;
    lengths = '{1, 2, 3, 4, 7, 20};
    foreach (lengths[index]) begin
      for (int position = 0; position <= 3 * blended_beats + blended_latency + 1; position++) begin
        burst_case(random_range(0, 7), position, lengths[index]);
      end
    end

    // Requests offered during long stalls wait, then all return once and in order
    phase = 3;
    for (int round = 0; round < 4; round++) begin
      wait_idle();
      wait_ready_script();
      for (int index = 0; index < 12; index++) begin
        push_request(random_request(random_range(0, 1) == 1, 0));
      end
      ready_script.push_back(1'b1);
      ready_script.push_back(1'b1);
      for (int index = 0; index < 60 + 20 * round; index++) begin
        ready_script.push_back(1'b0);
      end
      wait_cycles(5);
      accepted_before = requests_accepted;
      wait_cycles(50);
      if (requests_accepted != accepted_before) begin
        fail("requests accepted while res_ready was held low");
      end
      wait_idle();
    end

    // Random stalls against random traffic and fills
    phase = 4;
    ready_mode = 1;
    ready_low_percent = 8 + 4 * (seed % 4);
    ready_max_run = 24;
    for (int index = 0; index < 1500; index++) begin
      push_request(random_request(random_range(0, 1) == 1, random_range(0, 2) == 0 ? random_range(0, 6) : 0));
      if (random_range(0, 2) == 0) begin
        push_fill(8'(random32()), random256(), random_range(0, 4));
      end
    end
    wait_idle();
    ready_mode = 0;
    wait_cycles(30);
  endtask

  // FILLS

  // Block (column 2, row 3) of level 0 and the same place in level 1, read by a request at texel (9, 7)
  function automatic request_t block_request(input bit blended, input int fraction_u, input int fraction_v);
    return make_request(coordinate(9, fraction_u), coordinate(7, fraction_v), coordinate(9, fraction_v),
                        coordinate(7, fraction_u), 8'(random32()), blended, 0);
  endfunction

  function automatic logic [255:0] pattern_fill(input logic [31:0] word);
    logic [255:0] data;
    for (int texel = 0; texel < 8; texel++) begin
      data[32 * texel +: 32] = word;
    end
    return data;
  endfunction

  task automatic test_fills();
    logic [7:0] target;
    int before_count;
    int same_count;
    int after_count;
    longint request_cycle;
    longint fill_cycle;
    power_up();
    enable_port();
    fill_everything();
    wait_idle();

    // Fills at full rate against a full-rate request stream
    phase = 1;
    for (int index = 0; index < 600; index++) begin
      push_request(random_request(random_range(0, 3) == 0, 0));
    end
    for (int index = 0; index < 1200; index++) begin
      push_fill(8'(random32()), random256(), 0);
    end
    wait_idle();

    // Refills of one block with different data: a write must replace the word
    phase = 2;
    for (int round = 0; round < 8; round++) begin
      logic [31:0] words [4];
      words = '{32'h000000ff, 32'h0000ff00, 32'hffffffff, 32'h00000000};
      target = block_address(round % 2, 3, 2);
      for (int step = 0; step < 4; step++) begin
        push_fill(target, pattern_fill(words[(step + round) % 4] ^ {4{8'(round)}}), 0);
        wait_fills_accepted();
        next_cycle();
        push_request(block_request(round % 2 == 1, random_range(0, 255), random_range(0, 255)));
        wait_idle();
      end
    end

    // A request and a fill of its block offered with every offset from -3 to 3 cycles
    phase = 3;
    before_count = 0;
    same_count = 0;
    after_count = 0;
    for (int round = 0; round < 4; round++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        request_t item;
        wait_idle();
        wait_cycles(3);
        item = block_request(round % 2 == 1, random_range(0, 255), random_range(0, 255));
        item.idle_before = offset < 0 ? -offset : 0;
        push_request(item);
        push_fill(block_address(round % 2, 3, 2), random256(), offset > 0 ? offset : 0);
        wait_requests_accepted();
        wait_fills_accepted();
        next_cycle();
        request_cycle = last_request_cycle;
        fill_cycle = last_fill_cycle;
        if (request_cycle < fill_cycle) begin
          before_count++;
        end else if (request_cycle == fill_cycle) begin
          same_count++;
        end else begin
          after_count++;
        end
        push_request(block_request(round % 2 == 1, random_range(0, 255), random_range(0, 255)));
        wait_idle();
      end
    end
    if (before_count == 0 || same_count == 0 || after_count == 0) begin
      fail($sformatf("request and fill order not covered: %0d earlier, %0d same cycle, %0d later",
                     before_count, same_count, after_count));
    end

    // Request A accepted in cycle 0 and frozen by res_ready low from cycle 1, fill of its block accepted in cycle 1
    phase = 4;
    for (int start = 0; start < 4; start++) begin
      for (int length = 1; length <= 8; length = length * 2) begin
        for (int delay = 1; delay <= 3; delay++) begin
          longint offered_cycle;
          wait_idle();
          wait_cycles(3);
          push_request(block_request(start % 2 == 1, random_range(0, 255), random_range(0, 255)));
          push_fill(block_address(start % 2, 3, 2), random256(), delay);
          for (int index = 0; index < start; index++) begin
            ready_script.push_back(1'b1);
          end
          for (int index = 0; index < length; index++) begin
            ready_script.push_back(1'b0);
          end
          offered_cycle = clk_edges;
          wait_requests_accepted();
          wait_fills_accepted();
          next_cycle();
          if (last_request_cycle != offered_cycle || last_fill_cycle != offered_cycle + 64'(delay)) begin
            fail($sformatf("frozen-request case: request accepted in cycle %0d and fill in %0d, offered in %0d and %0d",
                           last_request_cycle, last_fill_cycle, offered_cycle, offered_cycle + 64'(delay)));
          end
          push_request(block_request(start % 2 == 1, random_range(0, 255), random_range(0, 255)));
          wait_idle();
        end
      end
    end

    // Fills under random stalls
    phase = 5;
    ready_mode = 1;
    ready_low_percent = 10;
    ready_max_run = 12;
    for (int index = 0; index < 500; index++) begin
      push_request(random_request(random_range(0, 1) == 1, random_range(0, 3) == 0 ? 1 : 0));
      push_fill(8'(random32()), random256(), random_range(0, 2));
    end
    wait_idle();
    ready_mode = 0;
    wait_cycles(30);
  endtask

  // WINDOWS

  function automatic void add_index(inout int indices [$], input int index);
    if (index < -1 || index > 31) begin
      return;
    end
    foreach (indices[position]) begin
      if (indices[position] == index) begin
        return;
      end
    end
    indices.push_back(index);
  endfunction

  // Base texels at 0, at each edge and beyond it; fractions make the first two span the coordinate 0
  function automatic void edge_coordinates(input int last, output logic [12:0] values [$]);
    int indices [$];
    indices = {};
    add_index(indices, -1);
    add_index(indices, 0);
    add_index(indices, 1);
    add_index(indices, last - 1);
    add_index(indices, last);
    add_index(indices, last + 1);
    add_index(indices, last + 2);
    add_index(indices, 31);
    values = {};
    values.push_back(13'd0);
    foreach (indices[position]) begin
      int fraction;
      fraction = random_range(0, 255);
      if (indices[position] == -1) begin
        fraction = random_range(129, 255);
      end
      if (indices[position] == 31) begin
        fraction = random_range(0, 127);
      end
      values.push_back(coordinate(indices[position], fraction));
    end
  endfunction

  task automatic window_sweep(input int last_u0, input int last_v0, input int last_u1, input int last_v1);
    logic [12:0] u0_values [$];
    logic [12:0] v0_values [$];
    logic [12:0] u1_values [$];
    logic [12:0] v1_values [$];
    ahb_write(CLAMP0, {19'd0, 5'(last_v0), 3'd0, 5'(last_u0)});
    ahb_write(CLAMP1, {19'd0, 5'(last_v1), 3'd0, 5'(last_u1)});
    wait_config_settled();
    edge_coordinates(last_u0, u0_values);
    edge_coordinates(last_v0, v0_values);
    edge_coordinates(last_u1, u1_values);
    edge_coordinates(last_v1, v1_values);
    foreach (u0_values[column]) begin
      foreach (v0_values[row]) begin
        push_request(make_request(u0_values[column], v0_values[row], 13'(random32()), 13'(random32()),
                                  8'(random32()), 1'b0, 0));
        push_request(make_request(u0_values[column], v0_values[row],
                                  u1_values[(column + row) % u1_values.size()], v1_values[row % v1_values.size()],
                                  8'(random32()), 1'b1, 0));
      end
    end
    wait_idle();
  endtask

  task automatic test_windows();
    int last_values [6];
    power_up();
    enable_port();
    fill_everything();
    wait_idle();

    phase = 1;
    for (int size = 1; size <= 32; size++) begin
      window_sweep(size - 1, size - 1, 32 - size, 32 - size);
    end

    // Axes with different limits
    phase = 2;
    window_sweep(0, 31, 31, 0);
    window_sweep(31, 0, 0, 31);
    window_sweep(4, 17, 9, 2);
    window_sweep(17, 4, 2, 9);

    // Limits written while requests are in flight; each write is kept apart from the next
    phase = 3;
    window_sweep(31, 31, 31, 31);
    switch_min_ns = NEVER_NS;
    switch_max_ns = 0.0;
    window_results = 0;
    window_ambiguous = 0;
    for (int change = 0; change < 8; change++) begin
      last_values = '{3, 6, 12, 20, 27, 31};
      for (int index = 0; index < 60; index++) begin
        push_request(make_request(coordinate(random_range(1, 31), random_range(0, 255)), coordinate(random_range(1, 31), random_range(0, 255)),
                                  coordinate(random_range(1, 31), random_range(0, 255)), coordinate(random_range(1, 31), random_range(0, 255)),
                                  8'(random32()), random_range(0, 1) == 1, 0));
      end
      wait_cycles(random_range(5, 40));
      if (change % 2 == 0) begin
        ahb_write(CLAMP0, {19'd0, 5'(last_values[random_range(0, 5)]), 3'd0, 5'(last_values[random_range(0, 5)])});
      end else begin
        ahb_write(CLAMP1, {19'd0, 5'(last_values[random_range(0, 5)]), 3'd0, 5'(last_values[random_range(0, 5)])});
      end
      wait_idle();
      wait_config_settled();
    end
    $display("INFO limit changes: %0d results accepted inside a change window, %0d of them equal under both limits",
             window_results, window_ambiguous);
    if (switch_max_ns > 0.0) begin
      $display("INFO new limits first used %0.1f to %0.1f ns after the register write", switch_min_ns, switch_max_ns);
    end
    if (window_results - window_ambiguous == 0) begin
      fail("no request told the old limits from the new ones inside a change window");
    end
  endtask

  // FRACTIONS

  task automatic test_fractions();
    power_up();
    enable_port();
    fill_everything();
    wait_idle();

    phase = 1;
    for (int fraction = 0; fraction < 256; fraction++) begin
      int other;
      other = (fraction * 167 + 89) % 256;
      push_request(make_request(coordinate(random_range(2, 28), fraction), coordinate(random_range(2, 28), other),
                                13'(random32()), 13'(random32()), 8'(random32()), 1'b0, 0));
      push_request(make_request(coordinate(random_range(2, 28), fraction), coordinate(random_range(2, 28), fraction),
                                13'(random32()), 13'(random32()), 8'(random32()), 1'b0, 0));
    end
    wait_idle();

    phase = 2;
    for (int fraction = 0; fraction < 256; fraction++) begin
      push_request(make_request(coordinate(random_range(2, 28), (fraction * 73 + 5) % 256),
                                coordinate(random_range(2, 28), (fraction * 211 + 130) % 256),
                                coordinate(random_range(2, 28), fraction), coordinate(random_range(2, 28), (fraction * 167 + 89) % 256),
                                8'(fraction), 1'b1, 0));
      push_request(make_request(coordinate(random_range(2, 28), fraction), coordinate(random_range(2, 28), 255 - fraction),
                                coordinate(random_range(2, 28), 255 - fraction), coordinate(random_range(2, 28), fraction),
                                8'((fraction * 29 + 3) % 256), 1'b1, 0));
    end
    wait_idle();

    // Fractions at the window edges, where taps repeat
    phase = 3;
    for (int fraction = 0; fraction < 256; fraction++) begin
      logic [12:0] low;
      logic [12:0] high;
      low = fraction >= 128 ? coordinate(-1, fraction) : coordinate(0, fraction);
      high = fraction < 128 ? coordinate(31, fraction) : coordinate(30, fraction);
      push_request(make_request(low, high, high, low, 8'(random32()), random_range(0, 1) == 1, 0));
    end
    wait_idle();
  endtask

  // RESETS

  // A request that reads only block rows 0 and 1 of block column 0 in both levels, or only
  // block (0, 0) under the small window
  function automatic request_t corner_request(input bit blended);
    return make_request(coordinate(1, random_range(0, 255)), coordinate(1, random_range(0, 255)),
                        coordinate(1, random_range(0, 255)), coordinate(1, random_range(0, 255)),
                        8'(random32()), blended, 0);
  endfunction

  task automatic push_corner_fills();
    push_fill(block_address(0, 0, 0), random256(), 0);
    push_fill(block_address(1, 0, 0), random256(), 0);
    push_fill(block_address(0, 1, 0), random256(), 0);
    push_fill(block_address(1, 1, 0), random256(), 0);
  endtask

  task automatic start_traffic();
    ready_mode = 1;
    ready_low_percent = 10;
    ready_max_run = 8;
    for (int index = 0; index < 400; index++) begin
      push_request(region_request(random_range(0, 1) == 1, random_range(0, 3) == 0 ? random_range(1, 4) : 0));
      if (random_range(0, 3) == 0) begin
        push_fill(block_address(random_range(0, 1), random_range(0, 3), random_range(0, 1)), random256(), random_range(0, 8));
      end
    end
  endtask

  // What is on the port when the offer is withdrawn may still transfer at the next edge, and is then checked
  function automatic void cancel_requests();
    request_items.delete();
    request_offered = 1'b0;
  endfunction

  function automatic void cancel_fills();
    fill_items.delete();
    fill_offered = 1'b0;
  endfunction

  task automatic stop_traffic();
    cancel_requests();
    cancel_fills();
    ready_mode = 0;
    ready_script.delete();
    next_cycle();
  endtask

  // Counters lag by one handshake round, so they are compared once traffic has stopped and rounds have passed
  task automatic check_counters(input string where);
    logic [31:0] samples_read;
    logic [31:0] stalls_read;
    wait_idle();
    #(2.0 * CONFIG_WINDOW_NS);
    ahb_read(SAMPLES, samples_read);
    ahb_read(STALLS, stalls_read);
    if (samples_read !== samples_count) begin
      fail($sformatf("%s: SAMPLES reads %0d, %0d results were transferred", where, samples_read, samples_count));
    end
    if (stalls_read !== stalls_count) begin
      fail($sformatf("%s: STALLS reads %0d, a result was held for %0d cycles", where, stalls_read, stalls_count));
    end
  endtask

  // Both resets, then the port is opened and the region filled; the loop restarts from this point
  task automatic resynchronize();
    stop_traffic();
    ahb_flush();
    ahb_reset_left = 8;
    compute_reset_pulse(1'b0, 1'b0);
    wait_fabric_reset_done();
    ahb_write(CTRL, 32'd1);
    wait_config_settled();
    fill_region();
    wait_fills_accepted();
  endtask

  // After a compute reset: the corner blocks are refilled from the first cycle that fill_ready allows,
  // then one request reads them as soon as the port opens
  task automatic recover_compute(input longint release_cycle, input bit blended, input int needed_fills, input string where);
    real release_ns;
    release_ns = $realtime;
    while (fills_accepted < fills_at_reset + 64'(needed_fills)) begin
      next_cycle();
      if ($realtime > release_ns + 2.0 * CONFIG_WINDOW_NS) begin
        fail($sformatf("%s: fills not accepted after the compute reset", where));
        break;
      end
    end
    // The synchronizer releases at the second or third edge after rst_n rises; bypassed in
    // test_mode, the release acts at once and fill_ready is high by the cycle after the next edge
    if (test_mode === 1'b1) begin
      if (first_fill_cycle < release_cycle || first_fill_cycle > release_cycle + 1) begin
        fail($sformatf("%s: in test_mode the first fill after the compute reset was accepted in cycle %0d, rst_n released in cycle %0d",
                       where, first_fill_cycle, release_cycle));
      end else begin
        test_fill_delay[int'(first_fill_cycle - release_cycle)]++;
      end
    end else if (first_fill_cycle < release_cycle + 2 || first_fill_cycle > release_cycle + 3) begin
      fail($sformatf("%s: first fill after the compute reset accepted in cycle %0d, rst_n released in cycle %0d",
                     where, first_fill_cycle, release_cycle));
    end else begin
      first_fill_delay[int'(first_fill_cycle - release_cycle)]++;
    end
    push_request(corner_request(blended));
    while (request_offered || request_items.size() > 0) begin
      next_cycle();
      if ($realtime > release_ns + 2.0 * CONFIG_WINDOW_NS) begin
        fail($sformatf("%s: request port closed %0.0f ns after the compute reset release", where, 2.0 * CONFIG_WINDOW_NS));
        cancel_requests();
      end
    end
    if (last_request_cycle == first_open_cycle) begin
      first_request_prompt++;
    end else begin
      first_request_late++;
    end
    wait_idle();
    fill_region();
    wait_fills_accepted();
    wait_idle();
  endtask

  // kind 0: rst_n alone, 1: ahb_hresetn alone, 2: both; 3: rst_n with res_ready low throughout;
  // 4: rst_n alone in test_mode, then again with test_mode lowered during the reset
  task automatic reset_case(input int kind, input int offset);
    longint release_cycle;
    logic [31:0] value;
    logic [31:0] first_value;
    logic [7:0] first_addr;
    longint accepted_before;
    string where;
    int first_id;
    logic [7:0] ghost_addr;
    where = $sformatf("reset kind %0d offset %0d", kind, offset);

    resynchronize();

    // After rst_n alone the port reopens within a few cycles, so the request that follows at once
    // reads one block of each level, which the first fills restore
    if (kind == 0 || kind == 3 || kind == 4) begin
      ahb_write(CLAMP0, 32'h00000103);
      ahb_write(CLAMP1, 32'h00000103);
      wait_config_settled();
    end

    // rst_n high, so raising test_mode changes nothing until the reset
    if (kind == 4) begin
      test_mode = 1'b1;
    end
    start_traffic();
    ahb_background = 1'b1;
    fork
      ahb_poll();
    join_none
    if (kind == 0 || kind == 3 || kind == 4) begin
      wait_cycles(40 + offset);
    end else begin
      repeat (20 + offset) begin
        @(posedge hclk);
      end
      next_cycle();
    end
    ahb_background = 1'b0;

    // res_ready low from before the reset to well after its release
    if (kind == 3) begin
      ready_mode = 2;
      ready_script.delete();
      wait_cycles(random_range(2, 12));
    end

    if (kind == 1) begin
      // Fabric reset alone; the first transfer after it is a write, then read back
      first_addr = (offset % 2 == 0) ? CTRL : CLAMP0;
      first_value = (offset % 2 == 0) ? 32'd1 : 32'h00001e1d;
      ghost_addr = (offset % 2 == 0) ? CLAMP0 : CTRL;
      ahb_flush();
      ahb_ghost = 1'b1;
      ahb_ghost_addr = ghost_addr;
      ahb_reset_left = 8;
      first_id = ahb_push(1'b1, first_addr, first_value, 0, 0);
      wait_fabric_reset_done();
      ahb_wait(first_id);
      ahb_read(first_addr, value);
      if (value !== first_value) begin
        fail($sformatf("%s: write of %h in the first cycle after ahb_hresetn read back as %h", where, first_value, value));
      end
      check_ghost_writes(ghost_addr, where);
      if (first_addr == CLAMP0) begin
        // ENABLE is 0 now: once the next round reaches the compute side, no request is accepted
        #(CONFIG_WINDOW_NS);
        accepted_before = requests_accepted;
        wait_cycles(60);
        if (requests_accepted != accepted_before || req_ready_seen) begin
          fail($sformatf("%s: request port still open %0.0f ns after the fabric reset", where, CONFIG_WINDOW_NS));
        end
        stop_traffic();
        wait_idle();
        ahb_write(CLAMP0, CLAMP_RESET);
        ahb_write(CTRL, 32'd1);
        wait_config_settled();
      end else begin
        stop_traffic();
        wait_idle();
      end
    end else begin
      // Compute reset, alone or with the fabric reset; traffic is offered up to its assertion
      if (kind == 2) begin
        ahb_flush();
        ahb_ghost = 1'b1;
        ahb_ghost_addr = CLAMP0;
        ahb_reset_left = 8;
        first_id = ahb_push(1'b1, CTRL, 32'd1, 0, 0);
      end
      compute_reset_pulse(1'b1, 1'b0);
      release_cycle = clk_edges;
      if (kind == 3) begin
        wait_cycles(20);
        ready_mode = 0;
      end else begin
        ready_mode = 0;
        ready_script.delete();
      end
      if (kind == 2) begin
        ahb_wait(first_id);
        ahb_read(CTRL, value);
        if (value !== 32'd1) begin
          fail($sformatf("%s: CTRL written in the first cycle after ahb_hresetn read back as %h", where, value));
        end
        check_ghost_writes(CLAMP0, where);
      end
      recover_compute(release_cycle, offset % 2 == 1, kind == 2 ? 4 : (offset % 2 == 1 ? 2 : 1), where);
    end

    // Back to normal operation: test_mode falls inside the next compute reset, whose release
    // then goes through the synchronizer, and traffic and counters are checked as before
    if (kind == 4) begin
      test_mode_resets++;
      if (reset_outstanding > 0) begin
        test_mode_busy_resets++;
      end
      start_traffic();
      wait_cycles(40 + offset);
      compute_reset_pulse(1'b1, 1'b1);
      release_cycle = clk_edges;
      ready_mode = 0;
      ready_script.delete();
      recover_compute(release_cycle, offset % 2 == 0, offset % 2 == 0 ? 2 : 1, $sformatf("%s after test_mode", where));
    end
    check_counters(where);
  endtask

  // Write address phases in the last cycles of ahb_hresetn low must have left their registers at reset
  task automatic check_ghost_writes(input logic [7:0] ghost_addr, input string where);
    logic [31:0] value;
    logic [31:0] reset_word;
    reset_word = ghost_addr == CTRL ? 32'd0 : CLAMP_RESET;
    ahb_read(ghost_addr, value);
    if (value !== reset_word) begin
      fail($sformatf("%s: write address phase to offset %h in the last cycle of ahb_hresetn low took effect, reads %h",
                     where, ghost_addr, value));
    end
    ahb_read(CLAMP1, value);
    if (value !== CLAMP_RESET) begin
      fail($sformatf("%s: write address phase to CLAMP1 while ahb_hresetn was low took effect, reads %h", where, value));
    end
  endtask

  task automatic test_resets();
    power_up();
    enable_port();

    phase = 1;
    for (int offset = 0; offset < 16; offset++) begin
      reset_case(0, offset);
    end
    for (int offset = 0; offset < 8; offset++) begin
      reset_case(1, offset);
    end
    for (int offset = 0; offset < 8; offset++) begin
      reset_case(2, offset);
    end
    for (int offset = 0; offset < 4; offset++) begin
      reset_case(3, random_range(0, 15));
    end
    for (int offset = 0; offset < 4; offset++) begin
      reset_case(4, offset);
    end
    $display("INFO first fill after rst_n release: %0d in the release cycle + 2, %0d in + 3",
             first_fill_delay[2], first_fill_delay[3]);
    $display("INFO first fill after rst_n release in test_mode: %0d in the release cycle, %0d in + 1",
             test_fill_delay[0], test_fill_delay[1]);
    $display("INFO test_mode resets: %0d, %0d of them with results outstanding at assertion",
             test_mode_resets, test_mode_busy_resets);
    if (test_mode_busy_resets == 0) begin
      fail("no test_mode reset met results in flight");
    end
    $display("INFO first request after rst_n: %0d accepted in the cycle req_ready rose, %0d later because the refill was not done",
             first_request_prompt, first_request_late);
  endtask

  // AHB

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] written;
    int ids [$];
    real start_ns;
    real open_ns;
    real close_ns;
    power_up();

    // Reset values
    ahb_read(CTRL, value);
    ahb_read(CLAMP0, value);
    ahb_read(CLAMP1, value);
    ahb_read(SAMPLES, value);
    if (value !== 32'd0) begin
      fail($sformatf("SAMPLES reads %h after reset", value));
    end
    ahb_read(STALLS, value);
    if (value !== 32'd0) begin
      fail($sformatf("STALLS reads %h after reset", value));
    end

    // Reserved bits and unmapped offsets
    ahb_write(CTRL, 32'hfffffffe);
    ahb_read(CTRL, value);
    ahb_write(CLAMP0, 32'hffffffff);
    ahb_write(CLAMP1, 32'hffffe0e0);
    ahb_read(CLAMP0, value);
    ahb_read(CLAMP1, value);
    ahb_write(CLAMP1, 32'h00000a05);
    ahb_read(CLAMP1, value);
    for (int offset = 4; offset < 256; offset += 4) begin
      if (offset != 8 && offset != 12 && offset != 16 && offset != 20) begin
        ahb_write(8'(offset), 32'hffffffff);
      end
    end
    ahb_write(SAMPLES, 32'hffffffff);
    ahb_write(STALLS, 32'hffffffff);
    for (int offset = 0; offset < 256; offset += 4) begin
      ahb_read(8'(offset), value);
    end
    ahb_read(SAMPLES, value);
    if (value !== 32'd0) begin
      fail($sformatf("SAMPLES reads %h after a write to it", value));
    end

    // Back-to-back transfers with a read right after a write
    for (int index = 0; index < 300; index++) begin
      logic [7:0] addr;
      case (random_range(0, 4))
        0: addr = CTRL;
        1: addr = CLAMP0;
        2: addr = CLAMP1;
        3: addr = 8'(4 * random_range(6, 63));
        default: addr = 8'h04;
      endcase
      ids.push_back(ahb_push(random_range(0, 1) == 1, addr, random32(), random_range(0, 3) == 0 ? random_range(1, 3) : 0,
                             random_range(0, 5) == 0 ? random_range(1, 3) : 0));
      if (random_range(0, 2) == 0) begin
        ids.push_back(ahb_push(1'b0, addr, 32'd0, 0, 0));
      end
    end
    ahb_wait(ids[$]);

    // Address phases held by a low ahb_hready, written with a different data word each cycle
    for (int hold = 1; hold <= 3; hold++) begin
      written = random32();
      ahb_wait(ahb_push(1'b1, CLAMP0, written, 1, hold));
      ahb_read(CLAMP0, value);
    end

    // ENABLE takes effect through the handshake loop
    ahb_write(CLAMP0, CLAMP_RESET);
    ahb_write(CLAMP1, CLAMP_RESET);
    ahb_write(CTRL, 32'd0);
    wait_config_settled();
    fill_everything();
    wait_idle();
    for (int round = 0; round < 4; round++) begin
      longint accepted_before;
      for (int index = 0; index < 200; index++) begin
        push_request(random_request(random_range(0, 1) == 1, 0));
      end
      wait_cycles(20);
      start_ns = $realtime;
      accepted_before = requests_accepted;
      ahb_write(CTRL, 32'd1);
      while (requests_accepted == accepted_before && $realtime < start_ns + 2.0 * CONFIG_WINDOW_NS) begin
        next_cycle();
      end
      open_ns = last_request_ns - start_ns;
      wait_cycles(random_range(10, 80));
      start_ns = $realtime;
      ahb_write(CTRL, 32'd0);
      while ($realtime < start_ns + 2.0 * CONFIG_WINDOW_NS) begin
        next_cycle();
      end
      close_ns = last_request_ns - start_ns;
      $display("INFO ENABLE written: first request accepted after %0.1f ns; ENABLE cleared: last request accepted after %0.1f ns",
               open_ns, close_ns);
      if (open_ns < 0.0 || open_ns > CONFIG_WINDOW_NS || close_ns > CONFIG_WINDOW_NS) begin
        fail($sformatf("ENABLE took effect outside the bench's %0.0f ns configuration window", CONFIG_WINDOW_NS));
      end
      if (!request_offered) begin
        fail("ENABLE case ran out of requests");
      end
      cancel_requests();
      wait_idle();
    end

    // Counters against the bench's own count, with stalls
    ahb_write(CTRL, 32'd1);
    wait_config_settled();
    check_counters("after enable rounds");
    for (int round = 0; round < 3; round++) begin
      ready_mode = 1;
      ready_low_percent = 15;
      ready_max_run = 10 + 10 * round;
      for (int index = 0; index < 300; index++) begin
        push_request(random_request(random_range(0, 1) == 1, random_range(0, 3) == 0 ? random_range(0, 5) : 0));
      end
      wait_idle();
      ready_mode = 0;
      ahb_write(SAMPLES, 32'h0);
      ahb_write(STALLS, 32'h0);
      check_counters($sformatf("counter round %0d", round));
    end
    if (stalls_count == 0) begin
      fail("no stall cycles counted");
    end

    // Counter reads back to back under traffic with stalls, each held to the lag bounds
    counter_reads_checked = 0;
    ready_mode = 1;
    ready_low_percent = 10;
    ready_max_run = 6;
    for (int index = 0; index < 300; index++) begin
      push_request(random_request(random_range(0, 3) == 0, 0));
    end
    wait_cycles(30);
    ids.delete();
    for (int index = 0; index < 240; index++) begin
      ids.push_back(ahb_push(1'b0, index % 3 == 2 ? STALLS : SAMPLES, 32'd0, 0, 0));
    end
    ahb_wait(ids[$]);
    if (!request_offered && request_items.size() == 0) begin
      fail("counter reads outlasted the traffic");
    end
    wait_idle();
    ready_mode = 0;
    if (counter_reads_checked != 240) begin
      fail($sformatf("%0d of 240 counter reads were held to the lag bounds", counter_reads_checked));
    end
    check_counters("after back-to-back counter reads");
  endtask

  // COUNTERS

  task automatic test_counters();
    longint stalls_before;
    power_up();
    enable_port();
    fill_everything();
    wait_idle();

    // SAMPLES carries into bit 16, read under traffic
    phase = 1;
    ahb_background = 1'b1;
    fork
      ahb_poll();
    join_none
    for (longint index = 0; index < COUNTER_LOW_SPAN + 64; index++) begin
      push_request(random_request(1'b0, 0));
    end
    wait_idle();
    ahb_background = 1'b0;
    check_counters("after the long sample stream");
    if (longint'(samples_count) < COUNTER_LOW_SPAN) begin
      fail($sformatf("bench limit: only %0d results counted, SAMPLES never carried into bit 16", samples_count));
    end

    // STALLS carries into bit 16 while one result waits in the result register.
    // res_ready falls in the cycle before the result becomes valid, so every cycle of the stall counts.
    phase = 2;
    stalls_before = longint'(stalls_count);
    ahb_background = 1'b1;
    fork
      ahb_poll();
    join_none
    push_request(random_request(1'b0, 0));
    for (int index = 0; index < single_latency - 1; index++) begin
      ready_script.push_back(1'b1);
    end
    for (longint index = 0; index < COUNTER_LOW_SPAN + 64; index++) begin
      ready_script.push_back(1'b0);
    end
    wait_ready_script();
    wait_idle();
    ahb_background = 1'b0;
    check_counters("after the long stall");
    if (longint'(stalls_count) - stalls_before != COUNTER_LOW_SPAN + 64) begin
      fail($sformatf("bench limit: the long stall held a result for %0d cycles, expected %0d",
                     longint'(stalls_count) - stalls_before, COUNTER_LOW_SPAN + 64));
    end
  endtask

  // COUNTERS ACROSS A COMPUTE RESET

  // Sees every rst_n edge, for the counter rule and the bench's own reset lengths
  task automatic watch_compute_reset();
    forever begin
      @(negedge rst_n);
      reset_fall_ns.push_back($realtime);
      reset_fall_edge.push_back(hclk_edges);
      reset_rise_ns.push_back(NEVER_NS);
      reset_rise_edge.push_back(0);
      @(posedge rst_n);
      reset_rise_ns[reset_rise_ns.size() - 1] = $realtime;
      reset_rise_edge[reset_rise_edge.size() - 1] = hclk_edges;
    end
  endtask

  // Clear of the monitor's sample window at every clk edge and of every hclk edge, where the
  // order of events in one time step would decide the outcome
  function automatic bit time_clear(input real time_ns);
    real clk_phase;
    real hclk_phase;
    clk_phase = time_ns - clk_low_ns - period_ns * $floor((time_ns - clk_low_ns) / period_ns);
    hclk_phase = time_ns - hclk_offset_ns - HCLK_PERIOD_NS * $floor((time_ns - hclk_offset_ns) / HCLK_PERIOD_NS);
    return clk_phase > 0.005 && clk_phase < period_ns - SAMPLE_AHEAD_NS - 0.015
           && hclk_phase > 0.003 && hclk_phase < HCLK_PERIOD_NS - 0.003;
  endfunction

  // The clear time nearest to target_ns from low_ns to high_ns
  task automatic wait_until_clear(input real target_ns, input real low_ns, input real high_ns);
    real candidate;
    for (int step = 0; step < 2000; step++) begin
      candidate = target_ns + 0.001 * real'(step % 2 == 0 ? step / 2 : -(step + 1) / 2);
      if (candidate >= low_ns && candidate <= high_ns && candidate > $realtime && time_clear(candidate)) begin
        #(candidate - $realtime);
        return;
      end
    end
    fail($sformatf("bench limit: no clear time from %0.3f to %0.3f ns", low_ns, high_ns));
  endtask

  // The first clear time at least delay_ns from now. A process that resumes from a delay in the time
  // step of a clock edge and then waits on that clock can hide the edge from the bench's other
  // processes in Verilator. The test therefore waits on one clock after a delay set by the other clock,
  // or by time alone, only from a clear time.
  task automatic wait_clear(input real delay_ns);
    real target_ns;
    target_ns = $realtime + delay_ns;
    wait_until_clear(target_ns, target_ns, target_ns + 1.0);
  endtask

  // Fills the block that every request reads in each level under the 4 x 2 windows, then offers a
  // long stream with stalls. The next compute reset withdraws it. No stream is offered once a fabric
  // reset is due, nor until the configuration written after one has settled.
  task automatic counter_traffic();
    int generation;
    generation = reset_fall_ns.size();
    ready_mode = 1;
    ready_low_percent = 15;
    ready_max_run = 6;
    push_fill(block_address(0, 0, 0), random256(), 0);
    push_fill(block_address(1, 0, 0), random256(), 0);
    while ((fill_items.size() > 0 || fill_offered) && reset_fall_ns.size() == generation) begin
      next_cycle();
    end
    if (reset_fall_ns.size() != generation || ahb_reset_left > 0 || ahb_hresetn !== 1'b1 || !config_settled()) begin
      return;
    end
    for (int index = 0; index < 400; index++) begin
      push_request(random_request(random_range(0, 3) == 0, random_range(0, 7) == 0 ? random_range(1, 3) : 0));
    end
  endtask

  // Until both counts are under way, then long enough for the fabric copy to show them
  task automatic wait_counting();
    int waited;
    waited = 0;
    while (samples_count == 0 || stalls_count == 0) begin
      next_cycle();
      waited++;
      if (waited == IDLE_TIMEOUT_CYCLES) begin
        fail("bench limit: no result or no stall counted after the compute reset");
        finish_run();
      end
    end
    wait_cycles(random_range(24, 48));
    wait_clear(0.0);
  endtask

  // A counter read in every address phase, chosen at the edge that starts it. Reads mostly alternate
  // between SAMPLES and STALLS.
  task automatic counter_stream();
    logic [7:0] addr;
    addr = SAMPLES;
    counter_stream_first_id = ahb_next_id;
    counter_stream_last_id = 32'h7fffffff;
    while (counter_streaming) begin
      if (ahb_items.size() == 0) begin
        void'(ahb_push(1'b0, counter_hunting ? SAMPLES : addr, 32'd0, 0, 0));
        if (random_range(0, 7) != 0) begin
          addr = addr == SAMPLES ? STALLS : SAMPLES;
        end
      end
      @(posedge hclk);
    end
    counter_stream_last_id = ahb_next_id - 1;
  endtask

  // Waits for an edge at which a fabric round changed SAMPLES, and returns at the edge after it
  task automatic wait_fabric_round();
    int seen;
    int waited;
    counter_hunting = 1'b1;
    seen = round_edges.size();
    waited = 0;
    while (round_edges.size() == seen) begin
      @(posedge hclk);
      waited++;
      if (waited == 200) begin
        fail("bench limit: SAMPLES did not change for 200 hclk cycles of traffic");
        finish_run();
      end
    end
  endtask

  task automatic counters_reset_fall(input bit in_traffic);
    real clk_phase;
    real hclk_phase;
    if (phase == 1 && samples_count != 0 && stalls_count != 0) begin
      standing_falls++;
    end
    if (in_traffic) begin
      traffic_falls++;
      if (samples_count != 0 && stalls_count != 0 && samples_history[int'((clk_edges - 16) % 64)] != samples_count) begin
        busy_falls++;
      end
    end
    if (counter_hunting) begin
      hunted_fall_ns.push_back($realtime);
      hunted_fall_edge.push_back(hclk_edges);
    end
    if (test_mode === 1'b1) begin
      test_mode_resets++;
      if (expect_q.size() > 0) begin
        test_mode_busy_resets++;
      end
    end
    hclk_phase = $realtime - hclk_offset_ns - HCLK_PERIOD_NS * $floor(($realtime - hclk_offset_ns) / HCLK_PERIOD_NS);
    clk_phase = $realtime - clk_low_ns - period_ns * $floor(($realtime - clk_low_ns) / period_ns);
    fall_hclk_bins[int'($floor(8.0 * hclk_phase / HCLK_PERIOD_NS))]++;
    fall_clk_bins[int'($floor(4.0 * clk_phase / period_ns))]++;
    rst_n = 1'b0;
    counter_hunting = 1'b0;
    pulse_fall_ns = $realtime;
    pulse_clk_start = clk_edges;
    pulse_hclk_start = hclk_edges;
    hold_unsettled();
    cancel_requests();
    cancel_fills();
  endtask

  // rst_n rises just after the reset has spanned 16 clk edges and hclk_cycles hclk edges, or with
  // by_time set, just after it has lasted 16 clk periods and hclk_cycles hclk periods
  task automatic counters_reset_release(input int hclk_cycles, input bit by_time);
    real end_ns;
    if (by_time) begin
      end_ns = pulse_fall_ns + 16.0 * period_ns;
      if (pulse_fall_ns + real'(hclk_cycles) * HCLK_PERIOD_NS > end_ns) begin
        end_ns = pulse_fall_ns + real'(hclk_cycles) * HCLK_PERIOD_NS;
      end
      wait_until_clear(end_ns + 0.001, end_ns + 0.001, end_ns + 0.3);
    end else begin
      // Both counts are read at the edge itself, since the clock processes count an edge as they make it
      while (clk_edges < pulse_clk_start + 16 || hclk_edges < pulse_hclk_start + longint'(hclk_cycles)) begin
        @(posedge clk or posedge hclk);
      end
      wait_until_clear($realtime + 0.05 + 0.3 * real'(random_range(0, 100)) / 100.0, $realtime, $realtime + 0.5);
    end
    rst_n = 1'b1;
    if (ahb_hresetn === 1'b1 && ahb_reset_left == 0) begin
      release_unsettled();
    end
  endtask

  // rst_n falls within an hclk period from now, at a random point
  task automatic counters_reset_anywhere(input bit in_traffic);
    real start_ns;
    start_ns = $realtime;
    wait_until_clear(start_ns + HCLK_PERIOD_NS * real'(random_range(0, 99)) / 100.0, start_ns, start_ns + HCLK_PERIOD_NS);
    counters_reset_fall(in_traffic);
  endtask

  // Every case once, at the present phase relation of the two clocks
  task automatic counters_reset_cases();
    real fractions [$];
    real edge_ns;
    int starts [$];
    int fabric_resets;

    // Counts standing still; two resets are longer than the minimum
    phase = 1;
    for (int index = 0; index < 6; index++) begin
      fork
        counter_traffic();
      join_none
      wait_counting();
      stop_traffic();
      wait_idle();
      wait_clear(2.0 * counter_lag_max_ns);
      counters_reset_anywhere(1'b0);
      counters_reset_release(index < 4 ? 8 : 16 + 12 * (index - 4), index % 2 == 1);
      wait_clear(count_return_ns + 2.0 * counter_lag_max_ns);
    end

    // Mid-traffic at random points
    phase = 2;
    for (int index = 0; index < 12; index++) begin
      fork
        counter_traffic();
      join_none
      wait_counting();
      wait_cycles(random_range(0, 40));
      counters_reset_anywhere(1'b1);
      counters_reset_release(8, random_range(0, 1) == 1);
    end

    // k hclk edges after a fabric round, for k through a whole round, at eight points of the cycle
    phase = 3;
    fractions = {0.02, 0.15, 0.3, 0.45, 0.6, 0.75, 0.88, 0.98};
    for (int edges = 1; edges <= 7; edges++) begin
      foreach (fractions[point]) begin
        fork
          counter_traffic();
        join_none
        wait_counting();
        wait_fabric_round();
        repeat (edges - 1) begin
          @(posedge hclk);
        end
        edge_ns = $realtime;
        wait_until_clear(edge_ns + fractions[point] * HCLK_PERIOD_NS, edge_ns, edge_ns + HCLK_PERIOD_NS);
        counters_reset_fall(1'b1);
        counters_reset_release(8, point % 2 == 1);
      end
    end

    // k clk edges after the first clk edge past the hclk edge that follows a fabric round, for k
    // through a whole round, at four points of the cycle
    phase = 4;
    fractions = {0.03, 0.3, 0.6, 0.9};
    for (int edges = 0; edges <= 13; edges++) begin
      foreach (fractions[point]) begin
        fork
          counter_traffic();
        join_none
        wait_counting();
        wait_fabric_round();
        repeat (edges + 1) begin
          @(posedge clk);
        end
        edge_ns = $realtime;
        wait_until_clear(edge_ns + fractions[point] * period_ns, edge_ns, edge_ns + period_ns);
        counters_reset_fall(1'b1);
        counters_reset_release(8, (point + edges) % 2 == 1);
      end
    end

    // A second reset from 0 to 36 hclk edges after the first one's release, while the refill and the
    // first rounds after it are under way
    phase = 5;
    for (int index = 0; index < 21; index++) begin
      int gap;
      gap = index < 16 ? index : 18 + 4 * (index - 16);
      fork
        counter_traffic();
      join_none
      wait_counting();
      counters_reset_anywhere(1'b1);
      counters_reset_release(8, index % 2 == 0);
      fork
        counter_traffic();
      join_none
      repeat (gap) begin
        @(posedge hclk);
      end
      counters_reset_anywhere(1'b0);
      counters_reset_release(8, index % 2 == 1);
    end

    // Both resets at their minimum lengths. The fabric reset starts at the hclk edge before the fall,
    // so it ends just before rst_n rises, and it leaves ENABLE and the windows to be written again.
    phase = 6;
    for (int index = 0; index < 6; index++) begin
      fork
        counter_traffic();
      join_none
      wait_counting();
      if (index % 2 == 0) begin
        stop_traffic();
        wait_idle();
        wait_clear(2.0 * counter_lag_max_ns);
      end
      @(posedge hclk);
      ahb_reset_left = 8;
      edge_ns = $realtime;
      wait_until_clear(edge_ns + DRIVE_NS + (HCLK_PERIOD_NS - DRIVE_NS) * real'(random_range(1, 99)) / 100.0,
                       edge_ns + DRIVE_NS + 0.005, edge_ns + HCLK_PERIOD_NS);
      counters_reset_fall(index % 2 == 1);
      counters_reset_release(8, index % 4 >= 2);
      wait_clear(count_return_ns + 2.0 * counter_lag_max_ns);
      ahb_write(CLAMP0, 32'h00000103);
      ahb_write(CLAMP1, 32'h00000103);
      enable_port();
    end

    // A fabric reset at its minimum length that starts k hclk edges after the fall, so that it spans
    // the release or ends while the first counts since the release are on their way, or after they came.
    // Traffic runs between the release and the fabric reset. Requests are withdrawn as the fabric reset
    // starts, because the bench cannot tell which windows the port reopens with until ENABLE and the
    // windows, written again after it, have settled.
    phase = 7;
    starts = {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 18, 20, 23, 26, 30, 35, 40};
    foreach (starts[index]) begin
      fork
        counter_traffic();
      join_none
      wait_counting();
      fabric_resets = fabric_first_cycle.size();
      counters_reset_anywhere(1'b1);
      fork
        begin
          repeat (starts[index] + 1) begin
            @(posedge hclk);
          end
          cancel_requests();
          ahb_reset_left = 8;
        end
      join_none
      counters_reset_release(8, index % 2 == 1);
      fork
        counter_traffic();
      join_none
      while (fabric_first_cycle.size() == fabric_resets) begin
        @(posedge hclk);
      end
      wait_fabric_reset_done();
      ahb_write(CLAMP0, 32'h00000103);
      ahb_write(CLAMP1, 32'h00000103);
      enable_port();
      fabric_offsets.push_back(fabric_end_cycle[fabric_resets] + 1 - reset_rise_edge[reset_rise_edge.size() - 1]);
    end
  endtask

  task automatic test_counters_reset();
    int resets_before;
    int first_cycle_resets;
    int last_round;
    int round_hclk_bins [8];
    int round_clk_bins [16];
    real low_min_ns;
    real low_max_ns;
    bit hidden;
    int spanning;
    power_up();
    wait_clear(0.0);
    ahb_write(CLAMP0, 32'h00000103);
    ahb_write(CLAMP1, 32'h00000103);
    enable_port();
    wait_clear(0.0);
    count_return_ns = 12.0 * period_ns + 13.0 * HCLK_PERIOD_NS;
    fabric_round_ns = 4.0 * period_ns + 4.0 * HCLK_PERIOD_NS;
    counters_across_reset = 1'b1;
    counter_streaming = 1'b1;
    fork
      counter_stream();
    join_none
    resets_before = reset_fall_ns.size();

    // Four phase relations of the clocks, the last in test_mode, where rst_n bypasses the synchronizer.
    // The lengthened hclk cycle falls where the counts stand still. rst_n is high as test_mode rises,
    // so the change takes effect at the next compute reset. test_mode changes clear of both clocks' edges.
    for (int relation = 0; relation < 4; relation++) begin
      if (relation > 0) begin
        hclk_stretch_ns = 0.389;
        repeat (4) begin
          @(posedge hclk);
        end
      end
      wait_clear(0.0);
      test_mode = relation == 3;
      $display("INFO hclk offset %0.3f ns, test_mode %0d", hclk_offset_ns, test_mode);
      counters_reset_cases();
      wait_clear(2.0 * counter_lag_max_ns);
    end

    // test_mode falls a few cycles into one more compute reset, whose release then goes through the synchronizer
    fork
      counter_traffic();
    join_none
    wait_counting();
    counters_reset_anywhere(1'b1);
    wait_clear(4.0 * period_ns);
    test_mode = 1'b0;
    counters_reset_release(8, 1'b0);

    fork
      counter_traffic();
    join_none
    wait_counting();
    wait_clear(count_return_ns + 2.0 * counter_lag_max_ns);
    counter_streaming = 1'b0;
    stop_traffic();
    wait_idle();
    wait_clear(0.0);
    while (counter_stream_last_id == 32'h7fffffff || ahb_completed <= counter_stream_last_id) begin
      @(posedge hclk);
    end

    // COVERAGE
    low_min_ns = NEVER_NS;
    low_max_ns = 0.0;
    first_cycle_resets = 0;
    for (int index = resets_before; index < reset_fall_ns.size(); index++) begin
      // A second reset that falls before the first hclk edge after the release leaves no such read, and
      // neither does a fabric reset that holds the hclk cycle of the release or the one after it
      hidden = 1'b0;
      foreach (fabric_first_cycle[reset]) begin
        if (fabric_first_cycle[reset] <= reset_rise_edge[index] + 1
            && (reset >= fabric_end_cycle.size() || fabric_end_cycle[reset] > reset_rise_edge[index])) begin
          hidden = 1'b1;
        end
      end
      if (!hidden && (index + 1 == reset_fall_ns.size() || reset_fall_edge[index + 1] > reset_rise_edge[index])) begin
        first_cycle_resets++;
      end
      if (reset_rise_ns[index] - reset_fall_ns[index] < low_min_ns) begin
        low_min_ns = reset_rise_ns[index] - reset_fall_ns[index];
      end
      if (reset_rise_ns[index] - reset_fall_ns[index] > low_max_ns) begin
        low_max_ns = reset_rise_ns[index] - reset_fall_ns[index];
      end
    end

    // Each fall placed after a round, by hclk and clk edges since the last round seen before it
    round_hclk_bins = '{0, 0, 0, 0, 0, 0, 0, 0};
    for (int index = 0; index < 16; index++) begin
      round_clk_bins[index] = 0;
    end
    last_round = 0;
    foreach (hunted_fall_ns[index]) begin
      while (last_round + 1 < round_edges.size() && round_edges[last_round + 1] <= hunted_fall_edge[index]) begin
        last_round++;
      end
      if (hunted_fall_edge[index] - round_edges[last_round] < 8) begin
        round_hclk_bins[int'(hunted_fall_edge[index] - round_edges[last_round])]++;
      end
      if (hunted_fall_ns[index] - round_ns[last_round] < 16.0 * period_ns) begin
        round_clk_bins[int'($floor((hunted_fall_ns[index] - round_ns[last_round]) / period_ns))]++;
      end
    end

    $display("INFO %0d compute resets, rst_n low for %0.3f to %0.3f ns",
             reset_fall_ns.size() - resets_before, low_min_ns, low_max_ns);
    $display("INFO falls by eighth of the hclk cycle: %0d %0d %0d %0d %0d %0d %0d %0d; by quarter of the clk cycle: %0d %0d %0d %0d",
             fall_hclk_bins[0], fall_hclk_bins[1], fall_hclk_bins[2], fall_hclk_bins[3], fall_hclk_bins[4], fall_hclk_bins[5],
             fall_hclk_bins[6], fall_hclk_bins[7], fall_clk_bins[0], fall_clk_bins[1], fall_clk_bins[2], fall_clk_bins[3]);
    $display("INFO falls after a fabric round by hclk edges 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
             round_hclk_bins[0], round_hclk_bins[1], round_hclk_bins[2], round_hclk_bins[3], round_hclk_bins[4],
             round_hclk_bins[5], round_hclk_bins[6], round_hclk_bins[7]);
    $display("INFO falls after a fabric round by clk edges 0 to 15: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             round_clk_bins[0], round_clk_bins[1], round_clk_bins[2], round_clk_bins[3], round_clk_bins[4], round_clk_bins[5],
             round_clk_bins[6], round_clk_bins[7], round_clk_bins[8], round_clk_bins[9], round_clk_bins[10], round_clk_bins[11],
             round_clk_bins[12], round_clk_bins[13], round_clk_bins[14], round_clk_bins[15]);
    $display("INFO falls with both counts standing non-zero: %0d; in traffic: %0d, %0d of them with both non-zero and SAMPLES changing",
             standing_falls, traffic_falls, busy_falls);
    $display("INFO counter reads before e4: %0d non-zero (%0d changed since the read before), %0d zero; from e4 with rst_n low: %0d",
             across_before_nonzero, across_before_carried, across_before_zero, across_low_zero);
    $display("INFO counter reads after release: %0d zero before a count, %0d counts, %0d in the first hclk cycle, %0d from the due time on (%0d non-zero)",
             across_released_zero, across_released_count, across_first_cycle, across_late_count, across_late_nonzero);
    spanning = 0;
    foreach (fabric_offsets[index]) begin
      if (fabric_offsets[index] <= 9) begin
        spanning++;
      end
    end
    fabric_offsets.sort();
    $display("INFO fabric resets after a compute reset: %0d, first round from %0d to %0d hclk edges after rst_n rose, %0d of them spanning its rise",
             fabric_offsets.size(), fabric_offsets[0], fabric_offsets[fabric_offsets.size() - 1], spanning);
    $display("INFO counter reads after such a fabric reset: %0d zero beyond 12 clk + 13 hclk, %0d non-zero in the round after the due time",
             across_fabric_zero, across_fabric_due_nonzero);
    $display("INFO test_mode resets: %0d, %0d of them with results outstanding at assertion",
             test_mode_resets, test_mode_busy_resets);
    for (int index = 0; index < 4; index++) begin
      if (round_hclk_bins[index] == 0) begin
        fail($sformatf("no compute reset fell %0d hclk edges after a fabric round", index));
      end
    end
    for (int index = 0; index < 8; index++) begin
      if (round_clk_bins[index] == 0) begin
        fail($sformatf("no compute reset fell %0d clk periods after a fabric round", index));
      end
    end
    if (standing_falls != 24 || busy_falls < traffic_falls * 3 / 4) begin
      fail("too few compute resets fell with the counts non-zero");
    end
    if (across_before_nonzero == 0 || across_before_carried == 0 || across_before_zero == 0 || across_low_zero == 0
        || across_late_nonzero == 0 || across_fabric_due_nonzero == 0) begin
      fail("a case of the counter rule across a compute reset was never read");
    end
    if (spanning == 0 || fabric_offsets[0] > 2 || fabric_offsets[fabric_offsets.size() - 1] < 40) begin
      fail("the fabric resets after a compute reset missed part of their range");
    end
    if (test_mode_busy_resets == 0) begin
      fail("no test_mode reset met results in flight");
    end
    if (across_first_cycle != first_cycle_resets) begin
      fail($sformatf("%0d of %0d compute resets had a counter read in the first hclk cycle after release",
                     across_first_cycle, first_cycle_resets));
    end
  endtask

  // VECTORS

  task automatic run_vector_file(input string name);
    int file;
    int fields;
    string line;
    logic [7:0] addr;
    logic [255:0] data;
    logic [7:0] u_last0;
    logic [7:0] v_last0;
    logic [7:0] u_last1;
    logic [7:0] v_last1;
    logic [15:0] u0;
    logic [15:0] v0;
    logic [15:0] u1;
    logic [15:0] v1;
    logic [7:0] blend;
    logic [3:0] blend_en;
    logic [7:0] tag;
    logic [47:0] result;
    request_t item;
    int requests;
    int fills;
    file = $fopen(name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", name));
      return;
    end
    requests = 0;
    fills = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      case (line[0])
        "F": begin
          fields = $sscanf(line, "F %h %h", addr, data);
          if (fields != 2) begin
            fail($sformatf("%s: unreadable line: %s", name, line));
            continue;
          end
          // A fill below a request may not overtake it
          wait_requests_accepted();
          push_fill(addr, data, 0);
          fills++;
        end
        "C": begin
          fields = $sscanf(line, "C %h %h %h %h", u_last0, v_last0, u_last1, v_last1);
          if (fields != 4) begin
            fail($sformatf("%s: unreadable line: %s", name, line));
            continue;
          end
          wait_requests_accepted();
          wait_fills_accepted();
          ahb_write(CLAMP0, {19'd0, v_last0[4:0], 3'd0, u_last0[4:0]});
          ahb_write(CLAMP1, {19'd0, v_last1[4:0], 3'd0, u_last1[4:0]});
          wait_config_settled();
        end
        "R": begin
          fields = $sscanf(line, "R %h %h %h %h %h %h %h %h", u0, v0, u1, v1, blend, blend_en, tag, result);
          if (fields != 7 && fields != 8) begin
            fail($sformatf("%s: unreadable line: %s", name, line));
            continue;
          end
          // Every fill above a request is accepted in an earlier cycle
          if (fill_items.size() > 0 || fill_offered) begin
            wait_fills_accepted();
          end
          item = make_request(u0[12:0], v0[12:0], u1[12:0], v1[12:0], blend, blend_en[0], 0);
          item.tag = tag;
          item.from_file = 1'b1;
          item.file_has_result = (fields == 8);
          item.file_result = result;
          push_request(item);
          requests++;
        end
        default: begin
          fail($sformatf("%s: unknown record: %s", name, line));
        end
      endcase
    end
    $fclose(file);
    wait_idle();
    $display("INFO %s: %0d fills, %0d requests", name, fills, requests);
    if (requests == 0) begin
      fail($sformatf("%s holds no requests", name));
    end
  endtask

  task automatic test_vectors();
    power_up();
    enable_port();
    phase = 1;
    run_vector_file("tests/cases/directed.txt");
    run_vector_file("tests/cases/windows.txt");
    run_vector_file("tests/cases/fractions.txt");
    run_vector_file("tests/cases/random.txt");
  endtask

  // MAIN

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("lanes=%d", lanes)) begin
      lanes = 4;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    if (lanes < 2 || lanes > 4) begin
      $display("BENCH FAIL +lanes=%0d is outside 2 to 4", lanes);
      $finish(0);
    end
    single_beats = lanes == 4 ? 2 : 4;
    blended_beats = lanes == 4 ? 4 : 8;
    // Result valid 10 cycles after the last beat is sampled, the vertical and pair lerps taking two cycles each
    single_latency = single_beats + 1 + 10;
    blended_latency = blended_beats + 1 + 10;
    config_lag_min_ns = HCLK_PERIOD_NS + 2.0 * period_ns;
    config_lag_max_ns = 4.0 * HCLK_PERIOD_NS + 8.0 * period_ns;
    counter_lag_min_ns = 2.0 * HCLK_PERIOD_NS;
    counter_lag_max_ns = 8.0 * HCLK_PERIOD_NS + 4.0 * period_ns;
    clk_high_ns = real'(int'(period_ns * 500.0 - 0.5)) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    sample_ns = period_ns - SAMPLE_AHEAD_NS;
    hclk_offset_ns = 0.111 + real'((seed * 389) % 1777) / 1000.0;
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d);
    for (int index = 0; index < test_name.len(); index++) begin
      random_state = random_state ^ (64'(test_name[index]) << (8 * (index % 7)));
    end
    repeat (8) begin
      void'(random32());
    end

    clk_edges = 0;
    hclk_edges = 0;
    last_clk_edge_ns = 0.0;
    rst_n_at_edge = 1'b1;
    checks_on = 1'b0;
    hclk_checks_on = 1'b0;
    cycle = 0;
    ready_sampled = 1'b1;
    rate_block = 0;
    stall_total = 0;
    stall_run = 0;
    samples_count = 0;
    stalls_count = 0;
    requests_accepted = 0;
    fills_accepted = 0;
    results_seen = 0;
    last_request_cycle = -1;
    last_fill_cycle = -1;
    serial_seen = 0;
    bus_latency_seen = -1;
    phase = 0;
    for (int index = 0; index < 8; index++) begin
      first_fill_delay[index] = 0;
      phase_results[index] = 0;
      phase_requests[index] = 0;
      phase_first_result[index] = 0;
      phase_last_result[index] = 0;
      phase_first_accept[index] = 0;
      phase_last_accept[index] = 0;
      bus_history[index] = '0;
    end
    for (int index = 0; index < 64; index++) begin
      edge_ns_history[index] = -NEVER_NS;
      samples_history[index] = '0;
      stalls_history[index] = '0;
      stall_run_history[index] = 0;
    end
    test_fill_delay = '{0, 0};
    test_mode_resets = 0;
    test_mode_busy_resets = 0;
    reset_outstanding = 0;
    last_reset_ns = 0.0;
    result_before_known = 1'b0;
    counter_reads_checked = 0;
    counters_across_reset = 1'b0;
    count_return_ns = 0.0;
    counter_streaming = 1'b0;
    counter_stream_first_id = 0;
    counter_stream_last_id = 0;
    counter_last_id = -1;
    counter_last_edge = 0;
    fabric_reset_edge = 0;
    fabric_start_ns = 0.0;
    fabric_release_ns = 0.0;
    fabric_round_ns = 0.0;
    counter_last_value = '{32'd0, 32'd0};
    counter_release_reset = '{-1, -1};
    counter_last_read_edge = '{0, 0};
    pulse_fall_ns = 0.0;
    pulse_clk_start = 0;
    pulse_hclk_start = 0;
    standing_falls = 0;
    traffic_falls = 0;
    busy_falls = 0;
    fall_hclk_bins = '{0, 0, 0, 0, 0, 0, 0, 0};
    fall_clk_bins = '{0, 0, 0, 0};
    counter_hunting = 1'b0;
    hclk_stretch_ns = 0.0;
    across_before_nonzero = 0;
    across_before_carried = 0;
    across_before_zero = 0;
    across_low_zero = 0;
    across_released_zero = 0;
    across_released_count = 0;
    across_first_cycle = 0;
    across_late_count = 0;
    across_late_nonzero = 0;
    across_fabric_zero = 0;
    across_fabric_due_nonzero = 0;
    max_single_latency = 0;
    max_blended_latency = 0;
    window_results = 0;
    window_ambiguous = 0;
    switch_min_ns = NEVER_NS;
    switch_max_ns = 0.0;
    request_offered = 1'b0;
    request_junk = 1'b0;
    fill_offered = 1'b0;
    first_fill_cycle = -1;
    first_open_cycle = 0;
    first_request_prompt = 0;
    first_request_late = 0;
    last_request_ns = 0.0;
    ready_mode = 0;
    ready_low_percent = 0;
    ready_max_run = 1;
    next_tag = 8'd0;
    ahb_next_id = 0;
    ahb_completed = 0;
    ahb_reset_left = 0;
    ahb_background = 1'b0;
    ahb_ghost = 1'b0;
    ahb_ghost_addr = CTRL;
    forget_buffer();

    reg_ctrl = 32'd0;
    reg_clamp0 = CLAMP_RESET;
    reg_clamp1 = CLAMP_RESET;
    log_config(0.0, 1'b0);
    config_log[0].settled_ns = 0.0;
    config_log[0].due_ns = 0.0;

    // IDLE INPUTS
    rst_n = 1'b1;
    req_valid = 1'b0;
    req_u0 = '0;
    req_v0 = '0;
    req_u1 = '0;
    req_v1 = '0;
    req_blend = '0;
    req_blend_en = 1'b0;
    req_tag = '0;
    res_ready = 1'b1;
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_data = '0;
    bus_in_data = '0;
    bus_in_ctrl = '0;
    ahb_hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    fork
      run_clk();
      run_hclk();
      run_monitor();
      run_drivers();
      run_ahb();
      watch_compute_reset();
    join_none

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "fills": test_fills();
      "windows": test_windows();
      "fractions": test_fractions();
      "resets": test_resets();
      "ahb": test_ahb();
      "counters": test_counters();
      "counters_reset": test_counters_reset();
      "vectors": test_vectors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    wait_cycles(30);
    $display("INFO %s: %0d requests, %0d results, %0d fills, %0d cycles, %0d counter reads held to the lag bounds",
             test_name, requests_accepted, results_seen, fills_accepted, clk_edges, counter_reads_checked);
    finish_run();
  end

endmodule
