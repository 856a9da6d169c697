# The two tables of each half face each other across one channel
set ::macro_clock_own_leaf 1
source [file join [file dirname [info script]] repair.tcl]
source $::env(ROB_COMMON_DIR)/post_cts.tcl
source [file join [file dirname [info script]] pin_landing.tcl]
