source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_place.odb 7_0_start.sdc
set block [ord::get_db_block]

# DETAILED ROUTING
# The nets that the patch touched have no wires and are routed on their new
# global routes. Every other net keeps release 1.0's wires, except the kept
# nets that scripts/eco_route_risk.py lists: their wires end on a pin in a
# global-routing cell without an access point of that pin, and the detailed
# router stops (DRT-1231) when a repair pass rips such a net up there. It
# did so three times in run 021, on the scan pins of kept flops. Those nets
# are routed afresh too.
set at_risk 0
set file [open $::env(RESULTS_DIR)/access_risk_nets.txt]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set name [lindex [split $line " "] 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 744 "net $name of the access-point list is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr at_risk
  }
}
close $file
puts "ECO: $at_risk kept nets routed afresh for want of an access point"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args -output_drc $::env(REPORTS_DIR)/7_2_route_drc.rpt -verbose 1

# FILL
# The flow's filler placement fills the rows again. A filler that stands
# where one of release 1.0 stood, of the same cell, takes that filler's name,
# so that only the fill around the new cells is new.
set old_fill [dict create]
set file [open $::env(RESULTS_DIR)/fill_before.txt]
while {[gets $file line] >= 0} {
  lassign $line name master x y orient
  dict set old_fill [list $master $x $y $orient] $name
}
close $file
set before [dict size $old_fill]
filler_placement $::env(FILL_CELLS)
check_placement
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    $inst rename "counters_reset_fill_[llength $fill]"
    lappend fill $inst
  }
}
set kept_fill 0
foreach inst $fill {
  set key [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $old_fill $key]} {
    $inst rename [dict get $old_fill $key]
    dict unset old_fill $key
    incr kept_fill
  }
}
puts "ECO: $before fillers before, [llength $fill] after, $kept_fill of them unchanged"
set file [open $::env(RESULTS_DIR)/removed_fill.txt w]
foreach name [lsort [dict values $old_fill]] {
  puts $file "fill $name"
}
close $file

global_connect
orfs_write_db $::env(RESULTS_DIR)/7_2_route.odb
