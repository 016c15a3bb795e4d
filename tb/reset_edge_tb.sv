// Counter reads across a compute reset that reaches the flops on both sides of a clk edge.
`timescale 1ps/1ps

module reset_edge_tb;

  localparam time CLK_PERIOD = 943;
  localparam time CLK_FIRST_EDGE = 472;
  localparam time HCLK_PERIOD = 2000;
  localparam time HCLK_FIRST_EDGE = 733;
  localparam time SKEW = 20;                 // each rst_n fall from E1
  localparam time ACKNOWLEDGE_MARGIN = 20;   // case b: E2 ahead of e1
  localparam time DEPOSIT_MARGIN = 3;        // V2 deposit ahead of the first clk edge
  localparam time ANSWER_MARGIN = 20;        // case c: answer away from hclk edges
  localparam time COPY_MARGIN = 20;          // case c: E2 ahead of the copy at e1
  localparam time SETTLE = 943;              // snapshot to fabric copy, one clk period
  localparam int EDGE_TRIALS = 16;           // cases a and b
  localparam int TRIALS = 32;
  localparam int RESET_HCLK = 13;
  localparam int RELEASED_HCLK = 48;
  localparam int LOAD_TIMEOUT_HCLK = 200;
  localparam int SEARCH_TIMEOUT_HCLK = 2000;
  localparam int SEARCH_TIMEOUT_CLK = 4000;
  localparam time WATCHDOG = 40_000_000;
  localparam int REPORTED_ERRORS = 40;

  localparam logic [7:0] SAMPLES_ADDRESS = 8'h10;
  localparam logic [7:0] STALLS_ADDRESS = 8'h14;

  typedef enum int {QUIET, ZERO, LOADING, HOLDING, ACROSS} check_state_t;

  logic         clk;
  logic         hclk;
  logic         rst_n_early;
  logic         rst_n_late;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  hrdata_early;
  logic [31:0]  hrdata_late;

  // Shared stimulus: no requests, fills or bus traffic
  logic         req_valid;
  logic [12:0]  req_coordinate;
  logic [7:0]   req_byte;
  logic         req_blend_en;
  logic         res_ready;
  logic         fill_valid;
  logic [7:0]   fill_addr;
  logic [255:0] fill_data;
  logic [255:0] bus_in_data;
  logic [15:0]  bus_in_ctrl;
  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;

  int seed;
  int errors;
  int trial_errors;
  int differing_trials;
  int failed_trials;
  int reads_checked;
  int across_reads;

  // Trial
  bit          continue_late;
  bit          case_b;
  bit          case_c;
  bit          take_acknowledge;           // cfg_ack from the other copy
  time         planned_copy_edge;          // case c: e1
  bit          planned_copy_seen;
  time         planned_copy_change;
  check_state_t check_state;
  logic [31:0] v1_samples;
  logic [31:0] v1_stalls;
  logic [31:0] v2_samples;
  logic [31:0] v2_stalls;
  logic [31:0] held_samples;
  logic [31:0] held_stalls;
  bit          seen_samples;
  bit          seen_stalls;
  int          edge_index;
  time         edge_time [1:4];
  logic [31:0] across_value [1:3];
  bit          across_stalls [1:3];
  int          address_offset;
  time         last_clk_edge;
  string       trial_name;

  // Counter deposit
  logic [31:0] deposit_samples;
  logic [31:0] deposit_stalls;
  logic        deposit_samples_full;
  logic        deposit_stalls_full;

  // Torn state
  logic [31:0] mix_snapshot_samples;
  logic [31:0] mix_snapshot_stalls;
  logic [15:0] mix_samples_low;
  logic [15:0] mix_samples_high;
  logic        mix_samples_low_full;
  logic [15:0] mix_stalls_low;
  logic [15:0] mix_stalls_high;
  logic        mix_stalls_low_full;
  logic        taken_acknowledge;
  string       differing_registers;
  int          acknowledge_differing_trials;
  int          acknowledge_taken_trials;

  // Snapshot stability, index 0 early and 1 late
  bit          snapshot_changed [2];
  time         snapshot_change [2];
  time         copy_edge [2];
  bit          copy_reported [2];
  int          copies_checked;
  int          stability_errors;
  bit          closest_known;
  time         closest_change;

  // Data phase
  bit          data_read;
  bit          data_stalls;
  int          data_index;
  bit          data_released;
  time         data_start;

  wire         rst_n_continuing = continue_late ? rst_n_late : rst_n_early;
  wire [31:0]  hrdata_continuing = continue_late ? hrdata_late : hrdata_early;

  // DESIGNS
  // The two copies differ only in when rst_n falls

  jalousie_tfu early (
    .clk           (clk),
    .rst_n         (rst_n_early),
    .hclk          (hclk),
    .req_valid     (req_valid),
    .req_ready     (),
    .req_u0        (req_coordinate),
    .req_v0        (req_coordinate),
    .req_u1        (req_coordinate),
    .req_v1        (req_coordinate),
    .req_blend     (req_byte),
    .req_blend_en  (req_blend_en),
    .req_tag       (req_byte),
    .res_valid     (),
    .res_ready     (res_ready),
    .res_data      (),
    .res_tag       (),
    .fill_valid    (fill_valid),
    .fill_ready    (),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .bus_in_data   (bus_in_data),
    .bus_in_ctrl   (bus_in_ctrl),
    .bus_out_data  (),
    .bus_out_ctrl  (),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (hrdata_early),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  jalousie_tfu late (
    .clk           (clk),
    .rst_n         (rst_n_late),
    .hclk          (hclk),
    .req_valid     (req_valid),
    .req_ready     (),
    .req_u0        (req_coordinate),
    .req_v0        (req_coordinate),
    .req_u1        (req_coordinate),
    .req_v1        (req_coordinate),
    .req_blend     (req_byte),
    .req_blend_en  (req_blend_en),
    .req_tag       (req_byte),
    .res_valid     (),
    .res_ready     (res_ready),
    .res_data      (),
    .res_tag       (),
    .fill_valid    (fill_valid),
    .fill_ready    (),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .bus_in_data   (bus_in_data),
    .bus_in_ctrl   (bus_in_ctrl),
    .bus_out_data  (),
    .bus_out_ctrl  (),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (hrdata_late),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  // CLOCKS
  // Integer picoseconds, so that every edge time below is exact

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_FIRST_EDGE);
      clk = 1'b1;
      #(CLK_PERIOD - CLK_FIRST_EDGE);
      clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_FIRST_EDGE);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  end

  always @(posedge clk) begin
    last_clk_edge = $time;
  end

  function automatic time next_clk_edge(input time after);
    if (after < CLK_FIRST_EDGE) begin
      return CLK_FIRST_EDGE;
    end
    return CLK_FIRST_EDGE + CLK_PERIOD * ((after - CLK_FIRST_EDGE) / CLK_PERIOD + 1);
  endfunction

  function automatic time next_hclk_edge(input time after);
    if (after < HCLK_FIRST_EDGE) begin
      return HCLK_FIRST_EDGE;
    end
    return HCLK_FIRST_EDGE + HCLK_PERIOD * ((after - HCLK_FIRST_EDGE) / HCLK_PERIOD + 1);
  endfunction

  function automatic bit near_clk_edge(input time moment);
    time edge_after;
    time edge_before;
    edge_after = next_clk_edge(moment);
    edge_before = edge_after - CLK_PERIOD;
    return (edge_after - moment < 30) || (moment - edge_before < 30);
  endfunction

  task automatic wait_until(input time moment);
    if (moment <= $time) begin
      setup_error($sformatf("planned an event at %0t, already past", moment));
    end else begin
      #(moment - $time);
    end
  endtask

  // AHB READS
  // Back to back, zero wait states. The register read at each edge follows the
  // edge count plus an offset, so that a trial can pick the one read at e3.

  always @(posedge hclk) begin
    time next_edge;
    #100;
    next_edge = $time - 100 + HCLK_PERIOD;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = ((((next_edge - HCLK_FIRST_EDGE) / HCLK_PERIOD) + address_offset) % 2 == 1) ? STALLS_ADDRESS : SAMPLES_ADDRESS;
  end

  // DATA PHASE START

  always @(posedge hclk) begin
    if (check_state == ACROSS && rst_n_continuing === 1'b0) begin
      edge_index++;
      if (edge_index <= 4) begin
        edge_time[edge_index] = $time;
      end
    end
    data_read = ahb_hresetn && ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    data_stalls = ahb_haddr == STALLS_ADDRESS;
    data_index = edge_index;
    data_released = edge_index > 0 && rst_n_continuing === 1'b1;
    data_start = $time;
  end

  // READ CHECK
  // Sampled in the middle of the data phase of the continuing copy

  function automatic string hex(input logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction

  function automatic string classify(input logic [31:0] value, input logic [31:0] v1, input logic [31:0] v2);
    if ($isunknown(value)) begin
      return "unknown";
    end else if (value == v1) begin
      return "V1";
    end else if (value == v2) begin
      return "V2";
    end else if (value == 0) begin
      return "0";
    end
    return {"mixture ", hex(value)};
  endfunction

  task automatic read_error(input string register_name, input logic [31:0] value, input string expected);
    string moment;
    errors++;
    trial_errors++;
    moment = $sformatf("e%0d", data_index);
    if (data_released) begin
      moment = {moment, " after the release"};
    end
    if (errors <= REPORTED_ERRORS) begin
      $display("RESET EDGE ERROR %0t: %s %s read %s, data phase from %0t at %s, expected %s",
               $time, trial_name, register_name, hex(value), data_start, moment, expected);
    end
  endtask

  always @(negedge hclk) begin
    logic [31:0] value;
    logic [31:0] v1;
    logic [31:0] v2;
    logic [31:0] held;
    string register_name;
    value = hrdata_continuing;
    v1 = data_stalls ? v1_stalls : v1_samples;
    v2 = data_stalls ? v2_stalls : v2_samples;
    held = data_stalls ? held_stalls : held_samples;
    register_name = data_stalls ? "STALLS" : "SAMPLES";
    if (data_read && check_state != QUIET) begin
      reads_checked++;
      case (check_state)
        ZERO: begin
          if (value !== 32'd0) begin
            read_error(register_name, value, "0");
          end
        end
        LOADING: begin
          if (value !== 32'd0 && value !== v1) begin
            read_error(register_name, value, {"0 or ", hex(v1)});
          end
          if (value === v1) begin
            if (data_stalls) begin
              seen_stalls = 1'b1;
            end else begin
              seen_samples = 1'b1;
            end
          end
        end
        HOLDING: begin
          if (value !== v1) begin
            read_error(register_name, value, hex(v1));
          end
        end
        ACROSS: begin
          if (data_released || data_index >= 4) begin
            if (value !== 32'd0) begin
              read_error(register_name, value, "0");
            end
          end else if (data_index == 0) begin
            if (value !== v1) begin
              read_error(register_name, value, hex(v1));
            end
          end else begin
            across_reads++;
            across_value[data_index] = value;
            across_stalls[data_index] = data_stalls;
            if (value !== held && value !== v1 && value !== v2 && value !== 32'd0) begin
              read_error(register_name, value,
                         $sformatf("%s held at the fall, V1 %s, V2 %s or 0, never a mixture", hex(held), hex(v1), hex(v2)));
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // SNAPSHOT STABILITY
  // The snapshot to fabric copy paths are bounded to one clk period, so at each
  // hclk edge at which a fabric copy loads from the snapshot, the snapshot must
  // have held for that long. A zero-delay read would return the new word and
  // hide a copy that silicon takes with bits in flight. A change in the copy
  // edge's own time step is an error too, whichever of the two Icarus runs first.

  function automatic bit copying(input logic round, input logic counts_stale, input logic compute_reset);
    return (round & !counts_stale & !compute_reset) !== 1'b0;
  endfunction

  task automatic stability_error(input string copy_name, input time change_time);
    errors++;
    trial_errors++;
    stability_errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("RESET EDGE ERROR %0t: %s %s copied the snapshot %0d ps after it changed at %0t, settle bound %0d ps",
               $time, trial_name, copy_name, $time - change_time, change_time, SETTLE);
    end
  endtask

  task automatic check_copy(input int index, input string copy_name);
    copies_checked++;
    copy_edge[index] = $time;
    copy_reported[index] = 1'b0;
    if (snapshot_changed[index]) begin
      if (!closest_known || $time - snapshot_change[index] < closest_change) begin
        closest_known = 1'b1;
        closest_change = $time - snapshot_change[index];
      end
      if ($time - snapshot_change[index] < SETTLE) begin
        stability_error(copy_name, snapshot_change[index]);
        copy_reported[index] = 1'b1;
      end
    end
    if (index == int'(continue_late) && $time == planned_copy_edge) begin
      planned_copy_seen = 1'b1;
      planned_copy_change = snapshot_changed[index] ? snapshot_change[index] : 0;
    end
  endtask

  task automatic note_snapshot_change(input int index, input string copy_name);
    snapshot_changed[index] = 1'b1;
    snapshot_change[index] = $time;
    if (copy_edge[index] == $time && !copy_reported[index]) begin
      stability_error(copy_name, $time);
      copy_reported[index] = 1'b1;
    end
  endtask

  always @(posedge hclk) begin
    if (copying(early.u_handshake_fabric.round, early.u_handshake_fabric.counts_stale,
                early.u_handshake_fabric.compute_reset)) begin
      check_copy(0, "early");
    end
    if (copying(late.u_handshake_fabric.round, late.u_handshake_fabric.counts_stale,
                late.u_handshake_fabric.compute_reset)) begin
      check_copy(1, "late");
    end
  end

  always @(early.u_handshake_compute.snapshot_samples or early.u_handshake_compute.snapshot_stalls) begin
    note_snapshot_change(0, "early");
  end

  always @(late.u_handshake_compute.snapshot_samples or late.u_handshake_compute.snapshot_stalls) begin
    note_snapshot_change(1, "late");
  end

  // VALUES
  // V1 and V2 share set bits, so that no mixture of them is 0, and V1 has a bit
  // that V2 lacks, so that no mixture of V2 and 0 is V1. Every half differs in
  // several bits, so that each torn half takes bits from both copies.

  function automatic int ones(input logic [31:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      count += value[bit_index];
    end
    return count;
  endfunction

  function automatic bit values_usable(input logic [31:0] v1, input logic [31:0] v2);
    logic [31:0] difference;
    difference = v1 ^ v2;
    return ones(difference[15:0]) >= 6 && ones(difference[31:16]) >= 6
           && ones(v2[15:0]) >= 4 && ones(v2[31:16]) >= 4
           && (v1 & v2) != 0 && (v1 & ~v2) != 0
           && v1[15:0] != 16'hFFFF && v2[15:0] != 16'hFFFF;
  endfunction

  task automatic choose_values(output logic [31:0] v1, output logic [31:0] v2);
    do begin
      v1 = $random(seed);
      v2 = $random(seed);
    end while (!values_usable(v1, v2));
  endtask

  // MASK
  // A set bit takes the late copy. Where the copies differ in two or more
  // bits, both copies give at least one.

  function automatic logic [31:0] choose_mask(input logic [31:0] difference);
    logic [31:0] mask;
    int positions [32];
    int count;
    int first;
    int second;
    mask = $random(seed);
    count = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (difference[bit_index]) begin
        positions[count] = bit_index;
        count++;
      end
    end
    if (count >= 2 && ((mask & difference) == 0 || (~mask & difference) == 0)) begin
      first = $unsigned($random(seed)) % count;
      second = (first + 1 + $unsigned($random(seed)) % (count - 1)) % count;
      mask[positions[first]] = 1'b1;
      mask[positions[second]] = 1'b0;
    end
    return mask;
  endfunction

  // COUNTER DEPOSIT
  // Same values in both copies, held by the counters until the next count or clear

  task automatic deposit(input logic [31:0] samples_value, input logic [31:0] stalls_value);
    deposit_samples = samples_value;
    deposit_stalls = stalls_value;
    deposit_samples_full = samples_value[15:0] == 16'hFFFF;
    deposit_stalls_full = stalls_value[15:0] == 16'hFFFF;
    force early.u_result_port.samples_low = deposit_samples[15:0];
    force early.u_result_port.samples_high = deposit_samples[31:16];
    force early.u_result_port.samples_low_full = deposit_samples_full;
    force early.u_result_port.stalls_low = deposit_stalls[15:0];
    force early.u_result_port.stalls_high = deposit_stalls[31:16];
    force early.u_result_port.stalls_low_full = deposit_stalls_full;
    force late.u_result_port.samples_low = deposit_samples[15:0];
    force late.u_result_port.samples_high = deposit_samples[31:16];
    force late.u_result_port.samples_low_full = deposit_samples_full;
    force late.u_result_port.stalls_low = deposit_stalls[15:0];
    force late.u_result_port.stalls_high = deposit_stalls[31:16];
    force late.u_result_port.stalls_low_full = deposit_stalls_full;
    #1;
    release early.u_result_port.samples_low;
    release early.u_result_port.samples_high;
    release early.u_result_port.samples_low_full;
    release early.u_result_port.stalls_low;
    release early.u_result_port.stalls_high;
    release early.u_result_port.stalls_low_full;
    release late.u_result_port.samples_low;
    release late.u_result_port.samples_high;
    release late.u_result_port.samples_low_full;
    release late.u_result_port.stalls_low;
    release late.u_result_port.stalls_high;
    release late.u_result_port.stalls_low_full;
    if (early.samples !== samples_value || late.samples !== samples_value
        || early.stalls !== stalls_value || late.stalls !== stalls_value) begin
      errors++;
      trial_errors++;
      $display("RESET EDGE ERROR %0t: %s counter deposit did not hold", $time, trial_name);
    end
  endtask

  // TORN STATE
  // Each bit of the snapshot and of the counters from one copy or the other,
  // written into the continuing copy. A released variable keeps the value.
  // cfg_ack is one flop, so in some trials it is taken whole from the other copy.

  `define TEAR(register, mixed, label) \
    begin \
      logic [31:0] early_value; \
      logic [31:0] late_value; \
      logic [31:0] mask; \
      early_value = 32'(early.register); \
      late_value = 32'(late.register); \
      if ($isunknown(early_value) || $isunknown(late_value)) begin \
        errors++; \
        trial_errors++; \
        $display("RESET EDGE ERROR %0t: %s %s is unknown at E1", $time, trial_name, `"register`"); \
      end \
      mask = choose_mask(early_value ^ late_value); \
      mixed = $bits(mixed)'((early_value & ~mask) | (late_value & mask)); \
      if (early_value != late_value) begin \
        differing_registers = {differing_registers, " ", label}; \
      end \
    end

  task automatic tear();
    differing_registers = "";
    `TEAR(u_handshake_compute.snapshot_samples, mix_snapshot_samples, "snapshot_samples")
    `TEAR(u_handshake_compute.snapshot_stalls, mix_snapshot_stalls, "snapshot_stalls")
    `TEAR(u_result_port.samples_low, mix_samples_low, "samples_low")
    `TEAR(u_result_port.samples_high, mix_samples_high, "samples_high")
    `TEAR(u_result_port.samples_low_full, mix_samples_low_full, "samples_low_full")
    `TEAR(u_result_port.stalls_low, mix_stalls_low, "stalls_low")
    `TEAR(u_result_port.stalls_high, mix_stalls_high, "stalls_high")
    `TEAR(u_result_port.stalls_low_full, mix_stalls_low_full, "stalls_low_full")

    // ACKNOWLEDGE
    if ($isunknown(early.cfg_ack) || $isunknown(late.cfg_ack)) begin
      setup_error("cfg_ack is unknown at E1");
    end
    if (take_acknowledge) begin
      taken_acknowledge = continue_late ? early.cfg_ack : late.cfg_ack;
    end else begin
      taken_acknowledge = continue_late ? late.cfg_ack : early.cfg_ack;
    end
    if (early.cfg_ack !== late.cfg_ack) begin
      acknowledge_differing_trials++;
      if (take_acknowledge) begin
        acknowledge_taken_trials++;
        differing_registers = {differing_registers, " cfg_ack(taken)"};
      end else begin
        differing_registers = {differing_registers, " cfg_ack(kept)"};
      end
    end

    if (continue_late) begin
      force late.u_handshake_compute.snapshot_samples = mix_snapshot_samples;
      force late.u_handshake_compute.snapshot_stalls = mix_snapshot_stalls;
      force late.u_result_port.samples_low = mix_samples_low;
      force late.u_result_port.samples_high = mix_samples_high;
      force late.u_result_port.samples_low_full = mix_samples_low_full;
      force late.u_result_port.stalls_low = mix_stalls_low;
      force late.u_result_port.stalls_high = mix_stalls_high;
      force late.u_result_port.stalls_low_full = mix_stalls_low_full;
      if (take_acknowledge) begin
        force late.u_handshake_compute.cfg_ack = taken_acknowledge;
      end
      #1;
      release late.u_handshake_compute.snapshot_samples;
      release late.u_handshake_compute.snapshot_stalls;
      release late.u_result_port.samples_low;
      release late.u_result_port.samples_high;
      release late.u_result_port.samples_low_full;
      release late.u_result_port.stalls_low;
      release late.u_result_port.stalls_high;
      release late.u_result_port.stalls_low_full;
      if (take_acknowledge) begin
        release late.u_handshake_compute.cfg_ack;
      end
    end else begin
      force early.u_handshake_compute.snapshot_samples = mix_snapshot_samples;
      force early.u_handshake_compute.snapshot_stalls = mix_snapshot_stalls;
      force early.u_result_port.samples_low = mix_samples_low;
      force early.u_result_port.samples_high = mix_samples_high;
      force early.u_result_port.samples_low_full = mix_samples_low_full;
      force early.u_result_port.stalls_low = mix_stalls_low;
      force early.u_result_port.stalls_high = mix_stalls_high;
      force early.u_result_port.stalls_low_full = mix_stalls_low_full;
      if (take_acknowledge) begin
        force early.u_handshake_compute.cfg_ack = taken_acknowledge;
      end
      #1;
      release early.u_handshake_compute.snapshot_samples;
      release early.u_handshake_compute.snapshot_stalls;
      release early.u_result_port.samples_low;
      release early.u_result_port.samples_high;
      release early.u_result_port.samples_low_full;
      release early.u_result_port.stalls_low;
      release early.u_result_port.stalls_high;
      release early.u_result_port.stalls_low_full;
      if (take_acknowledge) begin
        release early.u_handshake_compute.cfg_ack;
      end
    end
  endtask

  task automatic check_torn_state();
    logic [31:0] snapshot_samples;
    logic [31:0] snapshot_stalls;
    logic [31:0] samples;
    logic [31:0] stalls;
    logic        acknowledge;
    logic        acknowledge_seen;
    snapshot_samples = continue_late ? late.snapshot_samples : early.snapshot_samples;
    snapshot_stalls = continue_late ? late.snapshot_stalls : early.snapshot_stalls;
    samples = continue_late ? late.samples : early.samples;
    stalls = continue_late ? late.stalls : early.stalls;
    acknowledge = continue_late ? late.cfg_ack : early.cfg_ack;
    acknowledge_seen = continue_late ? late.u_handshake_fabric.cfg_ack : early.u_handshake_fabric.cfg_ack;
    if (acknowledge !== taken_acknowledge || acknowledge_seen !== taken_acknowledge) begin
      setup_error($sformatf("cfg_ack is %b, %b at the fabric, in the continuing copy after the tear, expected %b",
                            acknowledge, acknowledge_seen, taken_acknowledge));
    end
    if (snapshot_samples !== mix_snapshot_samples || snapshot_stalls !== mix_snapshot_stalls
        || samples !== {mix_samples_high, mix_samples_low} || stalls !== {mix_stalls_high, mix_stalls_low}) begin
      errors++;
      trial_errors++;
      $display("RESET EDGE ERROR %0t: %s torn state did not hold in the continuing copy", $time, trial_name);
    end
  endtask

  // COPIES IN STEP
  // Before each trial both copies must hold the same handshake and counter state

  `define SAME(signal) \
    if (early.signal !== late.signal) begin \
      errors++; \
      trial_errors++; \
      $display("RESET EDGE ERROR %0t: %s copies differ in %s before the fall", $time, trial_name, `"signal`"); \
    end

  task automatic check_copies_in_step();
    `SAME(cfg_req)
    `SAME(cfg_ack)
    `SAME(compute_released)
    `SAME(reset)
    `SAME(samples)
    `SAME(stalls)
    `SAME(snapshot_samples)
    `SAME(snapshot_stalls)
    `SAME(register_samples)
    `SAME(register_stalls)
    `SAME(u_handshake_compute.request_sync)
    `SAME(u_handshake_compute.u_request_sync.first_stage)
    `SAME(u_handshake_fabric.acknowledge_sync)
    `SAME(u_handshake_fabric.u_acknowledge_sync.first_stage)
    `SAME(u_handshake_fabric.release_sync)
    `SAME(u_handshake_fabric.counts_stale)
  endtask

  task automatic setup_error(input string message);
    errors++;
    trial_errors++;
    $display("RESET EDGE ERROR %0t: %s %s", $time, trial_name, message);
  endtask

  task automatic check_release_sync(input logic first_stage, input logic release_sync, input string moment);
    logic seen_first_stage;
    logic seen_release_sync;
    seen_first_stage = continue_late ? late.u_handshake_fabric.u_release_sync.first_stage
                                     : early.u_handshake_fabric.u_release_sync.first_stage;
    seen_release_sync = continue_late ? late.u_handshake_fabric.release_sync : early.u_handshake_fabric.release_sync;
    if (seen_first_stage !== first_stage || seen_release_sync !== release_sync) begin
      setup_error($sformatf("u_release_sync stages are %b %b %s, expected %b %b", seen_first_stage, seen_release_sync,
                            moment, first_stage, release_sync));
    end
  endtask

  // TRIAL

  task automatic run_trial(input int trial);
    time round_edge;
    time first_clk_edge;
    time e1_clk_edge;
    time fall_early;
    time fall_late;
    time fall_continuing;
    time e1;
    time rise;
    bit found;
    int waited;
    bit previous_request;
    bit previous_acknowledge;
    bit e3_stalls;
    time answer_edge;
    time answer_hclk_edge;
    int pattern;
    string case_name;
    string acknowledge_name;
    string copy_note;
    string torn_list;
    string read_list;
    string read_class;

    // Cases a and b first, then case c. In each the pattern below repeats twice.
    case_c = trial >= EDGE_TRIALS;
    pattern = case_c ? trial - EDGE_TRIALS : trial;
    case_b = !case_c && trial % 2;
    if (case_c) begin
      take_acknowledge = pattern % 2;
      continue_late = (pattern / 2) % 2;
      e3_stalls = (pattern / 4) % 2;
    end else begin
      continue_late = (trial / 2) % 2;
      e3_stalls = (trial / 4) % 2;
      take_acknowledge = (trial / 8) % 2;
    end
    case_name = case_c ? "c" : case_b ? "b" : "a";
    acknowledge_name = "";
    if (take_acknowledge) begin
      acknowledge_name = continue_late ? ", cfg_ack from early" : ", cfg_ack from late";
    end
    trial_name = $sformatf("trial %0d (case %s, continuing %s%s)", trial, case_name, continue_late ? "late" : "early",
                           acknowledge_name);
    trial_errors = 0;
    planned_copy_edge = 0;
    planned_copy_seen = 1'b0;
    planned_copy_change = 0;
    edge_index = 0;
    for (int index = 1; index <= 4; index++) begin
      edge_time[index] = 0;
    end
    for (int index = 1; index <= 3; index++) begin
      across_value[index] = 'x;
      across_stalls[index] = 1'b0;
    end
    choose_values(v1_samples, v2_samples);
    choose_values(v1_stalls, v2_stalls);
    held_samples = 'x;
    held_stalls = 'x;

    // LOAD V1
    @(negedge hclk);
    seen_samples = 1'b0;
    seen_stalls = 1'b0;
    check_state = LOADING;
    deposit(v1_samples, v1_stalls);
    waited = 0;
    while (!(seen_samples && seen_stalls) && waited < LOAD_TIMEOUT_HCLK) begin
      @(posedge hclk);
      waited++;
    end
    if (!(seen_samples && seen_stalls)) begin
      setup_error("V1 never read back");
      return;
    end
    @(posedge hclk);
    check_state = HOLDING;

    // FIND A ROUND
    // The fabric opens a round with request level 0 at round_edge. Its first
    // clk edge E1 follows from the case, and both falls must lie between the
    // same two hclk edges. In case b the acknowledge that E2 gives must reach
    // the acknowledge synchronizer at e1 too.
    found = 1'b0;
    waited = 0;
    while (!case_c && !found && waited < SEARCH_TIMEOUT_HCLK) begin
      @(posedge hclk);
      waited++;
      previous_request = early.cfg_req;
      #1;
      if (previous_request === 1'b1 && early.cfg_req === 1'b0) begin
        round_edge = $time - 1;
        first_clk_edge = next_clk_edge(round_edge);
        e1_clk_edge = first_clk_edge + (case_b ? 1 : 2) * CLK_PERIOD;
        fall_early = e1_clk_edge - SKEW;
        fall_late = e1_clk_edge + SKEW;
        e1 = next_hclk_edge(fall_late);
        found = first_clk_edge - round_edge >= DEPOSIT_MARGIN
                && next_hclk_edge(fall_early) == e1
                && (!case_b || e1 > e1_clk_edge + CLK_PERIOD + ACKNOWLEDGE_MARGIN);
      end
    end

    // FIND AN ANSWER
    // Case c: the compute side answers the open round with level 1 at
    // answer_edge. The fabric copies the snapshot at its third hclk edge after
    // that, which must be e1, and E2 is the last clk edge before the copy.
    waited = 0;
    while (case_c && !found && waited < SEARCH_TIMEOUT_CLK) begin
      @(posedge clk);
      waited++;
      previous_acknowledge = early.cfg_ack;
      #1;
      if (previous_acknowledge === 1'b0 && early.cfg_ack === 1'b1) begin
        answer_edge = $time - 1;
        answer_hclk_edge = next_hclk_edge(answer_edge);
        planned_copy_edge = answer_hclk_edge + 2 * HCLK_PERIOD;
        e1_clk_edge = next_clk_edge(planned_copy_edge - CLK_PERIOD) - CLK_PERIOD;
        fall_early = e1_clk_edge - SKEW;
        fall_late = e1_clk_edge + SKEW;
        e1 = next_hclk_edge(fall_late);
        found = answer_hclk_edge - answer_edge >= ANSWER_MARGIN
                && answer_edge + HCLK_PERIOD - answer_hclk_edge >= ANSWER_MARGIN
                && planned_copy_edge - (e1_clk_edge + CLK_PERIOD) >= COPY_MARGIN
                && e1 == planned_copy_edge
                && next_hclk_edge(fall_early) == e1;
      end
    end

    if (!found) begin
      setup_error("found no round to reset across");
      return;
    end
    fall_continuing = continue_late ? fall_late : fall_early;

    // The register read at e3 alternates between trials
    address_offset = 0;
    if (((((e1 + 2 * HCLK_PERIOD) - HCLK_FIRST_EDGE) / HCLK_PERIOD) % 2 == 1) != e3_stalls) begin
      address_offset = 1;
    end

    // DEPOSIT V2
    check_copies_in_step();
    if (early.snapshot_samples !== v1_samples || early.snapshot_stalls !== v1_stalls
        || early.register_samples !== v1_samples || early.register_stalls !== v1_stalls) begin
      setup_error("snapshot or fabric copy is not V1 before the V2 deposit");
    end
    deposit(v2_samples, v2_stalls);
    check_state = ACROSS;

    // EARLY FALL
    if (!continue_late) begin
      wait_until(fall_early - 1);
      force early.u_handshake_fabric.u_release_sync.first_stage = 1'b1;
    end
    wait_until(fall_early);
    if (case_c) begin
      if (!(early.u_handshake_compute.request_sync === 1'b1 && early.cfg_ack === 1'b1 && early.cfg_req === 1'b1
            && early.u_handshake_fabric.acknowledge_sync === 1'b1 && early.u_handshake_fabric.counts_stale === 1'b0)) begin
        setup_error("case c needs request_sync, cfg_ack, cfg_req and acknowledge_sync at 1 and counts_stale 0 before E1");
      end
    end else if (case_b) begin
      if (!(early.u_handshake_compute.request_sync === 1'b1 && early.u_handshake_compute.u_request_sync.first_stage === 1'b0
            && early.cfg_ack === 1'b1 && early.cfg_req === 1'b0)) begin
        setup_error("case b needs request_sync 1 changing to 0 at E1 and cfg_ack 1");
      end
    end else begin
      if (!(early.u_handshake_compute.request_sync === 1'b0 && early.cfg_ack === 1'b1 && early.cfg_req === 1'b0)) begin
        setup_error("case a needs request_sync 0 and cfg_ack 1 before E1");
      end
    end
    if (next_clk_edge($time) != e1_clk_edge) begin
      setup_error("E1 is not the next clk edge");
    end
    rst_n_early = 1'b0;
    if (!continue_late) begin
      held_samples = early.register_samples;
      held_stalls = early.register_stalls;
    end

    // TEAR AT E1
    wait_until(e1_clk_edge + 1);
    if (last_clk_edge != e1_clk_edge) begin
      setup_error($sformatf("no clk edge at the planned E1 %0t", e1_clk_edge));
    end
    if (!case_b && !case_c && (early.cfg_ack !== 1'b0 || late.cfg_ack !== 1'b0)) begin
      setup_error("cfg_ack is not 0 after E1 in case a");
    end
    tear();
    if (differing_registers != "") begin
      differing_trials++;
    end
    #1;
    check_torn_state();

    // LATE FALL
    if (continue_late) begin
      wait_until(fall_late - 1);
      force late.u_handshake_fabric.u_release_sync.first_stage = 1'b1;
    end
    wait_until(fall_late);
    rst_n_late = 1'b0;
    #1;
    if (early.reset !== 1'b1 || late.reset !== 1'b1 || early.compute_released !== 1'b0 || late.compute_released !== 1'b0) begin
      setup_error("a copy is not in compute reset after its fall");
    end
    if (continue_late) begin
      held_samples = late.register_samples;
      held_stalls = late.register_stalls;
    end
    if ($time >= e1) begin
      setup_error("an hclk edge lies between the falls");
    end

    // LATE RELEASE SYNCHRONIZER
    // The continuing copy's u_release_sync takes the fall at e2 instead of e1.
    // Its first stage is held, not compute_released, because Icarus merges that
    // net with the reset synchronizer's output and would hold the compute reset off.
    wait_until(e1 + 1);
    if (continue_late) begin
      release late.u_handshake_fabric.u_release_sync.first_stage;
    end else begin
      release early.u_handshake_fabric.u_release_sync.first_stage;
    end
    #1;
    check_release_sync(1'b1, 1'b1, "after e1");
    wait_until(e1 + HCLK_PERIOD + 1);
    check_release_sync(1'b0, 1'b1, "after e2");
    wait_until(e1 + 2 * HCLK_PERIOD + 1);
    check_release_sync(1'b0, 1'b0, "after e3");

    // HOLD AND RELEASE
    rise = fall_late + RESET_HCLK * HCLK_PERIOD + HCLK_PERIOD / 2;
    while (near_clk_edge(rise) || (rise - HCLK_FIRST_EDGE) % HCLK_PERIOD < 30
           || HCLK_PERIOD - (rise - HCLK_FIRST_EDGE) % HCLK_PERIOD < 30) begin
      rise += 50;
    end
    wait_until(rise);
    rst_n_early = 1'b1;
    rst_n_late = 1'b1;

    // EDGES e1 TO e4
    // Counted by the read monitor from the continuing copy's own fall
    for (int index = 1; index <= 4; index++) begin
      if (edge_time[index] != next_hclk_edge(fall_continuing) + (index - 1) * HCLK_PERIOD) begin
        setup_error($sformatf("e%0d seen at %0t, planned at %0t", index, edge_time[index],
                              next_hclk_edge(fall_continuing) + (index - 1) * HCLK_PERIOD));
      end
    end
    if (held_samples !== v1_samples || held_stalls !== v1_stalls) begin
      setup_error("the registers did not hold V1 at the fall");
    end
    copy_note = "";
    if (case_c) begin
      if (!planned_copy_seen) begin
        setup_error($sformatf("the continuing copy did not copy the snapshot at e1 %0t", planned_copy_edge));
      end
      copy_note = $sformatf(", copy at e1 %0d ps after E2, snapshot last changed at %0t",
                            planned_copy_edge - (e1_clk_edge + CLK_PERIOD), planned_copy_change);
    end

    // AFTER THE RELEASE
    repeat (RELEASED_HCLK) begin
      @(posedge hclk);
    end
    @(negedge hclk);
    #1;
    check_state = ZERO;

    if (trial_errors != 0) begin
      failed_trials++;
    end
    torn_list = differing_registers;
    if (torn_list.len() == 0) begin
      torn_list = " none";
    end
    read_list = "";
    for (int index = 1; index <= 3; index++) begin
      if (across_stalls[index]) begin
        read_class = classify(across_value[index], v1_stalls, v2_stalls);
        read_list = {read_list, $sformatf(" e%0d STALLS %s", index, read_class)};
      end else begin
        read_class = classify(across_value[index], v1_samples, v2_samples);
        read_list = {read_list, $sformatf(" e%0d SAMPLES %s", index, read_class)};
      end
    end
    $display("%s %s: E1 %0t, e1 %0t, copies differ in [%s ], reads%s%s",
             trial_errors == 0 ? "PASS" : "FAIL", trial_name, e1_clk_edge, e1, torn_list, read_list, copy_note);
  endtask

  // WATCHDOG

  initial begin
    #(WATCHDOG);
    $display("RESET EDGE ERROR %0t: watchdog", $time);
    $display("RESET EDGE FAIL");
    $finish(0);
  end

  // SEQUENCE

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    errors = 0;
    differing_trials = 0;
    failed_trials = 0;
    reads_checked = 0;
    across_reads = 0;
    continue_late = 1'b0;
    case_b = 1'b0;
    case_c = 1'b0;
    take_acknowledge = 1'b0;
    planned_copy_edge = 0;
    acknowledge_differing_trials = 0;
    acknowledge_taken_trials = 0;
    copies_checked = 0;
    stability_errors = 0;
    closest_known = 1'b0;
    closest_change = 0;
    for (int index = 0; index < 2; index++) begin
      snapshot_changed[index] = 1'b0;
      snapshot_change[index] = 0;
      copy_edge[index] = 0;
      copy_reported[index] = 1'b1;
    end
    check_state = QUIET;
    address_offset = 0;
    edge_index = 0;
    trial_name = "power-up";
    v1_samples = '0;
    v1_stalls = '0;
    v2_samples = '0;
    v2_stalls = '0;
    held_samples = '0;
    held_stalls = '0;
    data_read = 1'b0;

    rst_n_early = 1'b0;
    rst_n_late = 1'b0;
    ahb_hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = SAMPLES_ADDRESS;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    req_valid = 1'b0;
    req_coordinate = '0;
    req_byte = '0;
    req_blend_en = 1'b0;
    res_ready = 1'b1;
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_data = '0;
    bus_in_data = '0;
    bus_in_ctrl = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("seed %0d", seed);

    // POWER-UP
    repeat (12) begin
      @(posedge hclk);
    end
    #300;
    ahb_hresetn = 1'b1;
    #200;
    rst_n_early = 1'b1;
    rst_n_late = 1'b1;
    repeat (RELEASED_HCLK) begin
      @(posedge hclk);
    end
    @(negedge hclk);
    #1;
    check_state = ZERO;

    for (int trial = 0; trial < TRIALS; trial++) begin
      run_trial(trial);
    end

    $display("early and late copies differed at E1 in %0d of %0d trials", differing_trials, TRIALS);
    $display("%0d of %0d trials failed", failed_trials, TRIALS);
    $display("%0d reads checked, %0d with a data phase from e1 to e3", reads_checked, across_reads);
    if (across_reads < 3 * TRIALS) begin
      errors++;
      $display("RESET EDGE ERROR: fewer reads from e1 to e3 than trials need");
    end
    $display("cfg_ack differed at E1 in %0d trials and was taken from the other copy in %0d",
             acknowledge_differing_trials, acknowledge_taken_trials);
    $display("%0d snapshot copies checked for stability, %0d too early, closest %0d ps after a change",
             copies_checked, stability_errors, closest_change);
    if (copies_checked < 2 * TRIALS || !closest_known) begin
      errors++;
      $display("RESET EDGE ERROR: fewer snapshot copies checked for stability than trials need");
    end
    if (errors == 0) begin
      $display("RESET EDGE PASS");
    end else begin
      $display("%0d errors", errors);
      $display("RESET EDGE FAIL");
    end
    $finish(0);
  end

endmodule
