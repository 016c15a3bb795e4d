// Result port: registered ready, result register and the sample and stall counters.
module tfu_result_port #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   registered_reset,  // counters only
  input  logic                   scan_en,
  input  logic                   res_ready,
  output logic                   ready_q,
  input  logic                   level_valid,
  input  logic                   level_pass,
  input  logic                   level_last_pass,
  input  logic [7:0]             level_tag,
  input  logic [LANES-1:0][9:0]  level_sums,        // [lane], the three add up to the output, F8
  input  logic [LANES-1:0][9:0]  level_carries,
  input  logic [LANES-1:0]       level_low_carries,
  output logic                   res_valid,
  output logic [47:0]            res_data,
  output logic [7:0]             res_tag,
  output logic [31:0]            samples,
  output logic [31:0]            stalls
);

  localparam int PASSES = (LANES >= 4) ? 1 : 2;

  logic              out_valid;
  logic [PASSES-1:0] result_clk;  // [pass]
  logic [15:0]       samples_low;
  logic [15:0]       samples_high;
  logic              samples_low_full;   // low half at 0xFFFF
  logic [15:0]       stalls_low;
  logic [15:0]       stalls_high;
  logic              stalls_low_full;

  // READY REGISTER
  // Sampled once here, it holds every pipeline stage on the next edge

  always_ff @(posedge clk) begin
    ready_q <= res_ready;
  end

  // RESULT VALID

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (ready_q) begin
      out_valid <= level_valid & level_last_pass;
    end
  end

  assign res_valid = !reset & out_valid & ready_q;

  // RESULT REGISTER
  // Each pass loads only its own channels, so idle lanes of the last pass never reach the port

  for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
    tfu_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (ready_q & level_valid & (level_pass == 1'(pass))),
      .test_enable (scan_en),
      .gated_clk   (result_clk[pass])
    );
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [10:0] total;
    logic [11:0] rounded;  // F8

    // The level sum already holds the rounding constant. The low carry enters below bit 0.
    assign total = {level_sums[channel % LANES], 1'b1} + {level_carries[channel % LANES], level_low_carries[channel % LANES]};

    always_ff @(posedge result_clk[channel / LANES]) begin
      rounded <= 12'($signed(total) >>> 1);
    end

    assign res_data[12 * channel +: 12] = rounded;
  end

  always_ff @(posedge result_clk[PASSES - 1]) begin
    res_tag <= level_tag;
  end

  // COUNTERS
  // Each counter is two halves. The high half steps on a flag registered when the low half reaches
  // its last value, so no carry runs through all 32 bits in one cycle.
  // The counters see reset only through its register, and count a transfer without the
  // asynchronous term of res_valid, so that the edge at which reset asserts never tears a count.

  always_ff @(posedge clk) begin
    if (registered_reset) begin
      samples_low      <= 16'd0;
      samples_high     <= 16'd0;
      samples_low_full <= 1'b0;
    end else if (out_valid && ready_q) begin
      samples_low      <= samples_low + 16'd1;
      samples_low_full <= samples_low == 16'hFFFE;
      if (samples_low_full) begin
        samples_high <= samples_high + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (registered_reset) begin
      stalls_low      <= 16'd0;
      stalls_high     <= 16'd0;
      stalls_low_full <= 1'b0;
    end else if (out_valid && !ready_q) begin
      stalls_low      <= stalls_low + 16'd1;
      stalls_low_full <= stalls_low == 16'hFFFE;
      if (stalls_low_full) begin
        stalls_high <= stalls_high + 16'd1;
      end
    end
  end

  assign samples = {samples_high, samples_low};

  assign stalls = {stalls_high, stalls_low};

endmodule
