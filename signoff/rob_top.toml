include = "signoff/rob_top.limits.toml"
design = "designs/rob_top.json"

[vars]
slice_views = "build/rob_slice/results/asap7/rob_slice/base"

[files]
synth = "build/rob_top/results/asap7/rob_top/base/1_2_yosys.v"
odb = "build/rob_top/results/asap7/rob_top/base/6_final.odb"
gds = "build/rob_top/results/asap7/rob_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rob_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rob_top/mbist.sdc"]

# DERIVED PORT BUDGETS
# The tester changes TMS and TDI at the falling edge of TCK behind 2 ns of cable and probe, and
# takes 5 ns before the rise to sample TDO
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "mbist"]
input_ns = [10.0, 12.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# The tester drives and strobes the chains at half the shift period. In the other modes the
# chains take 40% of the period, as the core ports do, since the slices' timing views time their
# scan inputs whatever scan_en holds.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# SLICE
# The hardened slice, placed four times, with the views that the slice flow writes. Before the
# slice is routed, -D slice_views=DIR points them at a placed slice's views.
[[macro]]
name = "rob_slice"
lef = "$slice_views/rob_slice.lef"
gds = "$slice_views/6_final.gds"
lib = { slow = "$slice_views/rob_slice_slow.lib", typical = "$slice_views/rob_slice_typ.lib", fast = "$slice_views/rob_slice_fast.lib" }

# SRAMS
# Run-time copies of the platform's views without internal power and leakage, so that the
# specification's macro power is each macro's whole power. They are typical only and stand
# for every corner. The slice's two kinds sit inside the slices.
[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/rob_top/lib/fakeram_256x64.lib", typical = "build/rob_top/lib/fakeram_256x64.lib", fast = "build/rob_top/lib/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = { slow = "build/rob_slice/lib/fakeram7_128x64.lib", typical = "build/rob_slice/lib/fakeram7_128x64.lib", fast = "build/rob_slice/lib/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
lib = { slow = "build/rob_slice/lib/fakeram7_256x34.lib", typical = "build/rob_slice/lib/fakeram7_256x34.lib", fast = "build/rob_slice/lib/fakeram7_256x34.lib" }
model = ["tb/models/fakeram7_256x34.sv"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, synchronized in clk and used as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["rp_rst_n"]
reason = "register port reset, synchronized in rp_clk and used as a synchronous reset"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asks TRST to act without TCK, so it clears the TAP flops directly; it is released with TMS high, where every TAP flop keeps its reset value at the next TCK edge"

# REGISTER PORT
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.port_request"]
reason = "four-phase request from rp_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack", "u_regs.core_busy"]
reason = "acknowledge and busy levels from clk back into rp_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write", "u_regs.held_address", "u_regs.held_data"]
reason = "held in rp_clk from the request until the acknowledge falls, captured in clk behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data"]
reason = "held in clk while the synchronized request is high, captured in rp_clk behind the synchronized acknowledge"

# MBIST
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run_level"]
reason = "MBIST run level from tck into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_seq.done_q"]
reason = "MBIST done from clk back into tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_seq.fail_q"]
reason = "fail vector loaded once at the end of the run and gated in tck by the synchronized done"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops after floorplan and stitched into chains 16 to 19 after global placement, and the RTL leaves those chain ports open or tied low"

# POWER
# The workload's steady window, which the run prints as virus_start_ns and virus_end_ns: every
# view issues each cycle and every SRAM is at its full access rate
[power]
from_ns = 4291.0
to_ns = 6303.0

