# CLOCK WIRES
# The tree's wires are estimated on M3, between M5's 19 ohm/um and the
# platform's 51 ohm/um average, which makes the tree over-buffered. The
# routed tree runs on M5 to M7 but reaches every load through a via stack,
# and its extracted nets came to about 36 ohm/um. Estimated on M5, two long
# branch wires were 38 ps slower routed than estimated, and the global skew
# at SS rose from 58.6 ps at the tree to 86.3 ps routed (run 030); on M3 it
# was 56.2 ps routed on the same placement.
set_wire_rc -clock -layer M3

# BANK CLOCK PINS
# The tree builder would give the banks a macro tree of their own, clocked
# well ahead of the registers that launch their addresses and capture their
# data. The banks leave the clock net here and are hung on the register tree
# after it is built.
set ::tfu_bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::tfu_bank_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Bank clock pins taken off the clock net: [llength $::tfu_bank_clock_pins]"
