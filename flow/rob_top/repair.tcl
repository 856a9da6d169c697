# REPAIR BY MODE
# The flow's constraints leave scan_en and test_mode free, so that one hold repair covers the
# functional and the shift paths. A free test_mode gives setup paths that no mode has (134 ps over
# the cycle into the slices' test_mode pins), on which the setup repair spent itself and which hid
# from the hold repair what its buffers cost in setup. test_mode is held low throughout, setup is
# repaired with scan_en held low as in the functional and MBIST modes, whose constraints are
# otherwise the same, and hold with scan_en free, which covers the shift paths too.
set ::repair_by_mode 1
proc repair_by_mode {} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  repair_timing_helper -setup
  report_worst_slack -max -digits 1
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_hold_by_mode
}

proc repair_hold_by_mode {} {
  set_case_analysis 0 [get_ports test_mode]
  repair_timing_helper -hold
  unset_case_analysis [get_ports test_mode]

  # The hold buffers must leave functional setup where it was
  report_by_mode
}

# Setup and hold as the repair sees them. With both pins free the worst setup is a test_mode path
# of about -320 ps that no mode has.
proc report_by_mode {} {
  set_case_analysis 0 [get_ports test_mode]
  report_worst_slack -min -digits 1
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max -digits 1
  unset_case_analysis [get_ports {scan_en test_mode}]
}
