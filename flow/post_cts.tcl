# BRANCH SPLIT
# A branch is split in two at the median of its loads along its longer side,
# and the half away from the driver gets a buffer of the same type at its
# centroid, fed from the same net, so that every load keeps its number of
# buffer levels.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# A buffer of the driver's type at the loads' centroid, fed from the
# driver's input net, takes over the loads
proc add_twin {driver loads} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  set name "[$driver getName]_far"
  while {[$block findInst $name] ne "NULL"} {
    append name _far
  }
  set twin [odb::dbInst_create $block [$driver getMaster] $name]
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block "${name}_net"]
  $far_net setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $far_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $far_net
  }
  puts [format "%s: %d loads moved to %s at %.1f, %.1f" [$driver getName] [llength $loads] \
    $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc split_branch {net loads} {
  set driver [[driver_of $net] getInst]
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set coordinates {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend coordinates [lindex [list $x $y] $axis]
  }
  set median [lindex [lsort -real $coordinates] [expr {[llength $coordinates] / 2}]]
  set driver_coordinate [lindex [$driver getLocation] $axis]
  set far_loads {}
  foreach iterm $loads coordinate $coordinates {
    if {($driver_coordinate < $median) == ($coordinate >= $median)} {
      lappend far_loads $iterm
    }
  }
  if {[llength $far_loads] > 0} {
    add_twin $driver $far_loads
  }
}

# CLOCK PIN BUFFERS
# Each clock port drives one buffer beside its pin, which drives the root of
# the tree. Without it the port net ran 73 um to two root buffers, the
# chip's driver saw its whole wire, and the hand-off views, whose pin is one
# lumped capacitance, timed that driver up to 5 ps away from the block
# (runs 015 and 016). The tree builder would not build behind a buffer that
# was there before it, so the buffer is added here.
foreach port {clk hclk} {
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu / 2), [$core xMax] - $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  set pin_buffer [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net $port \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_pin]
  set root_net [[[$block findInst [get_full_name $pin_buffer]] findITerm Y] getNet]
  $root_net setSigType CLOCK
  puts "[get_full_name $pin_buffer] beside the $port pin drives [$root_net getName]"
}

# FAR CLOCK GATES
# The builder treats a clock gate as a sink and may feed it from a buffer
# 20 to 35 um away. The fill register's gate was fed over 35 um, and its
# registers were the latest of the tree, 70 ps after the earliest at SS
# (run 014). A gate more than 20 um from its buffer gets a buffer of the
# same type beside it, fed from the same net, so that its level count stays.
# A buffer whose every load is a far gate is left as it is. It sits among
# its gates, and twins fed from its input would only move all of their
# wires onto that one net, which made three gates up to 30 ps later than
# through the buffer (run 019).
set far_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set driver_pin [driver_of [$clock_pin getNet]]
  if {$driver_pin eq "" || ![regexp {^BUF} [[[$driver_pin getInst] getMaster] getName]]} {
    continue
  }
  set driver [$driver_pin getInst]
  lassign [$driver getLocation] driver_x driver_y
  lassign [$inst getLocation] gate_x gate_y
  if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) > 20 * $dbu} {
    dict lappend far_gates [$driver getName] $clock_pin
  }
}
dict for {name clock_pins} $far_gates {
  set driver [$block findInst $name]
  set load_count [expr {[llength [[[$driver findITerm Y] getNet] getITerms]] - 1}]
  if {[llength $clock_pins] == $load_count} {
    puts "$name: all $load_count loads are far clock gates, kept"
    continue
  }
  foreach clock_pin $clock_pins {
    add_twin $driver [list $clock_pin]
  }
}

# WIDE BRANCHES
# The tree builder stops its H-tree at the quadrants, so a quadrant buffer can
# drive a dozen leaf buffers spread across a quarter of the core. The far
# leaves then see a slow wire-dominated edge, and branches of 12 leaves or
# more are split.
set pending [list [$block findNet clk]]
set wide_branches {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set buffer_loads {}
  set other_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|CLKBUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      # A buffer or inverter without a load is the builder's dummy load, which stays.
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        lappend buffer_loads $iterm
        lappend pending $output_net
      }
    } else {
      incr other_loads
    }
  }
  if {$other_loads == 0 && [llength $buffer_loads] >= 12} {
    lappend wide_branches [list $net $buffer_loads]
  }
}
foreach branch $wide_branches {
  split_branch {*}$branch
}

