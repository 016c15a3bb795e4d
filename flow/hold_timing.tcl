source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_eco.odb 6_0_start.sdc
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# A database written after extraction gave a GDS without two of its M2
# shapes (run 021), so this session writes none. The repair session reads
# the SPEF.
set spef $::env(RESULTS_DIR)/6_1_hold.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(TFU_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SHORT HOLD PATHS
# Routing the whole block again after the ECO stage's repair moves the clock
# leaf wires, and one scan link lost 23.5 ps of its 14 ps margin (run 030).
# Every endpoint under the margin at a corner is listed with the signal nets
# of its worst path, which are the only nets that the repair may buffer.
set margin $::env(TFU_HOLD_MARGIN)
set short {}
set nets [dict create]
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_full_name [get_property $path endpoint]]
    lappend short "$endpoint $corner [format %.1f [get_property $path slack]]"
    foreach point [get_property $path points] {
      if {$point eq "NULL"} {
        continue
      }
      set pin [get_property $point pin]
      if {$pin eq "NULL"} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 1 && $net ne "NULL"} {
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"} {
          dict set nets [$db_net getName] 1
        }
      }
    }
  }
}
puts "HOLD: [llength $short] endpoint paths under a hold margin of $margin ps, [dict size $nets] signal nets on them"
foreach line $short {
  puts "  $line"
}

# RESULT
set file [open $::env(RESULTS_DIR)/6_1_hold_short.txt w]
puts $file "# [llength $short] endpoint paths under a hold margin of $margin ps"
foreach line $short {
  puts $file $line
}
close $file
set file [open $::env(RESULTS_DIR)/6_1_hold_path_nets.txt w]
foreach name [lsort [dict keys $nets]] {
  puts $file $name
}
close $file
