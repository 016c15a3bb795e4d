// Cubic B-spline filter slice of the texture unit.
module jalousie_tfu #(
  parameter int LANES = 4                 // channels filtered per pass, 2 to 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,

  // request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [12:0]  req_u0,            // level n, unsigned 5.8
  input  logic [12:0]  req_v0,
  input  logic [12:0]  req_u1,            // level n+1
  input  logic [12:0]  req_v1,
  input  logic [7:0]   req_blend,
  input  logic         req_blend_en,
  input  logic [7:0]   req_tag,

  // result
  output logic         res_valid,
  input  logic         res_ready,
  output logic [47:0]  res_data,          // channel c at [12c+11:12c], s3.8
  output logic [7:0]   res_tag,

  // fill
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [7:0]   fill_addr,
  input  logic [255:0] fill_data,

  // through-bus
  input  logic [255:0] bus_in_data,
  input  logic [15:0]  bus_in_ctrl,
  output logic [255:0] bus_out_data,
  output logic [15:0]  bus_out_ctrl,

  // AHB-Lite slave on hclk
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hsize,         // only word accesses are defined
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,           // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out           // chains 0 to 15 on clk, 16 on hclk
);

  localparam int HOLD_DEPTH = (LANES >= 4) ? 1 : 2;

  logic                   reset;
  logic                   compute_released;  // reset synchronizer's second stage
  logic                   registered_reset;  // for the counters and the handshake rounds
  logic                   ready_q;

  logic                   enable;
  logic [1:0][4:0]        u_last;
  logic [1:0][4:0]        v_last;
  logic                   fill_blocks_request;

  logic                   clamp_valid;
  logic [1:0][12:0]       clamp_u;
  logic [1:0][12:0]       clamp_v;
  logic [1:0][4:0]        clamp_u_last;
  logic [1:0][4:0]        clamp_v_last;
  logic [7:0]             clamp_blend;
  logic                   clamp_blended;
  logic [7:0]             clamp_tag;

  logic                   address_valid;
  logic [7:0][7:0]        bank_address;

  logic                   read_valid;
  logic [3:0][1:0]        beat_column_select;
  logic                   beat_near_select;
  logic                   beat_far_select;
  logic                   beat_pass;
  logic                   read_pass;
  logic                   read_bottom;
  logic                   read_upper;
  logic                   read_blended;
  logic                   read_last_pass;
  logic [7:0]             read_tag;
  logic [7:0]             read_blend;
  logic [5:0]             read_h0_x;
  logic [5:0]             read_h1_x;
  logic [5:0]             read_h_y;
  logic [8:0]             read_g0_x;
  logic [8:0]             read_g0_y;
  logic [7:0][31:0]       bank_data;
  logic [LANES-1:0][3:0][7:0] near_texels;
  logic [LANES-1:0][3:0][7:0] far_texels;

  logic [7:0]             h0_x_triple;
  logic [7:0]             h1_x_triple;
  logic                   texel_valid;
  logic [3:0][2:0]        texel_h_y_digits;
  logic [4:0][2:0]        texel_h_y_complement_digits;
  logic                   horizontal_valid;
  logic                   column_valid;
  logic [4:0][2:0]        column_g0_x_digits;
  logic [4:0][2:0]        column_g0_x_complement_digits;
  logic                   vertical_valid;
  logic                   product_valid;
  logic                   product_bottom;
  logic [4:0][2:0]        product_row_digits;
  logic                   pair_valid;
  logic                   pair_upper;
  logic                   pair_blended;
  logic [4:0][2:0]        pair_level_digits;
  logic                   row_valid;
  logic                   level_valid;
  logic                   level_pass;
  logic                   level_last_pass;
  logic [7:0]             level_tag;
  logic [LANES-1:0][9:0]  level_sums;
  logic [LANES-1:0][9:0]  level_carries;
  logic [LANES-1:0]       level_low_carries;

  logic [31:0]            samples;
  logic [31:0]            stalls;
  logic                   cfg_req;
  logic                   cfg_ack;
  logic                   shadow_enable;
  logic [1:0][4:0]        shadow_u_last;
  logic [1:0][4:0]        shadow_v_last;
  logic [31:0]            snapshot_samples;
  logic [31:0]            snapshot_stalls;
  logic                   register_enable;
  logic [1:0][4:0]        register_u_last;
  logic [1:0][4:0]        register_v_last;
  logic [31:0]            register_samples;
  logic [31:0]            register_stalls;

  // RESET

  tfu_reset_sync u_reset_sync (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .reset            (reset),
    .second_stage     (compute_released),
    .registered_reset (registered_reset)
  );

  // THROUGH-BUS

  tfu_through_bus u_through_bus (
    .clk      (clk),
    .in_data  (bus_in_data),
    .in_ctrl  (bus_in_ctrl),
    .out_data (bus_out_data),
    .out_ctrl (bus_out_ctrl)
  );

  // REQUEST PORT

  tfu_request_port #(.LANES(LANES)) u_request_port (
    .clk                 (clk),
    .reset               (reset),
    .ready_q             (ready_q),
    .scan_en             (scan_en),
    .enable              (enable),
    .u_last              (u_last),
    .v_last              (v_last),
    .fill_blocks_request (fill_blocks_request),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_u0              (req_u0),
    .req_v0              (req_v0),
    .req_u1              (req_u1),
    .req_v1              (req_v1),
    .req_blend           (req_blend),
    .req_blend_en        (req_blend_en),
    .req_tag             (req_tag),
    .clamp_valid         (clamp_valid),
    .clamp_u             (clamp_u),
    .clamp_v             (clamp_v),
    .clamp_u_last        (clamp_u_last),
    .clamp_v_last        (clamp_v_last),
    .clamp_blend         (clamp_blend),
    .clamp_blended       (clamp_blended),
    .clamp_tag           (clamp_tag)
  );

  // CLAMP AND ADDRESS STAGES

  tfu_beat_sequencer #(.LANES(LANES)) u_beat_sequencer (
    .clk                (clk),
    .reset              (reset),
    .ready_q            (ready_q),
    .scan_en            (scan_en),
    .clamp_valid        (clamp_valid),
    .clamp_u            (clamp_u),
    .clamp_v            (clamp_v),
    .clamp_u_last       (clamp_u_last),
    .clamp_v_last       (clamp_v_last),
    .clamp_blend        (clamp_blend),
    .clamp_blended      (clamp_blended),
    .clamp_tag          (clamp_tag),
    .address_valid      (address_valid),
    .bank_address       (bank_address),
    .read_valid         (read_valid),
    .beat_column_select (beat_column_select),
    .beat_near_select   (beat_near_select),
    .beat_far_select    (beat_far_select),
    .beat_pass          (beat_pass),
    .read_pass          (read_pass),
    .read_bottom        (read_bottom),
    .read_upper         (read_upper),
    .read_blended       (read_blended),
    .read_last_pass     (read_last_pass),
    .read_tag           (read_tag),
    .read_blend         (read_blend),
    .read_h0_x          (read_h0_x),
    .read_h1_x          (read_h1_x),
    .read_h_y           (read_h_y),
    .read_g0_x          (read_g0_x),
    .read_g0_y          (read_g0_y)
  );

  // TEXEL BUFFER

  tfu_texel_buffer u_texel_buffer (
    .clk                 (clk),
    .reset               (reset),
    .ready_q             (ready_q),
    .scan_en             (scan_en),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_addr           (fill_addr),
    .fill_data           (fill_data),
    .clamp_valid         (clamp_valid),
    .address_valid       (address_valid),
    .bank_address        (bank_address),
    .read_valid          (read_valid),
    .fill_blocks_request (fill_blocks_request),
    .bank_data           (bank_data)
  );

  // ROTATE

  tfu_rotate #(.LANES(LANES)) u_rotate (
    .clk                (clk),
    .ready_q            (ready_q),
    .scan_en            (scan_en),
    .address_valid      (address_valid),
    .beat_column_select (beat_column_select),
    .beat_near_select   (beat_near_select),
    .beat_far_select    (beat_far_select),
    .beat_pass          (beat_pass),
    .bank_data          (bank_data),
    .near_texels        (near_texels),
    .far_texels         (far_texels)
  );

  // FILTER

  tfu_filter_control u_filter_control (
    .clk                           (clk),
    .reset                         (reset),
    .ready_q                       (ready_q),
    .scan_en                       (scan_en),
    .read_valid                    (read_valid),
    .read_bottom                   (read_bottom),
    .read_upper                    (read_upper),
    .read_blended                  (read_blended),
    .read_pass                     (read_pass),
    .read_last_pass                (read_last_pass),
    .read_tag                      (read_tag),
    .read_blend                    (read_blend),
    .read_h0_x                     (read_h0_x),
    .read_h1_x                     (read_h1_x),
    .read_h_y                      (read_h_y),
    .read_g0_x                     (read_g0_x),
    .read_g0_y                     (read_g0_y),
    .h0_x_triple                   (h0_x_triple),
    .h1_x_triple                   (h1_x_triple),
    .texel_valid                   (texel_valid),
    .texel_h_y_digits              (texel_h_y_digits),
    .texel_h_y_complement_digits   (texel_h_y_complement_digits),
    .horizontal_valid              (horizontal_valid),
    .column_valid                  (column_valid),
    .column_g0_x_digits            (column_g0_x_digits),
    .column_g0_x_complement_digits (column_g0_x_complement_digits),
    .vertical_valid                (vertical_valid),
    .product_valid                 (product_valid),
    .product_bottom                (product_bottom),
    .product_row_digits            (product_row_digits),
    .pair_valid                    (pair_valid),
    .pair_upper                    (pair_upper),
    .pair_blended                  (pair_blended),
    .pair_level_digits             (pair_level_digits),
    .row_valid                     (row_valid),
    .level_valid                   (level_valid),
    .level_pass                    (level_pass),
    .level_last_pass               (level_last_pass),
    .level_tag                     (level_tag)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tfu_filter_lane #(.HOLD_DEPTH(HOLD_DEPTH)) u_lane (
      .clk                    (clk),
      .ready_q                (ready_q),
      .scan_en                (scan_en),
      .read_valid             (read_valid),
      .near_texels            (near_texels[lane]),
      .far_texels             (far_texels[lane]),
      .h0_x                   (read_h0_x),
      .h0_x_triple            (h0_x_triple),
      .h1_x                   (read_h1_x),
      .h1_x_triple            (h1_x_triple),
      .texel_valid            (texel_valid),
      .h_y_digits             (texel_h_y_digits),
      .h_y_complement_digits  (texel_h_y_complement_digits),
      .horizontal_valid       (horizontal_valid),
      .column_valid           (column_valid),
      .g0_x_digits            (column_g0_x_digits),
      .g0_x_complement_digits (column_g0_x_complement_digits),
      .vertical_valid         (vertical_valid),
      .product_valid          (product_valid),
      .product_bottom         (product_bottom),
      .row_digits             (product_row_digits),
      .pair_valid             (pair_valid),
      .pair_upper             (pair_upper),
      .pair_blended           (pair_blended),
      .level_digits           (pair_level_digits),
      .row_valid              (row_valid),
      .level_result_sum       (level_sums[lane]),
      .level_result_carry     (level_carries[lane]),
      .level_result_low_carry (level_low_carries[lane])
    );
  end

  // RESULT PORT

  tfu_result_port #(.LANES(LANES)) u_result_port (
    .clk               (clk),
    .reset             (reset),
    .registered_reset  (registered_reset),
    .scan_en           (scan_en),
    .res_ready         (res_ready),
    .ready_q           (ready_q),
    .level_valid       (level_valid),
    .level_pass        (level_pass),
    .level_last_pass   (level_last_pass),
    .level_tag         (level_tag),
    .level_sums        (level_sums),
    .level_carries     (level_carries),
    .level_low_carries (level_low_carries),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_tag           (res_tag),
    .samples           (samples),
    .stalls            (stalls)
  );

  // CONFIGURATION AND COUNTER HANDSHAKE

  tfu_handshake_compute u_handshake_compute (
    .clk              (clk),
    .registered_reset (registered_reset),
    .cfg_req          (cfg_req),
    .shadow_enable    (shadow_enable),
    .shadow_u_last    (shadow_u_last),
    .shadow_v_last    (shadow_v_last),
    .samples          (samples),
    .stalls           (stalls),
    .cfg_ack          (cfg_ack),
    .enable           (enable),
    .u_last           (u_last),
    .v_last           (v_last),
    .snapshot_samples (snapshot_samples),
    .snapshot_stalls  (snapshot_stalls)
  );

  tfu_handshake_fabric u_handshake_fabric (
    .hclk             (hclk),
    .ahb_hresetn      (ahb_hresetn),
    .compute_released (compute_released),
    .cfg_ack          (cfg_ack),
    .enable           (register_enable),
    .u_last           (register_u_last),
    .v_last           (register_v_last),
    .snapshot_samples (snapshot_samples),
    .snapshot_stalls  (snapshot_stalls),
    .cfg_req          (cfg_req),
    .shadow_enable    (shadow_enable),
    .shadow_u_last    (shadow_u_last),
    .shadow_v_last    (shadow_v_last),
    .samples          (register_samples),
    .stalls           (register_stalls)
  );

  // AHB SLAVE

  tfu_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .samples       (register_samples),
    .stalls        (register_stalls),
    .enable        (register_enable),
    .u_last        (register_u_last),
    .v_last        (register_v_last)
  );

  // SCAN
  // Chains are stitched by the flow

  assign scan_out = 17'd0;

endmodule
