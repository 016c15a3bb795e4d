source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_hold_routed.odb 6_0_start.sdc

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
