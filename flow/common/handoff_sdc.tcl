# The kit's clock gates carry their clock arc under the condition "ENA + !ENA * SE", and OpenSTA
# stops the clock there once scan_en is held at 1. Scan shift would then take the mean clock
# arrival over the ungated registers alone, so the sequential libraries are read from a copy
# without that condition, as sign-off reads them.
proc read_library {corner file} {
  if {![string match *_SEQ_* [file tail $file]]} {
    read_liberty -corner $corner $file
    return
  }
  set text [exec zcat -f $file]
  set channel [file tempfile copy [file rootname [file tail $file]]]
  puts $channel [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
  close $channel
  read_liberty -corner $corner $copy
  file delete $copy
}

# LIBRARIES AND DATABASE
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_library $corner $file
  }
}
read_db $::env(HANDOFF_DB)

# PARASITICS
read_spef -corner slow $::env(HANDOFF_PARASITICS)/SS.spef
read_spef -corner fast $::env(HANDOFF_PARASITICS)/FF.spef

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival at both corners. The
# constraints' sourced procedure finds it on the built tree at run time, and write_sdc names it as
# a plain reference pin, so the written file needs neither that procedure nor the environment.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

file mkdir [file dirname $::env(HANDOFF_OUT)]
write_sdc -no_timestamp $::env(HANDOFF_OUT)