global_connect

# BANK CLOCK PINS
# Each bank gets a clock buffer of its own beside its clock pin, fed from the
# net that feeds the ungated leaf buffer of the register tree nearest to the
# bank. The bank is then clocked with its neighbouring registers, and its
# 25 fF pin does not slow the branch. A gated branch would stop the bank
# during a stall, when the held address must still be read.
set leaf_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|CLKBUF|HB)} $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
      set drives_flops 1
    }
  }
  if {$drives_flops && $net ne [$block findNet clk]} {
    lappend leaf_nets $net
  }
}
if {[llength $leaf_nets] == 0} {
  utl::error FLW 740 "No ungated leaf net of the clock tree was found"
}

set placements {}
foreach entry $::tfu_bank_clock_pins {
  set iterm [lindex $entry 0]
  set bank [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_buffer ""
  set best_distance 0
  foreach net $leaf_nets {
    set buffer [[driver_of $net] getInst]
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_buffer eq "" || $distance < $best_distance} {
      set best_buffer $buffer
      set best_distance $distance
    }
  }
  $iterm connect [[$best_buffer findITerm A] getNet]

  # The buffer goes just outside the bank, on the side of its pins.
  set bank_box [$bank getBBox]
  if {$pin_x < ([$bank_box xMin] + [$bank_box xMax]) / 2} {
    set buffer_x [expr {([$bank_box xMin] - round(3.0 * $dbu)) / double($dbu)}]
  } else {
    set buffer_x [expr {([$bank_box xMax] + round(1.5 * $dbu)) / double($dbu)}]
  }
  lappend placements [list $bank $best_buffer $buffer_x [expr {$pin_y / double($dbu)}]]
}

# The resizer works from parasitics, which must see the new connections.
estimate_parasitics -placement
set bank_index 0
foreach placement $placements {
  lassign $placement bank leaf_buffer buffer_x buffer_y
  set buffer [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
    -load_pins [list [sta::find_pin "[$bank getName]/clk"]] -location [list $buffer_x $buffer_y] \
    -buffer_name bank_clock_buffer_$bank_index -net_name bank_clock_$bank_index]
  puts "[$bank getName] clocked by [get_full_name $buffer] beside [$leaf_buffer getName]"
  incr bank_index
}
detailed_placement

# THROUGH-BUS STRIP BRANCHES
# The builder fed the ten leaf buffers of the south strip from a quadrant
# buffer beside the bank block, 45 um away across the banks, and the strip's
# registers were the latest of the tree, 44 ps after the mean at SS. The
# leaves in a strip that hang on a buffer outside it get a buffer of the
# same type of their own at their centroid, fed from the same net. The
# banks keep their buffers on the branch beside them.
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend bank_boxes [$inst getBBox]
  }
}
# The hook is sourced inside a procedure, so the bounds are global.
set ::block_west [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box xMin}]]
set ::block_east [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box xMax}]]
set ::block_south [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box yMin}]]
set ::block_north [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box yMax}]]
proc in_strip {x y} {
  expr {$x >= $::block_west && $x <= $::block_east && ($y < $::block_south || $y > $::block_north)}
}

set strip_branches {}
set pending [list [$block findNet clk]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set strip_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend pending [[$inst findITerm Y] getNet]
      lassign [$iterm getAvgXY] found x y
      if {[in_strip $x $y] && ![string match bank_clock_buffer* [$inst getName]]} {
        lappend strip_loads $iterm
      }
    }
  }
  set driver [driver_of $net]
  if {$driver eq "" || [llength $strip_loads] < 2} {
    continue
  }
  set driver [$driver getInst]
  lassign [$driver getLocation] x y
  if {[regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]] && ![in_strip $x $y]} {
    lappend strip_branches [list $driver $strip_loads]
  }
}
foreach branch $strip_branches {
  add_twin {*}$branch
}

