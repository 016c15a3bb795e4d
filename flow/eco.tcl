source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]

source $::env(TFU_FLOW)/final_report.tcl

# The flow's own stages bar these cells, but this session is no stage of the
# flow. Without the list the repair put an HB4xp67 on a fill input, 74 ps at
# the fast corner and 183 ps at the slow one, and the port missed setup by
# 67 ps (run 012).
set_dont_use $::env(DONT_USE_CELLS)

# EXTRACTED PARASITICS
# The SPEF is read for each corner, so that the fast corner's hold is timed
# on it too.
set spef $::env(RESULTS_DIR)/6_0_start.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The constraints choose the register nearest the mean clock arrival as the
# ports' reference when they are read, so they are read on the extracted
# wires, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(TFU_SDC)
set_propagated_clock [all_clocks]

# Routing the block again after the repair took 10 ps of hold from a bank
# address path (run 011), where the other endpoints lost under 2 ps. The
# banks' clock pins carry that much more hold uncertainty in this session.
set bank_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_256x32" *] -filter "name == clk"]
set_clock_uncertainty -hold [expr {8 + $::env(TFU_ECO_BANK_HOLD_MARGIN)}] $bank_clock_pins

proc report_slack {label} {
  puts "$label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
report_slack "Before the ECO"

# REPAIR
# The fillers leave first, so that new and resized cells find room. Every
# cell that is neither new nor resized is locked while the new cells are
# legalized.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The global router starts from the flow's own guides, on which timing was
# repaired. The resizer reports its changes to it, and fails on the first
# resized cell unless it is started. Pin swaps, clones and removed buffers
# would change nets beyond the cells that the resizer reports, so setup is
# mended only by sizing and new buffers.
read_guides $::env(TFU_ECO_GUIDES)
global_route -start_incremental

# The extracted wires of the scan-enable tree gave up to 336 ps of slew at
# SE pins at SS, over the library's 320 ps, where the flow's estimate had
# met its margin. Slew and capacitance are mended first, with the flow's
# slew margin.
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(TFU_ECO_HOLD_MARGIN) -verbose

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The through-bus registers are FIRM, and the legalizer keeps a FIRM cell
# where it is even when it was sized up. A bus register sized from x1 to x2
# then overlapped a new hold buffer by one site, and the check after fill
# failed (run 032). A sized FIRM cell is legalized with the new cells and
# made FIRM again.
set firm {}
foreach inst $changed {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend firm $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $firm {
  $inst setPlacementStatus FIRM
}
check_placement
puts "ECO cells added or resized: [llength $changed], of which FIRM: [llength $firm]"
global_route -end_incremental

# With nothing to mend, the routed database goes on unchanged. A database
# that this session wrote after extraction gave a GDS without two of its M2
# shapes, so after a change the database is written before extraction.
if {[llength $changed] == 0} {
  file copy -force $::env(RESULTS_DIR)/6_0_start.odb $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# ROUTING
# The detailed router routes every net that has a guide, and kept wires
# were crossed by the new ones by the hundred thousand. So every signal wire
# is dropped and the block is routed again on the guides. A fresh global
# route in their place lost 23 ps of setup; on the flow's guides setup slack
# moved by 0.1 ps.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# RESULT
set spef $::env(RESULTS_DIR)/6_0_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_slack "After the ECO"
