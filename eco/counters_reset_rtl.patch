diff -ru a/rtl/jalousie_tfu.sv b/rtl/jalousie_tfu.sv
--- a/rtl/jalousie_tfu.sv
+++ b/rtl/jalousie_tfu.sv
@@ -62,6 +62,7 @@
   localparam int HOLD_DEPTH = (LANES >= 4) ? 1 : 2;
 
   logic                   reset;
+  logic                   compute_released;  // reset synchronizer's second stage
   logic                   ready_q;
 
   logic                   enable;
@@ -146,10 +147,11 @@
   // RESET
 
   tfu_reset_sync u_reset_sync (
-    .clk       (clk),
-    .rst_n     (rst_n),
-    .test_mode (test_mode),
-    .reset     (reset)
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .test_mode    (test_mode),
+    .reset        (reset),
+    .second_stage (compute_released)
   );
 
   // THROUGH-BUS
@@ -385,6 +387,7 @@
   tfu_handshake_fabric u_handshake_fabric (
     .hclk             (hclk),
     .ahb_hresetn      (ahb_hresetn),
+    .compute_released (compute_released),
     .cfg_ack          (cfg_ack),
     .enable           (register_enable),
     .u_last           (register_u_last),
diff -ru a/rtl/tfu_handshake_compute.sv b/rtl/tfu_handshake_compute.sv
--- a/rtl/tfu_handshake_compute.sv
+++ b/rtl/tfu_handshake_compute.sv
@@ -34,17 +34,23 @@
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      cfg_ack          <= 1'b0;
-      enable           <= 1'b0;
-      u_last           <= {5'd31, 5'd31};
-      v_last           <= {5'd31, 5'd31};
-      snapshot_samples <= 32'd0;
-      snapshot_stalls  <= 32'd0;
+      cfg_ack <= 1'b0;
+      enable  <= 1'b0;
+      u_last  <= {5'd31, 5'd31};
+      v_last  <= {5'd31, 5'd31};
     end else if (round) begin
-      cfg_ack          <= request_sync;
-      enable           <= shadow_enable;
-      u_last           <= shadow_u_last;
-      v_last           <= shadow_v_last;
+      cfg_ack <= request_sync;
+      enable  <= shadow_enable;
+      u_last  <= shadow_u_last;
+      v_last  <= shadow_v_last;
+    end
+  end
+
+  // SNAPSHOT
+  // No reset: a clear at the reset edge could meet a fabric round that copies the snapshot
+
+  always_ff @(posedge clk) begin
+    if (!reset && round) begin
       snapshot_samples <= samples;
       snapshot_stalls  <= stalls;
     end
diff -ru a/rtl/tfu_handshake_fabric.sv b/rtl/tfu_handshake_fabric.sv
--- a/rtl/tfu_handshake_fabric.sv
+++ b/rtl/tfu_handshake_fabric.sv
@@ -2,6 +2,7 @@
 module tfu_handshake_fabric (
   input  logic            hclk,
   input  logic            ahb_hresetn,
+  input  logic            compute_released,    // compute reset synchronizer's second stage
   input  logic            cfg_ack,             // from the compute domain
   input  logic            enable,
   input  logic [1:0][4:0] u_last,              // per level
@@ -17,6 +18,9 @@
 );
 
   logic acknowledge_sync;
+  logic release_sync;
+  logic compute_reset;
+  logic counts_stale;
   logic round;
 
   // ACKNOWLEDGE SYNCHRONIZER
@@ -29,15 +33,44 @@
 
   assign round = ahb_hresetn & (cfg_req == acknowledge_sync);
 
+  // COMPUTE RESET SYNCHRONIZER
+
+  tfu_sync u_release_sync (
+    .clk      (hclk),
+    .data_in  (compute_released),
+    .data_out (release_sync)
+  );
+
+  assign compute_reset = !release_sync;
+
   // ROUND
 
   always_ff @(posedge hclk) begin
     if (!ahb_hresetn) begin
       cfg_req <= 1'b0;
-      samples <= 32'd0;
-      stalls  <= 32'd0;
     end else if (round) begin
       cfg_req <= !cfg_req;
+    end
+  end
+
+  // COUNTER COPIES
+  // After a compute reset the snapshot holds an old count until the compute
+  // side answers a round, so the first round after the release copies nothing.
+  // The flag has no fabric reset, so that a fabric reset alone acts as before.
+
+  always_ff @(posedge hclk) begin
+    if (compute_reset) begin
+      counts_stale <= 1'b1;
+    end else if (round) begin
+      counts_stale <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge hclk) begin
+    if (!ahb_hresetn || compute_reset) begin
+      samples <= 32'd0;
+      stalls  <= 32'd0;
+    end else if (round && !counts_stale) begin
       samples <= snapshot_samples;
       stalls  <= snapshot_stalls;
     end
diff -ru a/rtl/tfu_reset_sync.sv b/rtl/tfu_reset_sync.sv
--- a/rtl/tfu_reset_sync.sv
+++ b/rtl/tfu_reset_sync.sv
@@ -3,11 +3,11 @@
   input  logic clk,
   input  logic rst_n,
   input  logic test_mode,
-  output logic reset
+  output logic reset,
+  output logic second_stage    // released, for the fabric side
 );
 
   logic first_stage;
-  logic second_stage;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
