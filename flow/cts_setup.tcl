# CLOCK WIRES
# The platform's clock wire figure (51 ohm/um) is much above M5's, where the tree's trunks run.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well ahead of the
# registers that launch into them. Their clock pins are taken off core_clk here and hung on
# the register tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ::gsp::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst isBlock]} {
    lappend ::gsp::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
if {[llength $::gsp::sram_clock_pins] == 0} {
  utl::error FLW 950 "No SRAM clock pin on core_clk"
}
utl::info FLW 951 "Took [llength $::gsp::sram_clock_pins] SRAM clock pins off core_clk for the tree"
