# Functional constraints with 500 ps of setup uncertainty on clk, which no register path meets
source [file dirname [info script]]/../../constraints/rob_top/func.sdc
set_clock_uncertainty -setup 500 [get_clocks clk]
