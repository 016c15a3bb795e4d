diff -ru a/constraints/jalousie_tfu.sdc b/constraints/jalousie_tfu.sdc
--- a/constraints/jalousie_tfu.sdc
+++ b/constraints/jalousie_tfu.sdc
@@ -154,6 +154,12 @@
 # The shadow does not change while the configuration copy samples it.
 set_false_path -hold -from $shadow -to $configuration_copy
 
+set compute_released [get_cells u_reset_sync.second_stage*]
+set release_first_stage [get_cells u_handshake_fabric.u_release_sync.first_stage*]
+# The compute reset's release enters the fabric domain through u_release_sync.
+set_max_delay $crossing_limit -ignore_clock_latency -from $compute_released -to $release_first_stage
+# A synchronizer samples the release at any phase.
+set_false_path -hold -from $compute_released -to $release_first_stage
 set snapshot [get_cells u_handshake_compute.snapshot_*]
 set counter_copies [get_cells {u_handshake_fabric.samples* u_handshake_fabric.stalls*}]
 # The fabric copies the counter snapshot only after the synchronized acknowledge shows it stable.
