// Compute reset with asynchronous assertion and synchronous release.
module tfu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic second_stage,   // released, for the fabric side
  output logic registered_reset  // reset one edge later
);

  logic first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Bypassed in test mode, so that the pin resets every control register directly
  assign reset = test_mode ? !rst_n : !second_stage;

  // REGISTERED RESET
  // The assertion reaches the counters and the handshake rounds only through
  // this register, so every bit of them sees it at the same edge.

  always_ff @(posedge clk) begin
    registered_reset <= reset;
  end

endmodule
