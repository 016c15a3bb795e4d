# HAND-OFF TIMING VIEW AND ABSTRACT
# Run three times a corner, with CORNERS naming one corner, so that the view
# holds only that corner's delays. The block step times the layout with the
# port drivers, the lumped step times the same drivers into each input's
# view capacitance alone, and the view step writes the view from what the
# first two found, without the drivers, because write_timing_model would
# count the clock port's driver into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1

set corner [lindex $::env(CORNERS) 0]
set base $::env(OBJECTS_DIR)/jalousie_tfu_$corner
set step $::env(TFU_ABSTRACT_STEP)
if {$step ni {block lumped view} || ($step eq "view") != [info exists ::env(TFU_ABSTRACT)]} {
  utl::error FLW 787 "TFU_ABSTRACT_STEP must be block, lumped or view, and TFU_ABSTRACT set for view alone"
}
set scene [sta::cmd_scene]

# Delay in ps from each input port to each load of its net, by edge and
# extreme, for the loads that a timed edge reaches both ways. The names are
# kept without escapes, as they are matched to the SDF.
proc port_net_delays {} {
  sta::find_timing_cmd 1
  set delays [dict create]
  foreach port [all_inputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq {}} {
      continue
    }
    set port_pin [sta::get_port_pin $port]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load [dict create]
      foreach edge {rise fall} {
        foreach extreme {min max} {
          set start [get_property $port_pin arrival_${extreme}_$edge]
          set end [get_property $pin arrival_${extreme}_$edge]
          if {[string is double -strict $start] && [string is double -strict $end]
              && abs($start) < 1e9 && abs($end) < 1e9} {
            dict set load $edge $extreme [expr {$end - $start}]
          }
        }
      }
      if {[llength [concat {*}[dict values $load]]] == 8} {
        dict set delays [string map {\\ ""} [get_full_name $port]] [string map {\\ ""} [get_full_name $pin]] $load
      }
    }
  }
  return $delays
}

if {$step eq "block"} {
  # PORT SLEWS
  # Without its driver a port's wire gives its loads a slower slew than
  # sign-off finds, so the loads' slews are recorded with the port's own.
  read_spef $::env(RESULTS_DIR)/6_final.spef
  read_sdc $::env(TFU_SDC)
  set ::sta_preset_clear_arcs_enabled 0
  set target [open $base.slews.sdc w]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
    foreach side {min max} {
      foreach edge {rise fall} {
        puts $target [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" \
          $side $edge [get_property $port slew_${side}_$edge] $name]
        foreach pin $loads {
          puts $target [format "set_assigned_transition -%s -%s %.4f \[get_pins {%s}\]" \
            $side $edge [get_property $pin slew_${side}_$edge] [get_full_name $pin]]
        }
      }
    }
  }
  close $target
  puts "Port slews at $corner written to $base.slews.sdc"

  # PORT NETS WITH THEIR DRIVERS
  # The view's input capacitance is the port net's, and the driver's delay
  # into the extracted net is recorded against it.
  set caps [dict create]
  foreach port [all_inputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net ne {}} {
      dict set caps [get_full_name $port] \
        [lmap extreme {min max} {sta::capacitance_sta_ui [$net capacitance $scene $extreme]}]
    }
  }
  set target [open $base.port_nets.tcl w]
  puts $target [list set input_caps $caps]
  puts $target [list set block_delays [port_net_delays]]
  close $target
  puts "Port net delays at $corner written to $base.port_nets.tcl"
  exit
}

if {$step eq "lumped"} {
  # PORT DRIVERS INTO THE VIEW'S CAPACITANCE
  # A chip that uses the view sees each input as its pin capacitance alone,
  # so its driver is faster or slower than into the extracted net. The
  # difference goes into the port net's wire delay in the view, so that the
  # driver and the view's arcs add up to the block's own timing.
  source $base.port_nets.tcl
  read_sdc $::env(TFU_SDC)
  set ::sta_preset_clear_arcs_enabled 0
  dict for {name cap} $input_caps {
    lassign $cap low high
    set_load -subtract_pin_load -min $low [get_nets $name]
    set_load -subtract_pin_load -max $high [get_nets $name]
  }
  set lumped_delays [port_net_delays]
  set wires [dict create]
  dict for {name loads} $block_delays {
    dict for {pin edges} $loads {
      dict for {edge extremes} $edges {
        dict for {extreme delay} $extremes {
          if {![dict exists $lumped_delays $name $pin $edge $extreme]} {
            utl::error FLW 788 "$name to $pin has no $edge $extreme arrival into its view capacitance"
          }
          dict set wires $name $pin $edge $extreme \
            [expr {$delay - [dict get $lumped_delays $name $pin $edge $extreme]}]
        }
      }
    }
  }
  set target [open $base.port_wires.tcl w]
  puts $target [list set port_wires $wires]
  close $target
  puts "Port net wire delays at $corner written to $base.port_wires.tcl"
  exit
}

# CONSTRAINTS
read_sdc $::env(TFU_SDC)
source $base.slews.sdc
source $base.port_nets.tcl
source $base.port_wires.tcl

