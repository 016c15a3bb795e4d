source $::env(PLATFORM_TCL)

# CORNER AND MODE
set library_sets {SS WC TT TC FF BC}
set corner $::env(TFU_ENDPOINT_CORNER)
foreach liberty [concat $::env([dict get $library_sets $corner]_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $liberty
}
set mode $::env(TFU_ENDPOINT_MODE)

# LAYOUT
read_db $::env(TFU_ENDPOINT_ODB)
read_spef $::env(TFU_ENDPOINT_SPEF)

# CONSTRAINTS
# Read as sign-off reads them, with its mode named and the tree built.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {$mode eq "shift"} {
  set tfu_mode shift
}
source $::env(TFU_ENDPOINT_SDC)

# TIMED REGISTER INPUTS
# A register input is timed when it has a finite slack. Flop inputs are
# counted by pin, so D, SI and SE appear apart, and the banks' inputs
# together.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}
set counts [dict create]
foreach pin [all_registers -data_pins] {
  set name [get_property $pin lib_pin_name]
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set name bank
  }
  foreach check {max min} {
    set key "$name $check"
    if {![dict exists $counts $key]} {
      dict set counts $key {0 0}
    }
    lassign [dict get $counts $key] timed all
    if {[finite [get_property $pin slack_$check]]} {
      incr timed
    }
    dict set counts $key [list $timed [expr {$all + 1}]]
  }
}
foreach key [lsort [dict keys $counts]] {
  lassign [dict get $counts $key] timed all
  lassign $key name check
  puts [format "ENDPOINTS %s %s %s %-3s %-4s %6d of %6d timed" $mode $corner [file tail $::env(TFU_ENDPOINT_SDC)] $name $check $timed $all]
}
