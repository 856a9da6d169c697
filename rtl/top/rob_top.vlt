`verilator_config

// The top's own scan chains are stitched on the netlist, so the RTL leaves their inputs open
lint_off -rule UNUSEDSIGNAL -file "*/rob_top.sv" -match "*'scan_in'*"