# The SDC times the assertion of rst_n through the reset synchronizer's
# asynchronous clear, under a bound from the port with no clock. In a view
# those paths would become an rst_n setup check on hclk and untimed arcs to
# the ready and valid outputs, so the clear arcs are turned off again here.
# The view keeps the recovery check of rst_n on clk.
set ::sta_preset_clear_arcs_enabled 0

# The source latency is zero at the boundary. The tree's insertion delay is
# inside the view.
set_clock_latency -source 0 [all_clocks]

# CLOCK-TO-OUTPUT BY LOAD
# write_timing_model gives each output one arc per clock edge, built from
# the latest arrival at no load and the output driver's own table, without
# derate or wire. The SS view serves setup and the FF view hold, so each
# table is measured here instead, at each load of the table's axis, from
# the latest arrival at SS and the earliest at FF. The reduced parasitics
# keep the load that they were found with, so the SPEF is read again after
# each change of load.
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set path_delay [dict get {slow max fast min} $corner]
set arrivals [dict create]
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $::env(RESULTS_DIR)/6_final.spef
  foreach edge {rise fall} {
    set paths [find_timing_paths -from [all_registers -clock_pins] -${edge}_to [all_outputs] \
      -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      set port [get_full_name [get_property $path endpoint]]
      dict lappend arrivals [list $port $edge] [get_property [lindex [get_property $path points] end] arrival]
    }
  }
}

# The SDF below is written at no output load, as write_timing_model
# expects.
set_load 0 [all_outputs]
read_spef $::env(RESULTS_DIR)/6_final.spef

# DERATES
# write_timing_model sets the derates aside, so every cell and net delay is
# derated in an SDF and annotated back, the early delays by the early
# factor and the late ones by the late factor. The check arcs carry no
# derate and stay with the delay calculator. The factors are taken from the
# constraints as OpenSTA holds them.
write_sdc $base.constraints.sdc
set source [open $base.constraints.sdc]
set cell_derates [dict create]
set net_derates [dict create]
foreach line [split [string map [list "\\\n" ""] [read $source]] "\n"] {
  if {![regexp {^set_timing_derate (.*)$} $line -> arguments]} {
    continue
  }
  if {[regexp -- {-(clock|data|rise|fall|cell_check)\M} $arguments]
      || ![regexp -- {-(early|late) .*?([0-9.]+)(\s|$)} $arguments -> side factor]} {
    utl::error FLW 785 "the view takes no derate of the form $line"
  }
  if {[regexp {get_lib_cells \{[^/\}]*/([^\}]+)\}} $arguments -> cell]} {
    dict set cell_derates $cell $side $factor
    continue
  }
  if {![string match *-net_delay* $arguments]} {
    dict set cell_derates * $side $factor
  }
  if {![string match *-cell_delay* $arguments]} {
    dict set net_derates $side $factor
  }
}
close $source
write_sdf -digits 6 -no_timestamp $base.sdf

# The wires of the input port nets take the delays of the lumped step in
# place of their own, already derated.
set port_wires_written 0
set port_wires_expected [llength [concat {*}[lmap {port wire_loads} $port_wires {dict keys $wire_loads}]]]

proc derate {line factors} {
  set derated ""
  while {[regexp -indices {\(([-0-9.]+)::([-0-9.]+)\)} $line triple early late]} {
    append derated [string range $line 0 [expr {[lindex $triple 0] - 1}]]
    append derated [format "(%.6f::%.6f)" \
      [expr {[string range $line {*}$early] * [dict get $factors early]}] \
      [expr {[string range $line {*}$late] * [dict get $factors late]}]]
    set line [string range $line [expr {[lindex $triple 1] + 1}] end]
  }
  return $derated$line
}

