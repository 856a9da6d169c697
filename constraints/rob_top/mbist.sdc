current_design rob_top

# CLOCKS
# Core, register port and TAP clocks come from unrelated sources
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name rp_clk -period 4000 [get_ports rp_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks {clk rp_clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk rp_clk tck}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The attribute SRAM view is typical only, so it takes twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# The slices' timing views (write_timing_model) have one table for each clock-to-output arc, at
# or after the latest arrival: at SS it lies 21 to 56 ps after the earliest one (up to 12.7% of
# the arc), at FF 10 to 28.5 ps (11.7%), where flat timing reads the earliest. The early derate on the views
# covers that for hold at the top: 0.95 x (1 - 0.127) = 0.83, rounded down. Setup keeps the
# cells' late derate, which the latest arrival already makes pessimistic.
set_timing_derate -early 0.82 -cell_delay [get_lib_cells */rob_slice]

# SLEW
# The slices' views carry no slew limit at their inputs, whose first cells have the kit's 320 ps.
# Unbounded, the top's wires into them reached 677 ps at SS, 37 such pins broke the cells' limit
# in flat timing, and the views' setup and hold at those pins, which do not depend on slew, were
# 160 ps too kind on a scan input. The limit holds every pin of the top to the cells' own.
set_max_transition 320 [current_design]

# MODE
# MBIST runs at speed with scan off. The engines take the SRAMs through a select that a
# register holds, so the functional paths into the SRAMs stay timed beside the MBIST ones.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE PORTS
set core [at_mean_arrival clk]

# Shader returns come from the far side of the die
set_input_delay {*}$core -max 500 [get_ports {sr*_valid sr*_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {sr*_valid sr*_data[*]}]
set_output_delay {*}$core -max 500 [get_ports sr*_ready]
set_output_delay {*}$core -min 0 [get_ports sr*_ready]

set_input_delay {*}$core -max 450 [get_ports {al*_valid al*_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {al*_valid al*_data[*]}]
set_output_delay {*}$core -max 450 [get_ports al*_ready]
set_output_delay {*}$core -min 0 [get_ports al*_ready]

# Blend units abut the south edge
set_input_delay {*}$core -max 400 [get_ports {bo*_ready cp*_valid cp*_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {bo*_ready cp*_valid cp*_data[*]}]
set_output_delay {*}$core -max 400 [get_ports {bo*_valid bo*_data[*] cp*_ready}]
set_output_delay {*}$core -min 0 [get_ports {bo*_valid bo*_data[*] cp*_ready}]

# REGISTER PORT
set port [at_mean_arrival rp_clk]
set_input_delay {*}$port -max 2000 [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
set_input_delay {*}$port -min 0 [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
set_output_delay {*}$port -max 2000 [get_ports {rp_ack rp_rdata[*]}]
set_output_delay {*}$port -min 0 [get_ports {rp_ack rp_rdata[*]}]

# TAP
# The tester changes TMS and TDI at the falling edge of TCK, half a period after the rise, and
# their cable and probe add up to 2 ns. TDO leaves at the falling edge and the tester takes 5 ns of
# the half period before the next rise, cable and probe included.
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 12000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 10000 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 5000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# SCAN PORTS
# The chains take 40% of the clock period here, as the other core ports do. The slices' timing
# views time their scan inputs whatever scan_en holds. Chains 0 to 18 shift on clk and chain 19
# on rp_clk.
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend scan_core_in "scan_in\[$chain\]"
  lappend scan_core_out "scan_out\[$chain\]"
}
set scan_core_in [get_ports $scan_core_in]
set scan_core_out [get_ports $scan_core_out]
set scan_port_in [get_ports {scan_in[19]}]
set scan_port_out [get_ports {scan_out[19]}]
set_input_delay {*}$core -max 400 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 400 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$port -max 1600 $scan_port_in
set_input_delay {*}$port -min 0 $scan_port_in
set_output_delay {*}$port -max 1600 $scan_port_out
set_output_delay {*}$port -min 0 $scan_port_out

# With scan_en held low every scan flop takes D, and the scan inputs reach only the scan flops' SI
# pins, so no setup path from them is real in this mode; hold stays timed. The slices' views keep
# a setup arc at every scan input whatever scan_en holds, and flat timing reads the real one, 45 to
# 108 ps over the cycle on the long wires into the slices. The flat timing script checks the
# premise: every endpoint that a scan input reaches is an SI pin whose flop has SE held at 0.
set_false_path -setup -from [get_ports {scan_in[*]}]

# RESETS
# rst_n and rp_rst_n enter two-flop synchronizers in their own clocks, so only the wire to the
# first stage is bounded and no hold check applies
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n rp_rst_n}]
set_false_path -hold -from [get_ports {rst_n rp_rst_n}]

# trst_n clears the TAP flops directly and acts with TCK stopped, so its recovery is bounded
# by the wire alone and its removal is not checked
set_max_delay 1000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# REGISTER PORT CROSSINGS
# The request crosses into clk and the acknowledge and busy levels back into rp_clk through
# two-flop synchronizers. Address, write data and read data are held in their launching
# registers until the handshake that qualifies them has crossed, so each path is bounded to
# keep the wire delay within one clk cycle and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]

# MBIST CROSSINGS
# The run level crosses from tck into clk through a synchronizer. Done crosses back through a
# synchronizer, and the fail vector is held from the end of the run until the level falls.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
