source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_hold_fixed.odb 6_0_start.sdc
set block [ord::get_db_block]

# DETAILED ROUTING
# The nets of the hold buffers have no wires and are routed on their new
# global routes. Every other wire is FIXED, so that the router takes none of
# them up, except the wires beside a new cell (scripts/eco_wire_type.py). Of
# those, the ones that scripts/eco_route_risk.py lists end on a pin in a
# global-routing cell without an access point of that pin, where the router
# stops (DRT-1231) if a repair pass rips them up, so they are routed afresh.
set at_risk 0
set file [open $::env(RESULTS_DIR)/6_1_hold_movable_risk_nets.txt]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set name [lindex [split $line " "] 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 783 "net $name of the access-point list is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr at_risk
  }
}
close $file
puts "HOLD: $at_risk kept nets routed afresh for want of an access point"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args -output_drc $::env(REPORTS_DIR)/6_1_hold_route_drc.rpt -verbose 1

orfs_write_db $::env(RESULTS_DIR)/6_1_hold_routed_fixed.odb
