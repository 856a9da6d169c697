source $::env(ROB_COMMON_DIR)/post_cts.tcl
source [file join [file dirname [info script]] pin_landing.tcl]
