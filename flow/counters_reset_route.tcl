source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_place.odb 7_0_start.sdc
set block [ord::get_db_block]

# DETAILED ROUTING
# The detailed router keeps the wires that it finds and routes the nets
# that have none. Its repair passes can still rip up a kept net near a
# violation, and a pin of that net then needs an access point, which the
# router works out only for the instances on unrouted nets. Pin access is
# therefore computed for every instance first.
# NETS GIVEN UP BY AN EARLIER ATTEMPT
# A repair pass that rips up a kept net can stop on a pin of that net with
# no access point (DRT-1231). Such nets are then routed afresh on their
# guides, like the touched ones.
set extra 0
if {[file exists $::env(RESULTS_DIR)/reroute_pins.txt]} {
  set file [open $::env(RESULTS_DIR)/reroute_pins.txt]
  while {[gets $file pin] >= 0} {
    regexp {^(.*)/([^/]+)$} $pin -> name term
    set net [[[$block findInst $name] findITerm $term] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr extra
    }
  }
  close $file
}
puts "ECO: $extra more nets routed afresh after access-point stops"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$route_args
detailed_route {*}$route_args -output_drc $::env(REPORTS_DIR)/7_2_route_drc.rpt -verbose 1
global_connect
orfs_write_db $::env(RESULTS_DIR)/7_2_route.odb
