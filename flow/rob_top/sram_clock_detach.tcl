# ATTRIBUTE SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers. Their clock pins leave the net here and join the register tree once it is built.
# The slices' clk pins go to the trunk that clock_trunk.tcl builds from the clk port.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set iterm [$inst findITerm clk]
  lappend ::macro_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
utl::info FLW 961 "clock: [llength $::macro_clock_pins] attribute SRAM clock pins taken off the tree"

source [file join [file dirname [info script]] clock_trunk.tcl]