# The libraries give most gates a plain arc and arcs under conditions
# between the same pins, and read_sdf matches no condition to them. Each
# plain IOPATH is written with the smallest early and the largest late
# delay of its conditions, so that every parallel arc takes the values that
# sign-off would pick among them.
proc write_cell {target lines factors} {
  set paths [dict create]
  set value {\((?:[-0-9.]+::[-0-9.]+)?\)}
  foreach line $lines {
    if {[regexp "^\\s*\\(IOPATH (.*?) ($value.*)\$" $line -> key values]} {
      set triples [regexp -all -inline $value $values]
      if {![dict exists $paths $key]} {
        dict set paths $key $triples
        continue
      }
      set merged {}
      foreach old [dict get $paths $key] new $triples {
        if {$old eq "()" || $new eq "()"} {
          lappend merged [expr {$old eq "()" ? $new : $old}]
          continue
        }
        scan [string map {( "" ) "" :: " "} $old] "%f %f" old_early old_late
        scan [string map {( "" ) "" :: " "} $new] "%f %f" new_early new_late
        lappend merged [format "(%s::%s)" [expr {min($old_early, $new_early)}] [expr {max($old_late, $new_late)}]]
      }
      dict set paths $key $merged
    }
  }
  foreach line $lines {
    if {[regexp {^\s*\(COND } $line]} {
      continue
    }
    if {[regexp "^\\s*\\(IOPATH (.*?) ($value.*)\$" $line -> key]} {
      if {![dict exists $paths $key]} {
        continue
      }
      set line "    (IOPATH $key [join [dict get $paths $key]])"
      dict unset paths $key
    }
    if {[regexp {^(\s*)\(INTERCONNECT (\S+) (\S+) } $line -> indent from to]
        && [dict exists $::port_wires [string map {\\ ""} $from] [string map {\\ ""} $to]]} {
      set wire [dict get $::port_wires [string map {\\ ""} $from] [string map {\\ ""} $to]]
      set line "${indent}(INTERCONNECT $from $to"
      foreach edge {rise fall} {
        append line [format " (%.6f::%.6f)" [dict get $wire $edge min] [dict get $wire $edge max]]
      }
      append line ")"
      incr ::port_wires_written
    } elseif {[regexp {^\s*\((IOPATH|INTERCONNECT) } $line]} {
      set line [derate $line [expr {[string match *INTERCONNECT* $line] ? $::net_derates : $factors}]]
    }
    puts $target $line
  }
}

set source [open $base.sdf]
set target [open $base.derated.sdf w]
set cell_lines {}
set factors $net_derates
set timing_check 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*\(CELL\s*$} $line]} {
    write_cell $target $cell_lines $factors
    set cell_lines {}
  }
  if {[regexp {\(CELLTYPE "([^"]+)"\)} $line -> cell_type]} {
    set factors [dict get $cell_derates [expr {[dict exists $cell_derates $cell_type] ? $cell_type : "*"}]]
  }
  if {[regexp {^\s*\(TIMINGCHECK\s*$} $line]} {
    set timing_check 1
  }
  if {!$timing_check} {
    lappend cell_lines $line
  } elseif {[regexp {^\s*\)\s*$} $line]} {
    set timing_check 0
  }
}
write_cell $target $cell_lines $factors
close $source
close $target
if {$port_wires_written != $port_wires_expected} {
  utl::error FLW 789 "$port_wires_written of $port_wires_expected input port wires found in the SDF"
}
read_sdf $base.derated.sdf
report_annotated_delay -cell -net

# INPUT CAPACITANCE
# write_timing_model gives each input one capacitance, the port net's
# largest. The cells' pins have a smaller capacitance for early paths, which
# sign-off uses for the port driver's early delay, so each input gets the
# net's range from the block step as well. Without it the clock port's
# driver was 1.8 ps late on early paths at SS.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}

set view_dir $::env(TFU_HANDOFF)
file mkdir $view_dir
set lib_file $view_dir/jalousie_tfu_$corner.lib
write_timing_model -library_name jalousie_tfu_$corner $lib_file
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/jalousie_tfu.lef
}

# MEASURED CLOCK-TO-OUTPUT
# The tables count the chip's load alone, because the measured arrivals
# already carry the block's own wire and pins. The output pins therefore
# get no capacitance of their own.
set source [open $lib_file]
set lib_lines [split [read $source] "\n"]
close $source
set target [open $lib_file w]
set pin ""
set direction ""
set timing_type ""
set edge ""
foreach line $lib_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set direction ""
  }
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
    set direction ""
  }
  regexp {^\s*direction\s*:\s*(\S+)\s*;} $line -> direction
  if {$direction eq "output" && [regexp {^(\s*capacitance\s*:\s*)[-0-9.]+;} $line -> head]} {
    set line "${head}0.0000;"
  }
  if {$direction eq "input" && $pin ni [concat {""} $supplies] && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
    if {![dict exists $input_caps $pin]} {
      utl::error FLW 786 "input $pin has no net in the block"
    }
    lassign [dict get $input_caps $pin] low high
    set line [format "%scapacitance : %.4f;" $indent $high]
    foreach edge {rise fall} {
      append line [format "\n%s%s_capacitance : %.4f;\n%s%s_capacitance_range (%.4f, %.4f);" \
        $indent $edge $high $indent $edge $low $high]
    }
  }
  regexp {timing_type\s*:\s*(\S+)\s*;} $line -> timing_type
  regexp {^\s*cell_(rise|fall)\(} $line -> edge
  if {$timing_type eq "rising_edge" && $edge ne ""} {
    if {[regexp {index_1\("([^"]+)"\)} $line -> index]
        && [lmap value [split $index ","] {expr {double($value)}}] ne [lmap value $loads {expr {double($value)}}]} {
      utl::error FLW 783 "$pin has clock-to-output loads $index, not $loads"
    }
    if {[regexp {^(.*values\(")[^"]+("\).*)$} $line -> head tail]} {
      if {![dict exists $arrivals [list $pin $edge]]} {
        utl::error FLW 784 "$pin has a clock-to-output arc but no $edge path from a register"
      }
      set line $head[join [lmap value [dict get $arrivals [list $pin $edge]] {format %.5f $value}] ", "]$tail
      set edge ""
    }
  }
  puts $target $line
}
close $target
