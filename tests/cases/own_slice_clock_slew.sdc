# Functional slice constraints with a 40 ps clock-path transition limit, under the slew of the slice's tree
source [file dirname [info script]]/../../constraints/rob_slice/func.sdc
set_max_transition -clock_path 40 [get_clocks clk]
