source $::env(ROB_COMMON_DIR)/scan_flops.tcl

# SCAN FLOPS
# The platform's scan insertion fails on ASAP7, so each flop is rebuilt as its scan twin
# under the same name, with the enable on the scan enable port and the scan input open
# until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set swapped 0
foreach candidate [scan_candidates] {
  lassign $candidate inst scan_master
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 911 "scan: $swapped flops swapped to scan flops"
