// Fabric side of the handshake: configuration shadow and counter copies.
module tfu_handshake_fabric (
  input  logic            hclk,
  input  logic            ahb_hresetn,
  input  logic            compute_released,    // compute reset synchronizer's second stage
  input  logic            cfg_ack,             // from the compute domain
  input  logic            enable,
  input  logic [1:0][4:0] u_last,              // per level
  input  logic [1:0][4:0] v_last,
  input  logic [31:0]     snapshot_samples,    // compute snapshot, held while a round is open
  input  logic [31:0]     snapshot_stalls,
  output logic            cfg_req,
  output logic            shadow_enable,
  output logic [1:0][4:0] shadow_u_last,
  output logic [1:0][4:0] shadow_v_last,
  output logic [31:0]     samples,
  output logic [31:0]     stalls
);

  logic acknowledge_sync;
  logic release_sync;
  logic compute_reset;
  logic counts_stale;
  logic round;

  // ACKNOWLEDGE SYNCHRONIZER

  tfu_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (cfg_ack),
    .data_out (acknowledge_sync)
  );

  assign round = ahb_hresetn & (cfg_req == acknowledge_sync);

  // COMPUTE RESET SYNCHRONIZER

  tfu_sync u_release_sync (
    .clk      (hclk),
    .data_in  (compute_released),
    .data_out (release_sync)
  );

  assign compute_reset = !release_sync;

  // ROUND

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      cfg_req <= 1'b0;
    end else if (round) begin
      cfg_req <= !cfg_req;
    end
  end

  // COUNTER COPIES
  // After a compute reset the snapshot holds an old count until the compute
  // side answers a round, so the first round after the release copies nothing.
  // The flag has no fabric reset, so that a fabric reset alone acts as before.

  always_ff @(posedge hclk) begin
    if (compute_reset) begin
      counts_stale <= 1'b1;
    end else if (round) begin
      counts_stale <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn || compute_reset) begin
      samples <= 32'd0;
      stalls  <= 32'd0;
    end else if (round && !counts_stale) begin
      samples <= snapshot_samples;
      stalls  <= snapshot_stalls;
    end
  end

  // SHADOW

  always_ff @(posedge hclk) begin
    if (round) begin
      shadow_enable <= enable;
      shadow_u_last <= u_last;
      shadow_v_last <= v_last;
    end
  end

endmodule
