// Compute side of the handshake: configuration copy and counter snapshot.
module tfu_handshake_compute (
  input  logic            clk,
  input  logic            registered_reset,
  input  logic            cfg_req,           // from the fabric domain
  input  logic            shadow_enable,     // fabric shadow, held while a round is open
  input  logic [1:0][4:0] shadow_u_last,
  input  logic [1:0][4:0] shadow_v_last,
  input  logic [31:0]     samples,
  input  logic [31:0]     stalls,
  output logic            cfg_ack,
  output logic            enable,
  output logic [1:0][4:0] u_last,            // per level
  output logic [1:0][4:0] v_last,
  output logic [31:0]     snapshot_samples,
  output logic [31:0]     snapshot_stalls
);

  logic request_sync;
  logic round;

  // REQUEST SYNCHRONIZER

  tfu_sync u_request_sync (
    .clk      (clk),
    .data_in  (cfg_req),
    .data_out (request_sync)
  );

  assign round = request_sync != cfg_ack;

  // ROUND
  // The acknowledge copies the request level, so the loop recovers by itself after either reset.
  // The acknowledge, the configuration copy and the snapshot all take the registered reset, so
  // that an answer always comes with a snapshot and a clear never lets one load.

  always_ff @(posedge clk) begin
    if (registered_reset) begin
      cfg_ack <= 1'b0;
      enable  <= 1'b0;
      u_last  <= {5'd31, 5'd31};
      v_last  <= {5'd31, 5'd31};
    end else if (round) begin
      cfg_ack <= request_sync;
      enable  <= shadow_enable;
      u_last  <= shadow_u_last;
      v_last  <= shadow_v_last;
    end
  end

  // SNAPSHOT
  // No reset: a clear at the reset edge could meet a fabric round that copies
  // the snapshot. The load is decided from registers only, because the
  // asynchronous assertion of reset reaches each bit at its own time.

  always_ff @(posedge clk) begin
    if (round && !registered_reset) begin
      snapshot_samples <= samples;
      snapshot_stalls  <= stalls;
    end
  end

endmodule
