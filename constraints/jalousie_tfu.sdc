source /opt/signoff/sdc.tcl

# MODE
# The shift mode file sets tfu_mode to shift and sources this file.
if {![info exists tfu_mode]} {
  set tfu_mode func
}
if {$tfu_mode eq "shift"} {
  set clk_period 10000
  set hclk_period 10000
  set port_share [dict create request 0.50 fill 0.50 bus 0.50 ahb 0.50 test 0.50]
} else {
  set clk_period 943
  set hclk_period 2000
  set port_share [dict create request 0.40 fill 0.50 bus 0.55 ahb 0.45 test 0.50]
}

# CLOCKS
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
if {$tfu_mode eq "shift"} {
  # Shift holds scan_en high, so every scan flop takes SI and every clock gate
  # is open. The constant is set on the scan flops' own SE pins, not on the
  # port, because a gate whose SE is held at 1 passes no clock in OpenSTA and
  # the registers behind it would go untimed. The gates' SE stays on the
  # port's timing.
  set scan_flop_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  set_case_analysis 1 $scan_flop_enables
  # Shift holds test_mode high, so rst_n bypasses the reset synchronizer.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # The functional mode is defined with test_mode low. Its path through the
  # reset bypass to the ready and valid outputs exists only in test sessions.
  set_case_analysis 0 [get_ports test_mode]
}