# Bumps, written by flow/rob_top/sources.tcl (make top-sources) from the die size and the M9
# straps of the floorplan
# Do not edit below this line by hand.
sources.VDD = [
  ["M9", 24.700, 13.235],
  ["M9", 24.700, 15.235],
  ["M9", 24.700, 17.235],
  ["M9", 24.700, 19.235],
  ["M9", 24.700, 21.235],
  ["M9", 24.700, 23.235],
  ["M9", 24.700, 25.235],
  ["M9", 24.700, 27.235],
  ["M9", 19.500, 13.235],
  ["M9", 19.500, 15.235],
  ["M9", 19.500, 17.235],
  ["M9", 19.500, 19.235],
  ["M9", 19.500, 21.235],
  ["M9", 19.500, 23.235],
  ["M9", 19.500, 25.235],
  ["M9", 19.500, 27.235],
  ["M9", 14.300, 13.235],
  ["M9", 14.300, 15.235],
  ["M9", 14.300, 17.235],
  ["M9", 14.300, 19.235],
  ["M9", 14.300, 21.235],
  ["M9", 14.300, 23.235],
  ["M9", 14.300, 25.235],
  ["M9", 14.300, 27.235],
  ["M9", 24.700, 109.235],
  ["M9", 24.700, 111.235],
  ["M9", 24.700, 113.235],
  ["M9", 24.700, 115.235],
  ["M9", 24.700, 117.235],
  ["M9", 24.700, 119.235],
  ["M9", 24.700, 121.235],
  ["M9", 24.700, 123.235],
  ["M9", 19.500, 109.235],
  ["M9", 19.500, 111.235],
  ["M9", 19.500, 113.235],
  ["M9", 19.500, 115.235],
  ["M9", 19.500, 117.235],
  ["M9", 19.500, 119.235],
  ["M9", 19.500, 121.235],
  ["M9", 19.500, 123.235],
  ["M9", 14.300, 109.235],
  ["M9", 14.300, 111.235],
  ["M9", 14.300, 113.235],
  ["M9", 14.300, 115.235],
  ["M9", 14.300, 117.235],
  ["M9", 14.300, 119.235],
  ["M9", 14.300, 121.235],
  ["M9", 14.300, 123.235],
  ["M9", 24.700, 205.235],
  ["M9", 24.700, 207.235],
  ["M9", 24.700, 209.235],
  ["M9", 24.700, 211.235],
  ["M9", 24.700, 213.235],
  ["M9", 24.700, 215.235],
  ["M9", 24.700, 217.235],
  ["M9", 24.700, 219.235],
  ["M9", 19.500, 205.235],
  ["M9", 19.500, 207.235],
  ["M9", 19.500, 209.235],
  ["M9", 19.500, 211.235],
  ["M9", 19.500, 213.235],
  ["M9", 19.500, 215.235],
  ["M9", 19.500, 217.235],
  ["M9", 19.500, 219.235],
  ["M9", 14.300, 205.235],
  ["M9", 14.300, 207.235],
  ["M9", 14.300, 209.235],
  ["M9", 14.300, 211.235],
  ["M9", 14.300, 213.235],
  ["M9", 14.300, 215.235],
  ["M9", 14.300, 217.235],
  ["M9", 14.300, 219.235],
  ["M9", 71.500, 61.235],
  ["M9", 71.500, 63.235],
  ["M9", 71.500, 65.235],
  ["M9", 71.500, 67.235],
  ["M9", 71.500, 69.235],
  ["M9", 71.500, 71.235],
  ["M9", 71.500, 73.235],
  ["M9", 71.500, 75.235],
  ["M9", 66.300, 61.235],
  ["M9", 66.300, 63.235],
  ["M9", 66.300, 65.235],
  ["M9", 66.300, 67.235],
  ["M9", 66.300, 69.235],
  ["M9", 66.300, 71.235],
  ["M9", 66.300, 73.235],
  ["M9", 66.300, 75.235],
  ["M9", 61.100, 61.235],
  ["M9", 61.100, 63.235],
  ["M9", 61.100, 65.235],
  ["M9", 61.100, 67.235],
  ["M9", 61.100, 69.235],
  ["M9", 61.100, 71.235],
  ["M9", 61.100, 73.235],
  ["M9", 61.100, 75.235],
  ["M9", 71.500, 157.235],
  ["M9", 71.500, 159.235],
  ["M9", 71.500, 161.235],
  ["M9", 71.500, 163.235],
  ["M9", 71.500, 165.235],
  ["M9", 71.500, 167.235],
  ["M9", 71.500, 169.235],
  ["M9", 71.500, 171.235],
  ["M9", 66.300, 157.235],
  ["M9", 66.300, 159.235],
  ["M9", 66.300, 161.235],
  ["M9", 66.300, 163.235],
  ["M9", 66.300, 165.235],
  ["M9", 66.300, 167.235],
  ["M9", 66.300, 169.235],
  ["M9", 66.300, 171.235],
  ["M9", 61.100, 157.235],
  ["M9", 61.100, 159.235],
  ["M9", 61.100, 161.235],
  ["M9", 61.100, 163.235],
  ["M9", 61.100, 165.235],
  ["M9", 61.100, 167.235],
  ["M9", 61.100, 169.235],
  ["M9", 61.100, 171.235],
  ["M9", 123.500, 13.235],
  ["M9", 123.500, 15.235],
  ["M9", 123.500, 17.235],
  ["M9", 123.500, 19.235],
  ["M9", 123.500, 21.235],
  ["M9", 123.500, 23.235],
  ["M9", 123.500, 25.235],
  ["M9", 123.500, 27.235],
  ["M9", 118.300, 13.235],
  ["M9", 118.300, 15.235],
  ["M9", 118.300, 17.235],
  ["M9", 118.300, 19.235],
  ["M9", 118.300, 21.235],
  ["M9", 118.300, 23.235],
  ["M9", 118.300, 25.235],
  ["M9", 118.300, 27.235],
  ["M9", 113.100, 13.235],
  ["M9", 113.100, 15.235],
  ["M9", 113.100, 17.235],
  ["M9", 113.100, 19.235],
  ["M9", 113.100, 21.235],
  ["M9", 113.100, 23.235],
  ["M9", 113.100, 25.235],
  ["M9", 113.100, 27.235],
  ["M9", 123.500, 109.235],
  ["M9", 123.500, 111.235],
  ["M9", 123.500, 113.235],
  ["M9", 123.500, 115.235],
  ["M9", 123.500, 117.235],
  ["M9", 123.500, 119.235],
  ["M9", 123.500, 121.235],
  ["M9", 123.500, 123.235],
  ["M9", 118.300, 109.235],
  ["M9", 118.300, 111.235],
  ["M9", 118.300, 113.235],
  ["M9", 118.300, 115.235],
  ["M9", 118.300, 117.235],
  ["M9", 118.300, 119.235],
  ["M9", 118.300, 121.235],
  ["M9", 118.300, 123.235],
  ["M9", 113.100, 109.235],
  ["M9", 113.100, 111.235],
  ["M9", 113.100, 113.235],
  ["M9", 113.100, 115.235],
  ["M9", 113.100, 117.235],
  ["M9", 113.100, 119.235],
  ["M9", 113.100, 121.235],
  ["M9", 113.100, 123.235],
  ["M9", 123.500, 205.235],
  ["M9", 123.500, 207.235],
  ["M9", 123.500, 209.235],
  ["M9", 123.500, 211.235],
  ["M9", 123.500, 213.235],
  ["M9", 123.500, 215.235],
  ["M9", 123.500, 217.235],
  ["M9", 123.500, 219.235],
  ["M9", 118.300, 205.235],
  ["M9", 118.300, 207.235],
  ["M9", 118.300, 209.235],
  ["M9", 118.300, 211.235],
  ["M9", 118.300, 213.235],
  ["M9", 118.300, 215.235],
  ["M9", 118.300, 217.235],
  ["M9", 118.300, 219.235],
  ["M9", 113.100, 205.235],
  ["M9", 113.100, 207.235],
  ["M9", 113.100, 209.235],
  ["M9", 113.100, 211.235],
  ["M9", 113.100, 213.235],
  ["M9", 113.100, 215.235],
  ["M9", 113.100, 217.235],
  ["M9", 113.100, 219.235],
  ["M9", 170.300, 61.235],
  ["M9", 170.300, 63.235],
  ["M9", 170.300, 65.235],
  ["M9", 170.300, 67.235],
  ["M9", 170.300, 69.235],
  ["M9", 170.300, 71.235],
  ["M9", 170.300, 73.235],
  ["M9", 170.300, 75.235],
  ["M9", 165.100, 61.235],
  ["M9", 165.100, 63.235],
  ["M9", 165.100, 65.235],
  ["M9", 165.100, 67.235],
  ["M9", 165.100, 69.235],
  ["M9", 165.100, 71.235],
  ["M9", 165.100, 73.235],
  ["M9", 165.100, 75.235],
  ["M9", 159.900, 61.235],
  ["M9", 159.900, 63.235],
  ["M9", 159.900, 65.235],
  ["M9", 159.900, 67.235],
  ["M9", 159.900, 69.235],
  ["M9", 159.900, 71.235],
  ["M9", 159.900, 73.235],
  ["M9", 159.900, 75.235],
  ["M9", 170.300, 157.235],
  ["M9", 170.300, 159.235],
  ["M9", 170.300, 161.235],
  ["M9", 170.300, 163.235],
  ["M9", 170.300, 165.235],
  ["M9", 170.300, 167.235],
  ["M9", 170.300, 169.235],
  ["M9", 170.300, 171.235],
  ["M9", 165.100, 157.235],
  ["M9", 165.100, 159.235],
  ["M9", 165.100, 161.235],
  ["M9", 165.100, 163.235],
  ["M9", 165.100, 165.235],
  ["M9", 165.100, 167.235],
  ["M9", 165.100, 169.235],
  ["M9", 165.100, 171.235],
  ["M9", 159.900, 157.235],
  ["M9", 159.900, 159.235],
  ["M9", 159.900, 161.235],
  ["M9", 159.900, 163.235],
  ["M9", 159.900, 165.235],
  ["M9", 159.900, 167.235],
  ["M9", 159.900, 169.235],
  ["M9", 159.900, 171.235],
  ["M9", 217.100, 13.235],
  ["M9", 217.100, 15.235],
  ["M9", 217.100, 17.235],
  ["M9", 217.100, 19.235],
  ["M9", 217.100, 21.235],
  ["M9", 217.100, 23.235],
  ["M9", 217.100, 25.235],
  ["M9", 217.100, 27.235],
  ["M9", 211.900, 13.235],
  ["M9", 211.900, 15.235],
  ["M9", 211.900, 17.235],
  ["M9", 211.900, 19.235],
  ["M9", 211.900, 21.235],
  ["M9", 211.900, 23.235],
  ["M9", 211.900, 25.235],
  ["M9", 211.900, 27.235],
  ["M9", 206.700, 13.235],
  ["M9", 206.700, 15.235],
  ["M9", 206.700, 17.235],
  ["M9", 206.700, 19.235],
  ["M9", 206.700, 21.235],
  ["M9", 206.700, 23.235],
  ["M9", 206.700, 25.235],
  ["M9", 206.700, 27.235],
  ["M9", 217.100, 109.235],
  ["M9", 217.100, 111.235],
  ["M9", 217.100, 113.235],
  ["M9", 217.100, 115.235],
  ["M9", 217.100, 117.235],
  ["M9", 217.100, 119.235],
  ["M9", 217.100, 121.235],
  ["M9", 217.100, 123.235],
  ["M9", 211.900, 109.235],
  ["M9", 211.900, 111.235],
  ["M9", 211.900, 113.235],
  ["M9", 211.900, 115.235],
  ["M9", 211.900, 117.235],
  ["M9", 211.900, 119.235],
  ["M9", 211.900, 121.235],
  ["M9", 211.900, 123.235],
  ["M9", 206.700, 109.235],
  ["M9", 206.700, 111.235],
  ["M9", 206.700, 113.235],
  ["M9", 206.700, 115.235],
  ["M9", 206.700, 117.235],
  ["M9", 206.700, 119.235],
  ["M9", 206.700, 121.235],
  ["M9", 206.700, 123.235],
  ["M9", 217.100, 205.235],
  ["M9", 217.100, 207.235],
  ["M9", 217.100, 209.235],
  ["M9", 217.100, 211.235],
  ["M9", 217.100, 213.235],
  ["M9", 217.100, 215.235],
  ["M9", 217.100, 217.235],
  ["M9", 217.100, 219.235],
  ["M9", 211.900, 205.235],
  ["M9", 211.900, 207.235],
  ["M9", 211.900, 209.235],
  ["M9", 211.900, 211.235],
  ["M9", 211.900, 213.235],
  ["M9", 211.900, 215.235],
  ["M9", 211.900, 217.235],
  ["M9", 211.900, 219.235],
  ["M9", 206.700, 205.235],
  ["M9", 206.700, 207.235],
  ["M9", 206.700, 209.235],
  ["M9", 206.700, 211.235],
  ["M9", 206.700, 213.235],
  ["M9", 206.700, 215.235],
  ["M9", 206.700, 217.235],
  ["M9", 206.700, 219.235],
  ["M9", 263.900, 61.235],
  ["M9", 263.900, 63.235],
  ["M9", 263.900, 65.235],
  ["M9", 263.900, 67.235],
  ["M9", 263.900, 69.235],
  ["M9", 263.900, 71.235],
  ["M9", 263.900, 73.235],
  ["M9", 263.900, 75.235],
  ["M9", 258.700, 61.235],
  ["M9", 258.700, 63.235],
  ["M9", 258.700, 65.235],
  ["M9", 258.700, 67.235],
  ["M9", 258.700, 69.235],
  ["M9", 258.700, 71.235],
  ["M9", 258.700, 73.235],
  ["M9", 258.700, 75.235],
  ["M9", 253.500, 61.235],
  ["M9", 253.500, 63.235],
  ["M9", 253.500, 65.235],
  ["M9", 253.500, 67.235],
  ["M9", 253.500, 69.235],
  ["M9", 253.500, 71.235],
  ["M9", 253.500, 73.235],
  ["M9", 253.500, 75.235],
  ["M9", 263.900, 157.235],
  ["M9", 263.900, 159.235],
  ["M9", 263.900, 161.235],
  ["M9", 263.900, 163.235],
  ["M9", 263.900, 165.235],
  ["M9", 263.900, 167.235],
  ["M9", 263.900, 169.235],
  ["M9", 263.900, 171.235],
  ["M9", 258.700, 157.235],
  ["M9", 258.700, 159.235],
  ["M9", 258.700, 161.235],
  ["M9", 258.700, 163.235],
  ["M9", 258.700, 165.235],
  ["M9", 258.700, 167.235],
  ["M9", 258.700, 169.235],
  ["M9", 258.700, 171.235],
  ["M9", 253.500, 157.235],
  ["M9", 253.500, 159.235],
  ["M9", 253.500, 161.235],
  ["M9", 253.500, 163.235],
  ["M9", 253.500, 165.235],
  ["M9", 253.500, 167.235],
  ["M9", 253.500, 169.235],
  ["M9", 253.500, 171.235]
]
sources.VSS = [
  ["M9", 27.300, 61.235],
  ["M9", 27.300, 63.235],
  ["M9", 27.300, 65.235],
  ["M9", 27.300, 67.235],
  ["M9", 27.300, 69.235],
  ["M9", 27.300, 71.235],
  ["M9", 27.300, 73.235],
  ["M9", 27.300, 75.235],
  ["M9", 22.100, 61.235],
  ["M9", 22.100, 63.235],
  ["M9", 22.100, 65.235],
  ["M9", 22.100, 67.235],
  ["M9", 22.100, 69.235],
  ["M9", 22.100, 71.235],
  ["M9", 22.100, 73.235],
  ["M9", 22.100, 75.235],
  ["M9", 16.900, 61.235],
  ["M9", 16.900, 63.235],
  ["M9", 16.900, 65.235],
  ["M9", 16.900, 67.235],
  ["M9", 16.900, 69.235],
  ["M9", 16.900, 71.235],
  ["M9", 16.900, 73.235],
  ["M9", 16.900, 75.235],
  ["M9", 27.300, 157.235],
  ["M9", 27.300, 159.235],
  ["M9", 27.300, 161.235],
  ["M9", 27.300, 163.235],
  ["M9", 27.300, 165.235],
  ["M9", 27.300, 167.235],
  ["M9", 27.300, 169.235],
  ["M9", 27.300, 171.235],
  ["M9", 22.100, 157.235],
  ["M9", 22.100, 159.235],
  ["M9", 22.100, 161.235],
  ["M9", 22.100, 163.235],
  ["M9", 22.100, 165.235],
  ["M9", 22.100, 167.235],
  ["M9", 22.100, 169.235],
  ["M9", 22.100, 171.235],
  ["M9", 16.900, 157.235],
  ["M9", 16.900, 159.235],
  ["M9", 16.900, 161.235],
  ["M9", 16.900, 163.235],
  ["M9", 16.900, 165.235],
  ["M9", 16.900, 167.235],
  ["M9", 16.900, 169.235],
  ["M9", 16.900, 171.235],
  ["M9", 74.100, 13.235],
  ["M9", 74.100, 15.235],
  ["M9", 74.100, 17.235],
  ["M9", 74.100, 19.235],
  ["M9", 74.100, 21.235],
  ["M9", 74.100, 23.235],
  ["M9", 74.100, 25.235],
  ["M9", 74.100, 27.235],
  ["M9", 68.900, 13.235],
  ["M9", 68.900, 15.235],
  ["M9", 68.900, 17.235],
  ["M9", 68.900, 19.235],
  ["M9", 68.900, 21.235],
  ["M9", 68.900, 23.235],
  ["M9", 68.900, 25.235],
  ["M9", 68.900, 27.235],
  ["M9", 63.700, 13.235],
  ["M9", 63.700, 15.235],
  ["M9", 63.700, 17.235],
  ["M9", 63.700, 19.235],
  ["M9", 63.700, 21.235],
  ["M9", 63.700, 23.235],
  ["M9", 63.700, 25.235],
  ["M9", 63.700, 27.235],
  ["M9", 74.100, 109.235],
  ["M9", 74.100, 111.235],
  ["M9", 74.100, 113.235],
  ["M9", 74.100, 115.235],
  ["M9", 74.100, 117.235],
  ["M9", 74.100, 119.235],
  ["M9", 74.100, 121.235],
  ["M9", 74.100, 123.235],
  ["M9", 68.900, 109.235],
  ["M9", 68.900, 111.235],
  ["M9", 68.900, 113.235],
  ["M9", 68.900, 115.235],
  ["M9", 68.900, 117.235],
  ["M9", 68.900, 119.235],
  ["M9", 68.900, 121.235],
  ["M9", 68.900, 123.235],
  ["M9", 63.700, 109.235],
  ["M9", 63.700, 111.235],
  ["M9", 63.700, 113.235],
  ["M9", 63.700, 115.235],
  ["M9", 63.700, 117.235],
  ["M9", 63.700, 119.235],
  ["M9", 63.700, 121.235],
  ["M9", 63.700, 123.235],
  ["M9", 74.100, 205.235],
  ["M9", 74.100, 207.235],
  ["M9", 74.100, 209.235],
  ["M9", 74.100, 211.235],
  ["M9", 74.100, 213.235],
  ["M9", 74.100, 215.235],
  ["M9", 74.100, 217.235],
  ["M9", 74.100, 219.235],
  ["M9", 68.900, 205.235],
  ["M9", 68.900, 207.235],
  ["M9", 68.900, 209.235],
  ["M9", 68.900, 211.235],
  ["M9", 68.900, 213.235],
  ["M9", 68.900, 215.235],
  ["M9", 68.900, 217.235],
  ["M9", 68.900, 219.235],
  ["M9", 63.700, 205.235],
  ["M9", 63.700, 207.235],
  ["M9", 63.700, 209.235],
  ["M9", 63.700, 211.235],
  ["M9", 63.700, 213.235],
  ["M9", 63.700, 215.235],
  ["M9", 63.700, 217.235],
  ["M9", 63.700, 219.235],
  ["M9", 120.900, 61.235],
  ["M9", 120.900, 63.235],
  ["M9", 120.900, 65.235],
  ["M9", 120.900, 67.235],
  ["M9", 120.900, 69.235],
  ["M9", 120.900, 71.235],
  ["M9", 120.900, 73.235],
  ["M9", 120.900, 75.235],
  ["M9", 115.700, 61.235],
  ["M9", 115.700, 63.235],
  ["M9", 115.700, 65.235],
  ["M9", 115.700, 67.235],
  ["M9", 115.700, 69.235],
  ["M9", 115.700, 71.235],
  ["M9", 115.700, 73.235],
  ["M9", 115.700, 75.235],
  ["M9", 110.500, 61.235],
  ["M9", 110.500, 63.235],
  ["M9", 110.500, 65.235],
  ["M9", 110.500, 67.235],
  ["M9", 110.500, 69.235],
  ["M9", 110.500, 71.235],
  ["M9", 110.500, 73.235],
  ["M9", 110.500, 75.235],
  ["M9", 120.900, 157.235],
  ["M9", 120.900, 159.235],
  ["M9", 120.900, 161.235],
  ["M9", 120.900, 163.235],
  ["M9", 120.900, 165.235],
  ["M9", 120.900, 167.235],
  ["M9", 120.900, 169.235],
  ["M9", 120.900, 171.235],
  ["M9", 115.700, 157.235],
  ["M9", 115.700, 159.235],
  ["M9", 115.700, 161.235],
  ["M9", 115.700, 163.235],
  ["M9", 115.700, 165.235],
  ["M9", 115.700, 167.235],
  ["M9", 115.700, 169.235],
  ["M9", 115.700, 171.235],
  ["M9", 110.500, 157.235],
  ["M9", 110.500, 159.235],
  ["M9", 110.500, 161.235],
  ["M9", 110.500, 163.235],
  ["M9", 110.500, 165.235],
  ["M9", 110.500, 167.235],
  ["M9", 110.500, 169.235],
  ["M9", 110.500, 171.235],
  ["M9", 167.700, 13.235],
  ["M9", 167.700, 15.235],
  ["M9", 167.700, 17.235],
  ["M9", 167.700, 19.235],
  ["M9", 167.700, 21.235],
  ["M9", 167.700, 23.235],
  ["M9", 167.700, 25.235],
  ["M9", 167.700, 27.235],
  ["M9", 162.500, 13.235],
  ["M9", 162.500, 15.235],
  ["M9", 162.500, 17.235],
  ["M9", 162.500, 19.235],
  ["M9", 162.500, 21.235],
  ["M9", 162.500, 23.235],
  ["M9", 162.500, 25.235],
  ["M9", 162.500, 27.235],
  ["M9", 157.300, 13.235],
  ["M9", 157.300, 15.235],
  ["M9", 157.300, 17.235],
  ["M9", 157.300, 19.235],
  ["M9", 157.300, 21.235],
  ["M9", 157.300, 23.235],
  ["M9", 157.300, 25.235],
  ["M9", 157.300, 27.235],
  ["M9", 167.700, 109.235],
  ["M9", 167.700, 111.235],
  ["M9", 167.700, 113.235],
  ["M9", 167.700, 115.235],
  ["M9", 167.700, 117.235],
  ["M9", 167.700, 119.235],
  ["M9", 167.700, 121.235],
  ["M9", 167.700, 123.235],
  ["M9", 162.500, 109.235],
  ["M9", 162.500, 111.235],
  ["M9", 162.500, 113.235],
  ["M9", 162.500, 115.235],
  ["M9", 162.500, 117.235],
  ["M9", 162.500, 119.235],
  ["M9", 162.500, 121.235],
  ["M9", 162.500, 123.235],
  ["M9", 157.300, 109.235],
  ["M9", 157.300, 111.235],
  ["M9", 157.300, 113.235],
  ["M9", 157.300, 115.235],
  ["M9", 157.300, 117.235],
  ["M9", 157.300, 119.235],
  ["M9", 157.300, 121.235],
  ["M9", 157.300, 123.235],
  ["M9", 167.700, 205.235],
  ["M9", 167.700, 207.235],
  ["M9", 167.700, 209.235],
  ["M9", 167.700, 211.235],
  ["M9", 167.700, 213.235],
  ["M9", 167.700, 215.235],
  ["M9", 167.700, 217.235],
  ["M9", 167.700, 219.235],
  ["M9", 162.500, 205.235],
  ["M9", 162.500, 207.235],
  ["M9", 162.500, 209.235],
  ["M9", 162.500, 211.235],
  ["M9", 162.500, 213.235],
  ["M9", 162.500, 215.235],
  ["M9", 162.500, 217.235],
  ["M9", 162.500, 219.235],
  ["M9", 157.300, 205.235],
  ["M9", 157.300, 207.235],
  ["M9", 157.300, 209.235],
  ["M9", 157.300, 211.235],
  ["M9", 157.300, 213.235],
  ["M9", 157.300, 215.235],
  ["M9", 157.300, 217.235],
  ["M9", 157.300, 219.235],
  ["M9", 219.700, 61.235],
  ["M9", 219.700, 63.235],
  ["M9", 219.700, 65.235],
  ["M9", 219.700, 67.235],
  ["M9", 219.700, 69.235],
  ["M9", 219.700, 71.235],
  ["M9", 219.700, 73.235],
  ["M9", 219.700, 75.235],
  ["M9", 214.500, 61.235],
  ["M9", 214.500, 63.235],
  ["M9", 214.500, 65.235],
  ["M9", 214.500, 67.235],
  ["M9", 214.500, 69.235],
  ["M9", 214.500, 71.235],
  ["M9", 214.500, 73.235],
  ["M9", 214.500, 75.235],
  ["M9", 209.300, 61.235],
  ["M9", 209.300, 63.235],
  ["M9", 209.300, 65.235],
  ["M9", 209.300, 67.235],
  ["M9", 209.300, 69.235],
  ["M9", 209.300, 71.235],
  ["M9", 209.300, 73.235],
  ["M9", 209.300, 75.235],
  ["M9", 219.700, 157.235],
  ["M9", 219.700, 159.235],
  ["M9", 219.700, 161.235],
  ["M9", 219.700, 163.235],
  ["M9", 219.700, 165.235],
  ["M9", 219.700, 167.235],
  ["M9", 219.700, 169.235],
  ["M9", 219.700, 171.235],
  ["M9", 214.500, 157.235],
  ["M9", 214.500, 159.235],
  ["M9", 214.500, 161.235],
  ["M9", 214.500, 163.235],
  ["M9", 214.500, 165.235],
  ["M9", 214.500, 167.235],
  ["M9", 214.500, 169.235],
  ["M9", 214.500, 171.235],
  ["M9", 209.300, 157.235],
  ["M9", 209.300, 159.235],
  ["M9", 209.300, 161.235],
  ["M9", 209.300, 163.235],
  ["M9", 209.300, 165.235],
  ["M9", 209.300, 167.235],
  ["M9", 209.300, 169.235],
  ["M9", 209.300, 171.235],
  ["M9", 266.500, 13.235],
  ["M9", 266.500, 15.235],
  ["M9", 266.500, 17.235],
  ["M9", 266.500, 19.235],
  ["M9", 266.500, 21.235],
  ["M9", 266.500, 23.235],
  ["M9", 266.500, 25.235],
  ["M9", 266.500, 27.235],
  ["M9", 261.300, 13.235],
  ["M9", 261.300, 15.235],
  ["M9", 261.300, 17.235],
  ["M9", 261.300, 19.235],
  ["M9", 261.300, 21.235],
  ["M9", 261.300, 23.235],
  ["M9", 261.300, 25.235],
  ["M9", 261.300, 27.235],
  ["M9", 256.100, 13.235],
  ["M9", 256.100, 15.235],
  ["M9", 256.100, 17.235],
  ["M9", 256.100, 19.235],
  ["M9", 256.100, 21.235],
  ["M9", 256.100, 23.235],
  ["M9", 256.100, 25.235],
  ["M9", 256.100, 27.235],
  ["M9", 266.500, 109.235],
  ["M9", 266.500, 111.235],
  ["M9", 266.500, 113.235],
  ["M9", 266.500, 115.235],
  ["M9", 266.500, 117.235],
  ["M9", 266.500, 119.235],
  ["M9", 266.500, 121.235],
  ["M9", 266.500, 123.235],
  ["M9", 261.300, 109.235],
  ["M9", 261.300, 111.235],
  ["M9", 261.300, 113.235],
  ["M9", 261.300, 115.235],
  ["M9", 261.300, 117.235],
  ["M9", 261.300, 119.235],
  ["M9", 261.300, 121.235],
  ["M9", 261.300, 123.235],
  ["M9", 256.100, 109.235],
  ["M9", 256.100, 111.235],
  ["M9", 256.100, 113.235],
  ["M9", 256.100, 115.235],
  ["M9", 256.100, 117.235],
  ["M9", 256.100, 119.235],
  ["M9", 256.100, 121.235],
  ["M9", 256.100, 123.235],
  ["M9", 266.500, 205.235],
  ["M9", 266.500, 207.235],
  ["M9", 266.500, 209.235],
  ["M9", 266.500, 211.235],
  ["M9", 266.500, 213.235],
  ["M9", 266.500, 215.235],
  ["M9", 266.500, 217.235],
  ["M9", 266.500, 219.235],
  ["M9", 261.300, 205.235],
  ["M9", 261.300, 207.235],
  ["M9", 261.300, 209.235],
  ["M9", 261.300, 211.235],
  ["M9", 261.300, 213.235],
  ["M9", 261.300, 215.235],
  ["M9", 261.300, 217.235],
  ["M9", 261.300, 219.235],
  ["M9", 256.100, 205.235],
  ["M9", 256.100, 207.235],
  ["M9", 256.100, 209.235],
  ["M9", 256.100, 211.235],
  ["M9", 256.100, 213.235],
  ["M9", 256.100, 215.235],
  ["M9", 256.100, 217.235],
  ["M9", 256.100, 219.235]
]
