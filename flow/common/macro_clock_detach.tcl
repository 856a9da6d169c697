# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers. Their clock pins leave the net here and join the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set lib_pin [lindex [get_lib_pins */[$master getName]/[[$iterm getMTerm] getName]] 0]
    if {[get_property $lib_pin is_clock]} {
      lappend ::macro_clock_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
utl::info FLW 951 "clock: [llength $::macro_clock_pins] SRAM clock pins taken off the tree"

# HOLD BUFFER BANDS
# The soft blockages in front of the SRAM pins were for placement only
set bands 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr bands
  }
}
utl::info FLW 954 "clock: $bands hold buffer bands opened"
