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
reason = "fail vector cleared at the start of a run, loaded once at its end and kept through rst_n, so it is unchanged while the synchronized done is high, which gates it in tck"

# SCAN
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "mbist"]
reason = "scan inputs have no setup check in these modes, since scan_en holds every scan flop on D and they reach only unselected SI pins; the flat timing script checks that every endpoint of a scan input is such a pin with SE held at 0"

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
  ["M9", 24.700, 14.585],
  ["M9", 24.700, 16.585],
  ["M9", 24.700, 18.585],
  ["M9", 24.700, 20.585],
  ["M9", 24.700, 22.585],
  ["M9", 24.700, 24.585],
  ["M9", 24.700, 26.585],
  ["M9", 24.700, 28.585],
  ["M9", 19.500, 14.585],
  ["M9", 19.500, 16.585],
  ["M9", 19.500, 18.585],
  ["M9", 19.500, 20.585],
  ["M9", 19.500, 22.585],
  ["M9", 19.500, 24.585],
  ["M9", 19.500, 26.585],
  ["M9", 19.500, 28.585],
  ["M9", 14.300, 14.585],
  ["M9", 14.300, 16.585],
  ["M9", 14.300, 18.585],
  ["M9", 14.300, 20.585],
  ["M9", 14.300, 22.585],
  ["M9", 14.300, 24.585],
  ["M9", 14.300, 26.585],
  ["M9", 14.300, 28.585],
  ["M9", 24.700, 110.585],
  ["M9", 24.700, 112.585],
  ["M9", 24.700, 114.585],
  ["M9", 24.700, 116.585],
  ["M9", 24.700, 118.585],
  ["M9", 24.700, 120.585],
  ["M9", 24.700, 122.585],
  ["M9", 24.700, 124.585],
  ["M9", 19.500, 110.585],
  ["M9", 19.500, 112.585],
  ["M9", 19.500, 114.585],
  ["M9", 19.500, 116.585],
  ["M9", 19.500, 118.585],
  ["M9", 19.500, 120.585],
  ["M9", 19.500, 122.585],
  ["M9", 19.500, 124.585],
  ["M9", 14.300, 110.585],
  ["M9", 14.300, 112.585],
  ["M9", 14.300, 114.585],
  ["M9", 14.300, 116.585],
  ["M9", 14.300, 118.585],
  ["M9", 14.300, 120.585],
  ["M9", 14.300, 122.585],
  ["M9", 14.300, 124.585],
  ["M9", 24.700, 206.585],
  ["M9", 24.700, 208.585],
  ["M9", 24.700, 210.585],
  ["M9", 24.700, 212.585],
  ["M9", 24.700, 214.585],
  ["M9", 24.700, 216.585],
  ["M9", 24.700, 218.585],
  ["M9", 24.700, 220.585],
  ["M9", 19.500, 206.585],
  ["M9", 19.500, 208.585],
  ["M9", 19.500, 210.585],
  ["M9", 19.500, 212.585],
  ["M9", 19.500, 214.585],
  ["M9", 19.500, 216.585],
  ["M9", 19.500, 218.585],
  ["M9", 19.500, 220.585],
  ["M9", 14.300, 206.585],
  ["M9", 14.300, 208.585],
  ["M9", 14.300, 210.585],
  ["M9", 14.300, 212.585],
  ["M9", 14.300, 214.585],
  ["M9", 14.300, 216.585],
  ["M9", 14.300, 218.585],
  ["M9", 14.300, 220.585],
  ["M9", 76.700, 62.585],
  ["M9", 76.700, 64.585],
  ["M9", 76.700, 66.585],
  ["M9", 76.700, 68.585],
  ["M9", 76.700, 70.585],
  ["M9", 76.700, 72.585],
  ["M9", 76.700, 74.585],
  ["M9", 76.700, 76.585],
  ["M9", 71.500, 62.585],
  ["M9", 71.500, 64.585],
  ["M9", 71.500, 66.585],
  ["M9", 71.500, 68.585],
  ["M9", 71.500, 70.585],
  ["M9", 71.500, 72.585],
  ["M9", 71.500, 74.585],
  ["M9", 71.500, 76.585],
  ["M9", 66.300, 62.585],
  ["M9", 66.300, 64.585],
  ["M9", 66.300, 66.585],
  ["M9", 66.300, 68.585],
  ["M9", 66.300, 70.585],
  ["M9", 66.300, 72.585],
  ["M9", 66.300, 74.585],
  ["M9", 66.300, 76.585],
  ["M9", 61.100, 62.585],
  ["M9", 61.100, 64.585],
  ["M9", 61.100, 66.585],
  ["M9", 61.100, 68.585],
  ["M9", 61.100, 70.585],
  ["M9", 61.100, 72.585],
  ["M9", 61.100, 74.585],
  ["M9", 61.100, 76.585],
  ["M9", 76.700, 158.585],
  ["M9", 76.700, 160.585],
  ["M9", 76.700, 162.585],
  ["M9", 76.700, 164.585],
  ["M9", 76.700, 166.585],
  ["M9", 76.700, 168.585],
  ["M9", 76.700, 170.585],
  ["M9", 76.700, 172.585],
  ["M9", 71.500, 158.585],
  ["M9", 71.500, 160.585],
  ["M9", 71.500, 162.585],
  ["M9", 71.500, 164.585],
  ["M9", 71.500, 166.585],
  ["M9", 71.500, 168.585],
  ["M9", 71.500, 170.585],
  ["M9", 71.500, 172.585],
  ["M9", 66.300, 158.585],
  ["M9", 66.300, 160.585],
  ["M9", 66.300, 162.585],
  ["M9", 66.300, 164.585],
  ["M9", 66.300, 166.585],
  ["M9", 66.300, 168.585],
  ["M9", 66.300, 170.585],
  ["M9", 66.300, 172.585],
  ["M9", 61.100, 158.585],
  ["M9", 61.100, 160.585],
  ["M9", 61.100, 162.585],
  ["M9", 61.100, 164.585],
  ["M9", 61.100, 166.585],
  ["M9", 61.100, 168.585],
  ["M9", 61.100, 170.585],
  ["M9", 61.100, 172.585],
  ["M9", 123.500, 14.585],
  ["M9", 123.500, 16.585],
  ["M9", 123.500, 18.585],
  ["M9", 123.500, 20.585],
  ["M9", 123.500, 22.585],
  ["M9", 123.500, 24.585],
  ["M9", 123.500, 26.585],
  ["M9", 123.500, 28.585],
  ["M9", 118.300, 14.585],
  ["M9", 118.300, 16.585],
  ["M9", 118.300, 18.585],
  ["M9", 118.300, 20.585],
  ["M9", 118.300, 22.585],
  ["M9", 118.300, 24.585],
  ["M9", 118.300, 26.585],
  ["M9", 118.300, 28.585],
  ["M9", 113.100, 14.585],
  ["M9", 113.100, 16.585],
  ["M9", 113.100, 18.585],
  ["M9", 113.100, 20.585],
  ["M9", 113.100, 22.585],
  ["M9", 113.100, 24.585],
  ["M9", 113.100, 26.585],
  ["M9", 113.100, 28.585],
  ["M9", 123.500, 110.585],
  ["M9", 123.500, 112.585],
  ["M9", 123.500, 114.585],
  ["M9", 123.500, 116.585],
  ["M9", 123.500, 118.585],
  ["M9", 123.500, 120.585],
  ["M9", 123.500, 122.585],
  ["M9", 123.500, 124.585],
  ["M9", 118.300, 110.585],
  ["M9", 118.300, 112.585],
  ["M9", 118.300, 114.585],
  ["M9", 118.300, 116.585],
  ["M9", 118.300, 118.585],
  ["M9", 118.300, 120.585],
  ["M9", 118.300, 122.585],
  ["M9", 118.300, 124.585],
  ["M9", 113.100, 110.585],
  ["M9", 113.100, 112.585],
  ["M9", 113.100, 114.585],
  ["M9", 113.100, 116.585],
  ["M9", 113.100, 118.585],
  ["M9", 113.100, 120.585],
  ["M9", 113.100, 122.585],
  ["M9", 113.100, 124.585],
  ["M9", 123.500, 206.585],
  ["M9", 123.500, 208.585],
  ["M9", 123.500, 210.585],
  ["M9", 123.500, 212.585],
  ["M9", 123.500, 214.585],
  ["M9", 123.500, 216.585],
  ["M9", 123.500, 218.585],
  ["M9", 123.500, 220.585],
  ["M9", 118.300, 206.585],
  ["M9", 118.300, 208.585],
  ["M9", 118.300, 210.585],
  ["M9", 118.300, 212.585],
  ["M9", 118.300, 214.585],
  ["M9", 118.300, 216.585],
  ["M9", 118.300, 218.585],
  ["M9", 118.300, 220.585],
  ["M9", 113.100, 206.585],
  ["M9", 113.100, 208.585],
  ["M9", 113.100, 210.585],
  ["M9", 113.100, 212.585],
  ["M9", 113.100, 214.585],
  ["M9", 113.100, 216.585],
  ["M9", 113.100, 218.585],
  ["M9", 113.100, 220.585],
  ["M9", 170.300, 62.585],
  ["M9", 170.300, 64.585],
  ["M9", 170.300, 66.585],
  ["M9", 170.300, 68.585],
  ["M9", 170.300, 70.585],
  ["M9", 170.300, 72.585],
  ["M9", 170.300, 74.585],
  ["M9", 170.300, 76.585],
  ["M9", 165.100, 62.585],
  ["M9", 165.100, 64.585],
  ["M9", 165.100, 66.585],
  ["M9", 165.100, 68.585],
  ["M9", 165.100, 70.585],
  ["M9", 165.100, 72.585],
  ["M9", 165.100, 74.585],
  ["M9", 165.100, 76.585],
  ["M9", 159.900, 62.585],
  ["M9", 159.900, 64.585],
  ["M9", 159.900, 66.585],
  ["M9", 159.900, 68.585],
  ["M9", 159.900, 70.585],
  ["M9", 159.900, 72.585],
  ["M9", 159.900, 74.585],
  ["M9", 159.900, 76.585],
  ["M9", 170.300, 158.585],
  ["M9", 170.300, 160.585],
  ["M9", 170.300, 162.585],
  ["M9", 170.300, 164.585],
  ["M9", 170.300, 166.585],
  ["M9", 170.300, 168.585],
  ["M9", 170.300, 170.585],
  ["M9", 170.300, 172.585],
  ["M9", 165.100, 158.585],
  ["M9", 165.100, 160.585],
  ["M9", 165.100, 162.585],
  ["M9", 165.100, 164.585],
  ["M9", 165.100, 166.585],
  ["M9", 165.100, 168.585],
  ["M9", 165.100, 170.585],
  ["M9", 165.100, 172.585],
  ["M9", 159.900, 158.585],
  ["M9", 159.900, 160.585],
  ["M9", 159.900, 162.585],
  ["M9", 159.900, 164.585],
  ["M9", 159.900, 166.585],
  ["M9", 159.900, 168.585],
  ["M9", 159.900, 170.585],
  ["M9", 159.900, 172.585],
  ["M9", 217.100, 14.585],
  ["M9", 217.100, 16.585],
  ["M9", 217.100, 18.585],
  ["M9", 217.100, 20.585],
  ["M9", 217.100, 22.585],
  ["M9", 217.100, 24.585],
  ["M9", 217.100, 26.585],
  ["M9", 217.100, 28.585],
  ["M9", 211.900, 14.585],
  ["M9", 211.900, 16.585],
  ["M9", 211.900, 18.585],
  ["M9", 211.900, 20.585],
  ["M9", 211.900, 22.585],
  ["M9", 211.900, 24.585],
  ["M9", 211.900, 26.585],
  ["M9", 211.900, 28.585],
  ["M9", 206.700, 14.585],
  ["M9", 206.700, 16.585],
  ["M9", 206.700, 18.585],
  ["M9", 206.700, 20.585],
  ["M9", 206.700, 22.585],
  ["M9", 206.700, 24.585],
  ["M9", 206.700, 26.585],
  ["M9", 206.700, 28.585],
  ["M9", 217.100, 110.585],
  ["M9", 217.100, 112.585],
  ["M9", 217.100, 114.585],
  ["M9", 217.100, 116.585],
  ["M9", 217.100, 118.585],
  ["M9", 217.100, 120.585],
  ["M9", 217.100, 122.585],
  ["M9", 217.100, 124.585],
  ["M9", 211.900, 110.585],
  ["M9", 211.900, 112.585],
  ["M9", 211.900, 114.585],
  ["M9", 211.900, 116.585],
  ["M9", 211.900, 118.585],
  ["M9", 211.900, 120.585],
  ["M9", 211.900, 122.585],
  ["M9", 211.900, 124.585],
  ["M9", 206.700, 110.585],
  ["M9", 206.700, 112.585],
  ["M9", 206.700, 114.585],
  ["M9", 206.700, 116.585],
  ["M9", 206.700, 118.585],
  ["M9", 206.700, 120.585],
  ["M9", 206.700, 122.585],
  ["M9", 206.700, 124.585],
  ["M9", 217.100, 206.585],
  ["M9", 217.100, 208.585],
  ["M9", 217.100, 210.585],
  ["M9", 217.100, 212.585],
  ["M9", 217.100, 214.585],
  ["M9", 217.100, 216.585],
  ["M9", 217.100, 218.585],
  ["M9", 217.100, 220.585],
  ["M9", 211.900, 206.585],
  ["M9", 211.900, 208.585],
  ["M9", 211.900, 210.585],
  ["M9", 211.900, 212.585],
  ["M9", 211.900, 214.585],
  ["M9", 211.900, 216.585],
  ["M9", 211.900, 218.585],
  ["M9", 211.900, 220.585],
  ["M9", 206.700, 206.585],
  ["M9", 206.700, 208.585],
  ["M9", 206.700, 210.585],
  ["M9", 206.700, 212.585],
  ["M9", 206.700, 214.585],
  ["M9", 206.700, 216.585],
  ["M9", 206.700, 218.585],
  ["M9", 206.700, 220.585],
  ["M9", 263.900, 62.585],
  ["M9", 263.900, 64.585],
  ["M9", 263.900, 66.585],
  ["M9", 263.900, 68.585],
  ["M9", 263.900, 70.585],
  ["M9", 263.900, 72.585],
  ["M9", 263.900, 74.585],
  ["M9", 263.900, 76.585],
  ["M9", 258.700, 62.585],
  ["M9", 258.700, 64.585],
  ["M9", 258.700, 66.585],
  ["M9", 258.700, 68.585],
  ["M9", 258.700, 70.585],
  ["M9", 258.700, 72.585],
  ["M9", 258.700, 74.585],
  ["M9", 258.700, 76.585],
  ["M9", 253.500, 62.585],
  ["M9", 253.500, 64.585],
  ["M9", 253.500, 66.585],
  ["M9", 253.500, 68.585],
  ["M9", 253.500, 70.585],
  ["M9", 253.500, 72.585],
  ["M9", 253.500, 74.585],
  ["M9", 253.500, 76.585],
  ["M9", 263.900, 158.585],
  ["M9", 263.900, 160.585],
  ["M9", 263.900, 162.585],
  ["M9", 263.900, 164.585],
  ["M9", 263.900, 166.585],
  ["M9", 263.900, 168.585],
  ["M9", 263.900, 170.585],
  ["M9", 263.900, 172.585],
  ["M9", 258.700, 158.585],
  ["M9", 258.700, 160.585],
  ["M9", 258.700, 162.585],
  ["M9", 258.700, 164.585],
  ["M9", 258.700, 166.585],
  ["M9", 258.700, 168.585],
  ["M9", 258.700, 170.585],
  ["M9", 258.700, 172.585],
  ["M9", 253.500, 158.585],
  ["M9", 253.500, 160.585],
  ["M9", 253.500, 162.585],
  ["M9", 253.500, 164.585],
  ["M9", 253.500, 166.585],
  ["M9", 253.500, 168.585],
  ["M9", 253.500, 170.585],
  ["M9", 253.500, 172.585]
]
sources.VSS = [
  ["M9", 27.300, 62.585],
  ["M9", 27.300, 64.585],
  ["M9", 27.300, 66.585],
  ["M9", 27.300, 68.585],
  ["M9", 27.300, 70.585],
  ["M9", 27.300, 72.585],
  ["M9", 27.300, 74.585],
  ["M9", 27.300, 76.585],
  ["M9", 22.100, 62.585],
  ["M9", 22.100, 64.585],
  ["M9", 22.100, 66.585],
  ["M9", 22.100, 68.585],
  ["M9", 22.100, 70.585],
  ["M9", 22.100, 72.585],
  ["M9", 22.100, 74.585],
  ["M9", 22.100, 76.585],
  ["M9", 16.900, 62.585],
  ["M9", 16.900, 64.585],
  ["M9", 16.900, 66.585],
  ["M9", 16.900, 68.585],
  ["M9", 16.900, 70.585],
  ["M9", 16.900, 72.585],
  ["M9", 16.900, 74.585],
  ["M9", 16.900, 76.585],
  ["M9", 27.300, 158.585],
  ["M9", 27.300, 160.585],
  ["M9", 27.300, 162.585],
  ["M9", 27.300, 164.585],
  ["M9", 27.300, 166.585],
  ["M9", 27.300, 168.585],
  ["M9", 27.300, 170.585],
  ["M9", 27.300, 172.585],
  ["M9", 22.100, 158.585],
  ["M9", 22.100, 160.585],
  ["M9", 22.100, 162.585],
  ["M9", 22.100, 164.585],
  ["M9", 22.100, 166.585],
  ["M9", 22.100, 168.585],
  ["M9", 22.100, 170.585],
  ["M9", 22.100, 172.585],
  ["M9", 16.900, 158.585],
  ["M9", 16.900, 160.585],
  ["M9", 16.900, 162.585],
  ["M9", 16.900, 164.585],
  ["M9", 16.900, 166.585],
  ["M9", 16.900, 168.585],
  ["M9", 16.900, 170.585],
  ["M9", 16.900, 172.585],
  ["M9", 74.100, 14.585],
  ["M9", 74.100, 16.585],
  ["M9", 74.100, 18.585],
  ["M9", 74.100, 20.585],
  ["M9", 74.100, 22.585],
  ["M9", 74.100, 24.585],
  ["M9", 74.100, 26.585],
  ["M9", 74.100, 28.585],
  ["M9", 68.900, 14.585],
  ["M9", 68.900, 16.585],
  ["M9", 68.900, 18.585],
  ["M9", 68.900, 20.585],
  ["M9", 68.900, 22.585],
  ["M9", 68.900, 24.585],
  ["M9", 68.900, 26.585],
  ["M9", 68.900, 28.585],
  ["M9", 63.700, 14.585],
  ["M9", 63.700, 16.585],
  ["M9", 63.700, 18.585],
  ["M9", 63.700, 20.585],
  ["M9", 63.700, 22.585],
  ["M9", 63.700, 24.585],
  ["M9", 63.700, 26.585],
  ["M9", 63.700, 28.585],
  ["M9", 74.100, 110.585],
  ["M9", 74.100, 112.585],
  ["M9", 74.100, 114.585],
  ["M9", 74.100, 116.585],
  ["M9", 74.100, 118.585],
  ["M9", 74.100, 120.585],
  ["M9", 74.100, 122.585],
  ["M9", 74.100, 124.585],
  ["M9", 68.900, 110.585],
  ["M9", 68.900, 112.585],
  ["M9", 68.900, 114.585],
  ["M9", 68.900, 116.585],
  ["M9", 68.900, 118.585],
  ["M9", 68.900, 120.585],
  ["M9", 68.900, 122.585],
  ["M9", 68.900, 124.585],
  ["M9", 63.700, 110.585],
  ["M9", 63.700, 112.585],
  ["M9", 63.700, 114.585],
  ["M9", 63.700, 116.585],
  ["M9", 63.700, 118.585],
  ["M9", 63.700, 120.585],
  ["M9", 63.700, 122.585],
  ["M9", 63.700, 124.585],
  ["M9", 74.100, 206.585],
  ["M9", 74.100, 208.585],
  ["M9", 74.100, 210.585],
  ["M9", 74.100, 212.585],
  ["M9", 74.100, 214.585],
  ["M9", 74.100, 216.585],
  ["M9", 74.100, 218.585],
  ["M9", 74.100, 220.585],
  ["M9", 68.900, 206.585],
  ["M9", 68.900, 208.585],
  ["M9", 68.900, 210.585],
  ["M9", 68.900, 212.585],
  ["M9", 68.900, 214.585],
  ["M9", 68.900, 216.585],
  ["M9", 68.900, 218.585],
  ["M9", 68.900, 220.585],
  ["M9", 63.700, 206.585],
  ["M9", 63.700, 208.585],
  ["M9", 63.700, 210.585],
  ["M9", 63.700, 212.585],
  ["M9", 63.700, 214.585],
  ["M9", 63.700, 216.585],
  ["M9", 63.700, 218.585],
  ["M9", 63.700, 220.585],
  ["M9", 120.900, 62.585],
  ["M9", 120.900, 64.585],
  ["M9", 120.900, 66.585],
  ["M9", 120.900, 68.585],
  ["M9", 120.900, 70.585],
  ["M9", 120.900, 72.585],
  ["M9", 120.900, 74.585],
  ["M9", 120.900, 76.585],
  ["M9", 115.700, 62.585],
  ["M9", 115.700, 64.585],
  ["M9", 115.700, 66.585],
  ["M9", 115.700, 68.585],
  ["M9", 115.700, 70.585],
  ["M9", 115.700, 72.585],
  ["M9", 115.700, 74.585],
  ["M9", 115.700, 76.585],
  ["M9", 110.500, 62.585],
  ["M9", 110.500, 64.585],
  ["M9", 110.500, 66.585],
  ["M9", 110.500, 68.585],
  ["M9", 110.500, 70.585],
  ["M9", 110.500, 72.585],
  ["M9", 110.500, 74.585],
  ["M9", 110.500, 76.585],
  ["M9", 120.900, 158.585],
  ["M9", 120.900, 160.585],
  ["M9", 120.900, 162.585],
  ["M9", 120.900, 164.585],
  ["M9", 120.900, 166.585],
  ["M9", 120.900, 168.585],
  ["M9", 120.900, 170.585],
  ["M9", 120.900, 172.585],
  ["M9", 115.700, 158.585],
  ["M9", 115.700, 160.585],
  ["M9", 115.700, 162.585],
  ["M9", 115.700, 164.585],
  ["M9", 115.700, 166.585],
  ["M9", 115.700, 168.585],
  ["M9", 115.700, 170.585],
  ["M9", 115.700, 172.585],
  ["M9", 110.500, 158.585],
  ["M9", 110.500, 160.585],
  ["M9", 110.500, 162.585],
  ["M9", 110.500, 164.585],
  ["M9", 110.500, 166.585],
  ["M9", 110.500, 168.585],
  ["M9", 110.500, 170.585],
  ["M9", 110.500, 172.585],
  ["M9", 172.900, 14.585],
  ["M9", 172.900, 16.585],
  ["M9", 172.900, 18.585],
  ["M9", 172.900, 20.585],
  ["M9", 172.900, 22.585],
  ["M9", 172.900, 24.585],
  ["M9", 172.900, 26.585],
  ["M9", 172.900, 28.585],
  ["M9", 167.700, 14.585],
  ["M9", 167.700, 16.585],
  ["M9", 167.700, 18.585],
  ["M9", 167.700, 20.585],
  ["M9", 167.700, 22.585],
  ["M9", 167.700, 24.585],
  ["M9", 167.700, 26.585],
  ["M9", 167.700, 28.585],
  ["M9", 162.500, 14.585],
  ["M9", 162.500, 16.585],
  ["M9", 162.500, 18.585],
  ["M9", 162.500, 20.585],
  ["M9", 162.500, 22.585],
  ["M9", 162.500, 24.585],
  ["M9", 162.500, 26.585],
  ["M9", 162.500, 28.585],
  ["M9", 157.300, 14.585],
  ["M9", 157.300, 16.585],
  ["M9", 157.300, 18.585],
  ["M9", 157.300, 20.585],
  ["M9", 157.300, 22.585],
  ["M9", 157.300, 24.585],
  ["M9", 157.300, 26.585],
  ["M9", 157.300, 28.585],
  ["M9", 172.900, 110.585],
  ["M9", 172.900, 112.585],
  ["M9", 172.900, 114.585],
  ["M9", 172.900, 116.585],
  ["M9", 172.900, 118.585],
  ["M9", 172.900, 120.585],
  ["M9", 172.900, 122.585],
  ["M9", 172.900, 124.585],
  ["M9", 167.700, 110.585],
  ["M9", 167.700, 112.585],
  ["M9", 167.700, 114.585],
  ["M9", 167.700, 116.585],
  ["M9", 167.700, 118.585],
  ["M9", 167.700, 120.585],
  ["M9", 167.700, 122.585],
  ["M9", 167.700, 124.585],
  ["M9", 162.500, 110.585],
  ["M9", 162.500, 112.585],
  ["M9", 162.500, 114.585],
  ["M9", 162.500, 116.585],
  ["M9", 162.500, 118.585],
  ["M9", 162.500, 120.585],
  ["M9", 162.500, 122.585],
  ["M9", 162.500, 124.585],
  ["M9", 157.300, 110.585],
  ["M9", 157.300, 112.585],
  ["M9", 157.300, 114.585],
  ["M9", 157.300, 116.585],
  ["M9", 157.300, 118.585],
  ["M9", 157.300, 120.585],
  ["M9", 157.300, 122.585],
  ["M9", 157.300, 124.585],
  ["M9", 172.900, 206.585],
  ["M9", 172.900, 208.585],
  ["M9", 172.900, 210.585],
  ["M9", 172.900, 212.585],
  ["M9", 172.900, 214.585],
  ["M9", 172.900, 216.585],
  ["M9", 172.900, 218.585],
  ["M9", 172.900, 220.585],
  ["M9", 167.700, 206.585],
  ["M9", 167.700, 208.585],
  ["M9", 167.700, 210.585],
  ["M9", 167.700, 212.585],
  ["M9", 167.700, 214.585],
  ["M9", 167.700, 216.585],
  ["M9", 167.700, 218.585],
  ["M9", 167.700, 220.585],
  ["M9", 162.500, 206.585],
  ["M9", 162.500, 208.585],
  ["M9", 162.500, 210.585],
  ["M9", 162.500, 212.585],
  ["M9", 162.500, 214.585],
  ["M9", 162.500, 216.585],
  ["M9", 162.500, 218.585],
  ["M9", 162.500, 220.585],
  ["M9", 157.300, 206.585],
  ["M9", 157.300, 208.585],
  ["M9", 157.300, 210.585],
  ["M9", 157.300, 212.585],
  ["M9", 157.300, 214.585],
  ["M9", 157.300, 216.585],
  ["M9", 157.300, 218.585],
  ["M9", 157.300, 220.585],
  ["M9", 219.700, 62.585],
  ["M9", 219.700, 64.585],
  ["M9", 219.700, 66.585],
  ["M9", 219.700, 68.585],
  ["M9", 219.700, 70.585],
  ["M9", 219.700, 72.585],
  ["M9", 219.700, 74.585],
  ["M9", 219.700, 76.585],
  ["M9", 214.500, 62.585],
  ["M9", 214.500, 64.585],
  ["M9", 214.500, 66.585],
  ["M9", 214.500, 68.585],
  ["M9", 214.500, 70.585],
  ["M9", 214.500, 72.585],
  ["M9", 214.500, 74.585],
  ["M9", 214.500, 76.585],
  ["M9", 209.300, 62.585],
  ["M9", 209.300, 64.585],
  ["M9", 209.300, 66.585],
  ["M9", 209.300, 68.585],
  ["M9", 209.300, 70.585],
  ["M9", 209.300, 72.585],
  ["M9", 209.300, 74.585],
  ["M9", 209.300, 76.585],
  ["M9", 219.700, 158.585],
  ["M9", 219.700, 160.585],
  ["M9", 219.700, 162.585],
  ["M9", 219.700, 164.585],
  ["M9", 219.700, 166.585],
  ["M9", 219.700, 168.585],
  ["M9", 219.700, 170.585],
  ["M9", 219.700, 172.585],
  ["M9", 214.500, 158.585],
  ["M9", 214.500, 160.585],
  ["M9", 214.500, 162.585],
  ["M9", 214.500, 164.585],
  ["M9", 214.500, 166.585],
  ["M9", 214.500, 168.585],
  ["M9", 214.500, 170.585],
  ["M9", 214.500, 172.585],
  ["M9", 209.300, 158.585],
  ["M9", 209.300, 160.585],
  ["M9", 209.300, 162.585],
  ["M9", 209.300, 164.585],
  ["M9", 209.300, 166.585],
  ["M9", 209.300, 168.585],
  ["M9", 209.300, 170.585],
  ["M9", 209.300, 172.585],
  ["M9", 266.500, 14.585],
  ["M9", 266.500, 16.585],
  ["M9", 266.500, 18.585],
  ["M9", 266.500, 20.585],
  ["M9", 266.500, 22.585],
  ["M9", 266.500, 24.585],
  ["M9", 266.500, 26.585],
  ["M9", 266.500, 28.585],
  ["M9", 261.300, 14.585],
  ["M9", 261.300, 16.585],
  ["M9", 261.300, 18.585],
  ["M9", 261.300, 20.585],
  ["M9", 261.300, 22.585],
  ["M9", 261.300, 24.585],
  ["M9", 261.300, 26.585],
  ["M9", 261.300, 28.585],
  ["M9", 256.100, 14.585],
  ["M9", 256.100, 16.585],
  ["M9", 256.100, 18.585],
  ["M9", 256.100, 20.585],
  ["M9", 256.100, 22.585],
  ["M9", 256.100, 24.585],
  ["M9", 256.100, 26.585],
  ["M9", 256.100, 28.585],
  ["M9", 266.500, 110.585],
  ["M9", 266.500, 112.585],
  ["M9", 266.500, 114.585],
  ["M9", 266.500, 116.585],
  ["M9", 266.500, 118.585],
  ["M9", 266.500, 120.585],
  ["M9", 266.500, 122.585],
  ["M9", 266.500, 124.585],
  ["M9", 261.300, 110.585],
  ["M9", 261.300, 112.585],
  ["M9", 261.300, 114.585],
  ["M9", 261.300, 116.585],
  ["M9", 261.300, 118.585],
  ["M9", 261.300, 120.585],
  ["M9", 261.300, 122.585],
  ["M9", 261.300, 124.585],
  ["M9", 256.100, 110.585],
  ["M9", 256.100, 112.585],
  ["M9", 256.100, 114.585],
  ["M9", 256.100, 116.585],
  ["M9", 256.100, 118.585],
  ["M9", 256.100, 120.585],
  ["M9", 256.100, 122.585],
  ["M9", 256.100, 124.585],
  ["M9", 266.500, 206.585],
  ["M9", 266.500, 208.585],
  ["M9", 266.500, 210.585],
  ["M9", 266.500, 212.585],
  ["M9", 266.500, 214.585],
  ["M9", 266.500, 216.585],
  ["M9", 266.500, 218.585],
  ["M9", 266.500, 220.585],
  ["M9", 261.300, 206.585],
  ["M9", 261.300, 208.585],
  ["M9", 261.300, 210.585],
  ["M9", 261.300, 212.585],
  ["M9", 261.300, 214.585],
  ["M9", 261.300, 216.585],
  ["M9", 261.300, 218.585],
  ["M9", 261.300, 220.585],
  ["M9", 256.100, 206.585],
  ["M9", 256.100, 208.585],
  ["M9", 256.100, 210.585],
  ["M9", 256.100, 212.585],
  ["M9", 256.100, 214.585],
  ["M9", 256.100, 216.585],
  ["M9", 256.100, 218.585],
  ["M9", 256.100, 220.585]
]
