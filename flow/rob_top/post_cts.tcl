# The two tables of each half face each other across one channel, and each table's clock pin
# has a buffer of its own level with the leaves
set ::macro_clock_own_leaf 1
set ::macro_clock_buffer BUFx12_ASAP7_75t_L
source [file join [file dirname [info script]] repair.tcl]
set ::clock_balance_script [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] clock_leaf_place.tcl]
source $::env(ROB_COMMON_DIR)/post_cts.tcl
source [file join [file dirname [info script]] pin_landing.tcl]
