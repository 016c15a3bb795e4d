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
# The changed and new registers' data pins and the scan inputs that the new
# flops feed or take. Their hold is held to the flow's ECO margin, so that
# sign-off keeps 6 ps for the chip's flat timing.
set endpoints {}
foreach entry $eco_registers {
  lassign $entry base name
  set inst [lindex [lsearch -all -inline -glob [lmap i [$block getInsts] {$i getName}] "$base\$*"] 0]
  if {$inst eq ""} {
    set inst $name
  }
  lappend endpoints [get_pins "[string map {[ \\[ ] \\]} $inst]/D"]
  lappend endpoints [get_pins "[string map {[ \\[ ] \\]} $inst]/SI"]
}
foreach corner $::env(CORNERS) {
  foreach delay {min max} {
    set worst [sta::worst_slack_cmd $delay]
    puts "ECO: $corner worst $delay slack over the block [format %.1f [sta::time_sta_ui $worst]] ps"
  }
}
set margin $::env(TFU_ECO_HOLD_MARGIN)
set short {}
foreach pin [concat {*}$endpoints] {
  foreach corner $::env(CORNERS) {
    set path [find_timing_paths -to $pin -path_delay min -corner $corner]
    if {$path eq ""} {
      continue
    }
    set slack [sta::time_sta_ui [get_property $path slack]]
    if {$slack < $margin} {
      lappend short "[get_full_name $pin] $corner [format %.1f $slack]"
    }
  }
  set path [find_timing_paths -to $pin -path_delay max]
  if {$path ne "" && [sta::time_sta_ui [get_property $path slack]] < 0} {
    lappend short "[get_full_name $pin] setup [format %.1f [sta::time_sta_ui [get_property $path slack]]]"
  }
}
puts "ECO: [llength $short] touched endpoints under a hold margin of $margin ps or with negative setup"
foreach line $short {
  puts "  $line"
}
report_checks -path_delay min -through [concat {*}$endpoints] -group_path_count 5 -format end
report_checks -path_delay max -through [concat {*}$endpoints] -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