# The flow leaves scan_en free in func, so that the chains' hold is repaired
# together with the functional paths. Sign-off names its mode and holds
# scan_en low in func, as functional operation does.
set scan_en_free [expr {$tfu_mode eq "func" && ![info exists ::env(SIGNOFF_MODE)]}]
if {$tfu_mode eq "func" && !$scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# The hand-off timing views are written without drivers, because
# write_timing_model would count the clock port's driver into every arc.
if {![info exists ::env(TFU_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# PORT BUDGETS ON clk
set clk_outside [at_mean_arrival clk]

set request_inputs [get_ports -filter "direction == input" {req_* res_*}]
set request_outputs [get_ports -filter "direction == output" {req_* res_*}]
set request_delay [expr {[dict get $port_share request] * $clk_period}]
set_input_delay {*}$clk_outside -max $request_delay $request_inputs
set_input_delay {*}$clk_outside -min 0 $request_inputs
set_output_delay {*}$clk_outside -max $request_delay $request_outputs
set_output_delay {*}$clk_outside -min 0 $request_outputs

set fill_inputs [get_ports -filter "direction == input" fill_*]
set fill_outputs [get_ports -filter "direction == output" fill_*]
set fill_delay [expr {[dict get $port_share fill] * $clk_period}]
set_input_delay {*}$clk_outside -max $fill_delay $fill_inputs
set_input_delay {*}$clk_outside -min 0 $fill_inputs
set_output_delay {*}$clk_outside -max $fill_delay $fill_outputs
set_output_delay {*}$clk_outside -min 0 $fill_outputs

set bus_inputs [get_ports bus_in_*]
set bus_outputs [get_ports bus_out_*]
set bus_delay [expr {[dict get $port_share bus] * $clk_period}]
set_input_delay {*}$clk_outside -max $bus_delay $bus_inputs
set_input_delay {*}$clk_outside -min 0 $bus_inputs
set_output_delay {*}$clk_outside -max $bus_delay $bus_outputs
set_output_delay {*}$clk_outside -min 0 $bus_outputs

# Scan chains 0 to 15 shift on clk, chain 16 on hclk.
set test_delay [expr {[dict get $port_share test] * $clk_period}]
set test_inputs [get_ports {scan_en test_mode}]
set test_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend test_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend test_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max $test_delay $test_inputs
set_input_delay {*}$clk_outside -min 0 $test_inputs
set_output_delay {*}$clk_outside -max $test_delay $test_outputs
set_output_delay {*}$clk_outside -min 0 $test_outputs

# PORT BUDGETS ON hclk
set hclk_outside [at_mean_arrival hclk]

set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set ahb_delay [expr {[dict get $port_share ahb] * $hclk_period}]
set_input_delay {*}$hclk_outside -max $ahb_delay $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max $ahb_delay $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

set fabric_test_delay [expr {[dict get $port_share test] * $hclk_period}]
set_input_delay {*}$hclk_outside -max $fabric_test_delay [get_ports {scan_in[16]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$hclk_outside -max $fabric_test_delay [get_ports {scan_out[16]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[16]}]

# ASYNCHRONOUS INPUT AND CROSSINGS
# Each bound is one compute period, counted from the launching register's
# clock pin, so that a crossing settles within one cycle of its receiving side.
set crossing_limit 943

# rst_n asserts asynchronously and is released through the reset synchronizer.
# In test_mode it also reaches the control registers and the ready and valid
# outputs directly, so it is bounded by one period of the mode's clk.
# OpenSTA times no path through an asynchronous clear unless told to, and the
# bound must also cover the assertion's path through the synchronizer's clear
# to the registered reset and the control registers.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so it has no hold relation to one.
set_false_path -hold -from [get_ports rst_n]

set request_toggle [get_cells u_handshake_fabric.cfg_req*]
set request_first_stage [get_cells u_handshake_compute.u_request_sync.first_stage*]
# The fabric's request toggle enters the compute domain through u_request_sync.
set_max_delay $crossing_limit -ignore_clock_latency -from $request_toggle -to $request_first_stage
# A synchronizer samples the request toggle at any phase.
set_false_path -hold -from $request_toggle -to $request_first_stage

set acknowledge_toggle [get_cells u_handshake_compute.cfg_ack*]
set acknowledge_first_stage [get_cells u_handshake_fabric.u_acknowledge_sync.first_stage*]
# The compute acknowledge toggle enters the fabric domain through u_acknowledge_sync.
set_max_delay $crossing_limit -ignore_clock_latency -from $acknowledge_toggle -to $acknowledge_first_stage
# A synchronizer samples the acknowledge toggle at any phase.
set_false_path -hold -from $acknowledge_toggle -to $acknowledge_first_stage

set shadow [get_cells u_handshake_fabric.shadow_*]
set configuration_copy [get_cells {u_handshake_compute.enable* u_handshake_compute.u_last* u_handshake_compute.v_last*}]
# The compute side loads the fabric's shadow only after the synchronized request shows it stable.
set_max_delay $crossing_limit -ignore_clock_latency -from $shadow -to $configuration_copy
# The shadow does not change while the configuration copy samples it.
set_false_path -hold -from $shadow -to $configuration_copy

set compute_released [get_cells u_reset_sync.second_stage*]
set release_first_stage [get_cells u_handshake_fabric.u_release_sync.first_stage*]
# The compute reset's release enters the fabric domain through u_release_sync.
set_max_delay $crossing_limit -ignore_clock_latency -from $compute_released -to $release_first_stage
# A synchronizer samples the release at any phase.
set_false_path -hold -from $compute_released -to $release_first_stage

set snapshot [get_cells u_handshake_compute.snapshot_*]
set counter_copies [get_cells {u_handshake_fabric.samples* u_handshake_fabric.stalls*}]
# The fabric copies the counter snapshot only after the synchronized acknowledge shows it stable.
set_max_delay $crossing_limit -ignore_clock_latency -from $snapshot -to $counter_copies
# The snapshot does not change while the fabric copies sample it.
set_false_path -hold -from $snapshot -to $counter_copies


# SCAN ENABLE IN THE FLOW
if {$scan_en_free} {
  # Left free, scan_en is timed on clk but also reaches the scan flops on
  # hclk. It changes only between shift and capture, so it is given one hclk
  # period to reach them.
  set_max_delay $hclk_period -from [get_ports scan_en] -to [get_clocks hclk]
  # scan_en holds its value while hclk shifts or captures.
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]
}
