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

# SCAN-ENABLE NETS
# Every stop so far was on the scan-enable pin of a scan flop on a kept
# scan-enable net, which runs across the block through the rows that the
# new wires crowd. Those nets are routed afresh on their guides from the
# start.
set enable_nets 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr enable_nets
  }
}
puts "ECO: $enable_nets scan-enable nets routed afresh"
if {[info exists ::env(TFU_ECO_ROUTE_ALL)] && $::env(TFU_ECO_ROUTE_ALL)} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: every signal wire dropped, the block is routed again on its guides"
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$route_args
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