# LEAF BUFFERS
# The builder's H-trees for gated branches end in leaf buffers at the tree's
# grid points, up to 38 um from the registers they drive. Leaves 38 and
# 29 um away gave 67 and 70 ps of slew at their clock pins at TT, against
# sign-off's 60 ps. A leaf buffer more than 15 um from its registers'
# centroid is moved there, with the builder's dummy loads on its net.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  set dummies {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend sinks $iterm
    } elseif {[[$inst getMaster] isBlock]} {
      incr others
    } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] eq "NULL"} {
      lappend dummies $inst
    } else {
      incr others
    }
  }
  if {[llength $sinks] == 0 || $others > 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / [llength $sinks])}]
  set y [expr {round($sum_y / [llength $sinks])}]
  set buffer [$driver getInst]
  lassign [$buffer getLocation] buffer_x buffer_y
  set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
  if {$distance > 15 * $dbu} {
    foreach inst [concat [list $buffer] $dummies] {
      $inst setLocation $x $y
    }
    puts [format "%s moved %.1f um to its %d registers" [$buffer getName] [expr {$distance / double($dbu)}] [llength $sinks]]
  }
}
detailed_placement
global_connect

# REGISTERS ACROSS A BANK
# A leaf wire can't cross a bank below M5, and the through-bus takes M5 and
# M7 over the bank block, so a leaf net with registers on both sides of a
# bank was routed round the end of the bank row. Two rotate select
# registers in the other channel from their leaf buffer got 80 um of M2 and
# M3 and 60.05 ps of clock-pin slew at TT (run 031). The registers of a leaf
# net that lie on the other side of a bank from its buffer get a buffer of
# the same type of their own there. Where none lies on the buffer's side,
# the buffer moves to its largest group.
proc bank_side {x y} {
  set side 0
  set in_rows 0
  foreach box $::bank_boxes {
    if {$y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set in_rows 1
    if {[$box xMax] <= $x} {
      incr side
    } elseif {[$box xMin] < $x} {
      return ""
    }
  }
  expr {$in_rows ? $side : ""}
}
set ::bank_boxes $bank_boxes

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
}

set bank_crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set driver_side [bank_side $x $y]
  if {$driver_side eq ""} {
    continue
  }
  set near_loads 0
  set far_sides [dict create]
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      if {![$master isBlock] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] eq "NULL"} {
        lappend dummies $inst
      } else {
        incr near_loads
      }
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set side [bank_side $x $y]
    if {$side eq "" || $side == $driver_side} {
      incr near_loads
    } else {
      dict lappend far_sides $side $iterm
    }
  }
  if {[dict size $far_sides] == 0} {
    continue
  }
  if {$near_loads == 0} {
    set kept_side ""
    dict for {side loads} $far_sides {
      if {$kept_side eq "" || [llength $loads] > [llength [dict get $far_sides $kept_side]]} {
        set kept_side $side
      }
    }
    set kept_loads [dict get $far_sides $kept_side]
    dict unset far_sides $kept_side
    lassign [centroid $kept_loads] x y
    foreach inst [concat [list [$driver getInst]] $dummies] {
      $inst setLocation $x $y
    }
    puts [format "%s moved to its %d registers across a bank" [[$driver getInst] getName] [llength $kept_loads]]
  }
  dict for {side loads} $far_sides {
    lappend bank_crossings [list [$driver getInst] $loads]
  }
}
foreach crossing $bank_crossings {
  add_twin {*}$crossing
}
detailed_placement
global_connect

# TIMING AFTER THE TREE
# Port budgets count from the register nearest the mean clock arrival, which
# exists only once the tree is built, so the constraints are read again before
# repair. The register is chosen when they are read, so the wires are
# estimated first. Read on the bare netlist, the choice was 22 ps early at the
# fast corner, and every input got that much hold delay too many.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TFU_SDC)

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
