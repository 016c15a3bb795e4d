source $::env(PLATFORM_TCL)

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# CORNER AND SIDE
# Each run loads one corner. The block run times the final layout and writes
# the port budgets and slacks to TFU_VIEW_WORK, and the view run times the
# hand-off Liberty view of the same corner in a wrapper against them.
set corner $::env(TFU_VIEW_CORNER)
set side $::env(TFU_VIEW_SIDE)
if {$corner ni {slow fast} || $side ni {block view}} {
  utl::error FLW 780 "TFU_VIEW_CORNER must be slow or fast and TFU_VIEW_SIDE block or view"
}
set work $::env(TFU_VIEW_WORK)
file mkdir $work
foreach liberty $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $liberty
}

# PORT GROUPS
set groups {
  request {req_*}
  result {res_*}
  fill {fill_*}
  "bus in" {bus_in_*}
  "bus out" {bus_out_*}
  AHB {ahb_*}
}

# Worst setup and hold slack in ps of the paths from the group's inputs and
# to its outputs.
proc group_slacks {groups} {
  set figures {}
  dict for {group patterns} $groups {
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction == $direction" $patterns]
      if {$ports eq {}} {
        continue
      }
      set label [expr {[string match "bus *" $group] ? $group : "$group [dict get {input in output out} $direction]"}]
      foreach {check path_delay} {setup max hold min} {
        if {$direction eq "input"} {
          set paths [find_timing_paths -from $ports -path_delay $path_delay -group_path_count 1]
        } else {
          set paths [find_timing_paths -to $ports -path_delay $path_delay -group_path_count 1]
        }
        set worst {}
        foreach path $paths {
          set slack [get_property $path slack]
          if {$worst eq {} || $slack < $worst} {
            set worst $slack
          }
        }
        dict set figures $label $check $worst
      }
    }
  }
  return $figures
}

if {$side eq "block"} {
  # BLOCK TIMING
  # The final layout with its SPEF and the flow's SDC, as the views were
  # written, but with the port drivers that sign-off times.
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(TFU_SDC)
  # The views leave out the paths of rst_n through the asynchronous clear,
  # so the block's figures leave them out too.
  set ::sta_preset_clear_arcs_enabled 0

  # WRAPPER CONSTRAINTS
  # The clocks, drivers, loads, derates and port delays are taken from the
  # block's own constraints as OpenSTA holds them. A port delay that counts
  # from a register's clock pin inside the block, which the wrapper doesn't
  # have, gets that pin's clock arrival added, the late arrival to a max
  # delay and the early one to a min delay, as OpenSTA times them.
  write_sdc $work/block_$corner.sdc
  set source [open $work/block_$corner.sdc]
  set commands [split [string map [list "\\\n" ""] [read $source]] "\n"]
  close $source
  set arrivals [dict create]
  set boundary {}
  foreach command $commands {
    set name [lindex [split $command] 0]
    if {$name in {create_clock set_clock_uncertainty set_propagated_clock set_load set_driving_cell}
        || ($name eq "set_timing_derate" && ![string match *get_lib_cells* $command])
        || ($name eq "set_case_analysis" && [string match *get_ports* $command])} {
      lappend boundary $command
    } elseif {$name in {set_input_delay set_output_delay}} {
      if {![regexp {^(\S+) (\S+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $command \
            -> name delay clock extreme flags pin port]} {
        lappend boundary $command
        continue
      }
      if {![dict exists $arrivals $pin $extreme]} {
        dict set arrivals $pin $extreme [get_property [get_pins $pin] arrival_${extreme}_rise]
      }
      set arrival [dict get $arrivals $pin $extreme]
      set delay [expr {$name eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      lappend boundary [format "%s %.4f %s -%s %s%s" $name $delay $clock $extreme $flags $port]
    }
  }

  # The view's arcs already hold the block's derated delays, so the block
  # instance is not derated again. The wrapper's nets keep the derates,
  # because they carry the port drivers' delays as in the block.
  foreach bound {early late} {
    lappend boundary "set_timing_derate -$bound -cell_delay 1.0 \[get_cells u_block\]"
  }
  set target [open $work/wrapper_$corner.sdc w]
  puts $target [join $boundary "\n"]
  close $target
  dict for {pin sides} $arrivals {
    puts [format "Reference %s: clock arrival %.2f ps early, %.2f ps late" $pin [dict get $sides min] [dict get $sides max]]
  }

  # WRAPPER NETLIST
  # A top with the block as its only instance, every port wired straight
  # through.
  set buses [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      dict set buses [$bterm getName] {}
      dict set directions [$bterm getName] $direction
    }
  }
  set declarations {}
  set connections {}
  foreach base [lsort [dict keys $buses]] {
    set bits [dict get $buses $base]
    set range [expr {$bits eq {} ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "}]
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set target [open $work/wrapper.v w]
  puts $target "module jalousie_tfu_wrapper ([join [lsort [dict keys $buses]] {, }]);"
  puts $target [join $declarations "\n"]
  puts $target "  jalousie_tfu u_block (\n[join $connections ",\n"]\n  );"
  puts $target "endmodule"
  close $target

  set figures [group_slacks $groups]
  set target [open $work/block_$corner.txt w]
  puts $target $figures
  close $target
  puts "Block port timing at $corner written to $work"
  exit
}

# VIEW IN A WRAPPER
set views $::env(TFU_HANDOFF)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_lef $views/jalousie_tfu.lef
read_liberty $views/jalousie_tfu_$corner.lib
read_verilog $work/wrapper.v
link_design jalousie_tfu_wrapper
read_sdc $work/wrapper_$corner.sdc

set source [open $work/block_$corner.txt]
set block_figures [read $source]
close $source
set view_figures [group_slacks $groups]

# COMPARISON
# Each group's worst slack through the view equals the block's own to 1 ps.
# The SS view serves setup and the FF view hold. Inputs have separate setup
# and hold arcs, so both are compared at each corner, but each output has a
# single arc per clock edge, late in the SS view and early in the FF view.
# Output hold at SS and output setup at FF are therefore not compared.
set not_compared [dict get {slow {out hold} fast {out setup}} $corner]
puts "Port timing at $corner, worst slack in ps"
puts [format "%-12s %-6s %9s %9s %9s" group check block view "view-block"]
set mismatches {}
dict for {group checks} $block_figures {
  dict for {check block_slack} $checks {
    set view_slack [dict get $view_figures $group $check]
    if {[string match "* [lindex $not_compared 0]" $group] && $check eq [lindex $not_compared 1]} {
      set slacks [lmap slack [list $block_slack $view_slack] {
        if {$slack eq {}} {string cat -} else {format %.2f $slack}
      }]
      puts [format "%-12s %-6s %9s %9s   not compared" $group $check {*}$slacks]
      continue
    }
    if {$block_slack eq {} || $view_slack eq {}} {
      lappend mismatches "$group $check at $corner: no constrained path in the [expr {$block_slack eq {} ? "block" : "view"}]"
      continue
    }
    set difference [expr {$view_slack - $block_slack}]
    puts [format "%-12s %-6s %9.2f %9.2f %9.2f" $group $check $block_slack $view_slack $difference]
    if {abs($difference) > 1.0} {
      lappend mismatches [format "%s %s at %s: %.2f ps through the view, %.2f ps in the block" \
        $group $check $corner $view_slack $block_slack]
    }
  }
}
foreach mismatch $mismatches {
  fail $mismatch
}

if {$failures ne {}} {
  utl::error FLW 781 "[llength $failures] view timing checks failed at $corner"
}
puts "View timing at $corner matches the block"
