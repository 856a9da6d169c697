`verilator_config

// Scan chains are stitched on the netlist, so the RTL leaves the chain inputs open
lint_off -rule UNUSEDSIGNAL -file "*/rob_slice.sv" -match "*'scan_in'*"
