source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_eco.odb 6_0_start.sdc
set block [ord::get_db_block]

# SHORT PATHS
# With none under the margin, the routed database goes on unchanged.
set file [open $::env(RESULTS_DIR)/6_1_hold_short.txt]
set header [gets $file]
if {![regexp {^# ([0-9]+) endpoint paths under a hold margin} $header -> count]} {
  utl::error FLW 780 "the hold timing session's list has no header"
}
close $file
set out [open $::env(RESULTS_DIR)/6_1_hold_nets.txt w]
if {$count == 0} {
  puts "HOLD: no endpoint under the margin, nothing to repair"
  puts $out "# 0 cells added by the hold repair, 0 nets to route again"
  close $out
  exit
}
puts "HOLD: $count endpoint paths to repair"

set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_hold.spef
}
set ::clock_tree_built 1
read_sdc $::env(TFU_SDC)
set_propagated_clock [all_clocks]

# ONLY THE SHORT PATHS
# The resizer may put hold buffers only on the signal nets of the short
# paths: every other net is marked do-not-touch for the repair, and the marks
# are taken off again after it. No cell may be sized, moved or removed, and
# the session stops if one was. The fillers leave first, so that the new
# cells find room.
remove_fillers
set allowed_nets [dict create]
set file [open $::env(RESULTS_DIR)/6_1_hold_path_nets.txt]
while {[gets $file line] >= 0} {
  dict set allowed_nets $line 1
}
close $file
set marked {}
foreach net [$block getNets] {
  if {!([dict exists $allowed_nets [$net getName]] && [$net getSigType] eq "SIGNAL") && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend marked $net
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "HOLD: [dict size $allowed_nets] nets of the short paths open to the repair, [llength $marked] nets kept from it"

# REPAIR
# The resizer reports its changes to the global router, and fails on the
# first one unless the router's incremental mode is started. Every net keeps
# its wires here, which the router takes as routed.
global_route -congestion_iterations 30
global_route -start_incremental
repair_timing -hold -hold_margin $::env(TFU_HOLD_MARGIN) -verbose
foreach net $marked {
  $net setDoNotTouch 0
}

# PLACEMENT
# The new cells are legalized while every other cell is locked.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 781 "the hold repair removed $name"
  }
  if {$state ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    utl::error FLW 782 "the hold repair moved or sized $name"
  }
}

# ROUTING
# The nets of the new cells lose their wires, and the global router routes
# them on the usage of the others. The detailed router then routes only them.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "HOLD: [llength $changed] cells added by the hold repair, [dict size $nets] nets to route again"
puts $out "# [llength $changed] cells added by the hold repair, [dict size $nets] nets to route again"
foreach inst $changed {
  puts $out "cell [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $nets]] {
  puts $out "net $name"
}
close $out
set file [open $::env(RESULTS_DIR)/6_1_hold_touched_nets.txt w]
foreach name [lsort [dict keys $nets]] {
  puts $file $name
}
close $file
orfs_write_db $::env(RESULTS_DIR)/6_1_hold_repair.odb
