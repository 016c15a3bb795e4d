source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_2_route.odb 7_2_route.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TFU_ECO_CONES)

# EXTRACTED PARASITICS
set spef $::env(RESULTS_DIR)/7_2_route.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(TFU_SDC)
set_propagated_clock [all_clocks]

# TOUCHED PATHS
# The changed and new registers' data and scan inputs. Their hold is held to
# the flow's ECO margin, so that sign-off keeps 6 ps for the chip's flat
# timing, and their setup must not be negative.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set endpoints {}
foreach entry $eco_registers {
  set cells [get_cells "[string map {[ ? ] ?} [lindex $entry 0]]\$*"]
  if {[llength $cells] != 1} {
    utl::error FLW 750 "[lindex $entry 0] matches [llength $cells] cells"
  }
  lappend endpoints {*}[get_pins -of_objects $cells -filter "name == D || name == SI"]
}
set margin $::env(TFU_ECO_HOLD_MARGIN)
set short {}
set worst_hold {}
set worst_setup {}
foreach pin $endpoints {
  foreach corner $::env(CORNERS) {
    foreach {delay kind} {min hold max setup} {
      set path [find_timing_paths -to $pin -path_delay $delay -corner $corner]
      if {$path eq ""} {
        continue
      }
      set slack [get_property [lindex $path 0] slack]
      if {$kind eq "hold" && ($worst_hold eq {} || $slack < [lindex $worst_hold 0])} {
        set worst_hold [list $slack [get_full_name $pin] $corner]
      }
      if {$kind eq "setup" && ($worst_setup eq {} || $slack < [lindex $worst_setup 0])} {
        set worst_setup [list $slack [get_full_name $pin] $corner]
      }
      if {($kind eq "hold" && $slack < $margin) || ($kind eq "setup" && $slack < 0)} {
        lappend short "[get_full_name $pin] $kind $corner [format %.1f $slack]"
      }
    }
  }
}
puts "ECO: [llength $endpoints] touched endpoints, worst hold [lindex $worst_hold 0] ps at [lindex $worst_hold 1] ([lindex $worst_hold 2]), worst setup [lindex $worst_setup 0] ps at [lindex $worst_setup 1] ([lindex $worst_setup 2])"
puts "ECO: [llength $short] touched endpoints under a hold margin of $margin ps or with negative setup"
foreach line $short {
  puts "  $line"
}

# RESULT
# A database written after extraction gave a GDS without two of its M2
# shapes (run 021, as in the flow's post-route repair), so the routed
# database goes on as the router wrote it.
file copy -force $::env(RESULTS_DIR)/7_2_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
