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
# The tester changes TMS and TDI at the falling edge of TCK and samples TDO at the rise, each
# behind 2 ns of cable and probe
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "mbist"]
input_ns = [10.0, 12.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# The tester drives and strobes the chains at 40% of the period of their clock in each mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift", "mbist"]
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
from = ["u_tap.run_q"]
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

# BUMPS
# Written by flow/rob_top/sources.tcl (make top-sources) from the die size and the M9 straps of the floorplan.
# Do not edit below this line by hand.
[power]
sources.VDD = [
  ["M9", 40.300, 31.295],
  ["M9", 40.300, 33.295],
  ["M9", 40.300, 35.295],
  ["M9", 40.300, 37.295],
  ["M9", 40.300, 39.295],
  ["M9", 40.300, 41.295],
  ["M9", 40.300, 43.295],
  ["M9", 40.300, 45.295],
  ["M9", 35.100, 31.295],
  ["M9", 35.100, 33.295],
  ["M9", 35.100, 35.295],
  ["M9", 35.100, 37.295],
  ["M9", 35.100, 39.295],
  ["M9", 35.100, 41.295],
  ["M9", 35.100, 43.295],
  ["M9", 35.100, 45.295],
  ["M9", 29.900, 31.295],
  ["M9", 29.900, 33.295],
  ["M9", 29.900, 35.295],
  ["M9", 29.900, 37.295],
  ["M9", 29.900, 39.295],
  ["M9", 29.900, 41.295],
  ["M9", 29.900, 43.295],
  ["M9", 29.900, 45.295],
  ["M9", 40.300, 127.295],
  ["M9", 40.300, 129.295],
  ["M9", 40.300, 131.295],
  ["M9", 40.300, 133.295],
  ["M9", 40.300, 135.295],
  ["M9", 40.300, 137.295],
  ["M9", 40.300, 139.295],
  ["M9", 40.300, 141.295],
  ["M9", 35.100, 127.295],
  ["M9", 35.100, 129.295],
  ["M9", 35.100, 131.295],
  ["M9", 35.100, 133.295],
  ["M9", 35.100, 135.295],
  ["M9", 35.100, 137.295],
  ["M9", 35.100, 139.295],
  ["M9", 35.100, 141.295],
  ["M9", 29.900, 127.295],
  ["M9", 29.900, 129.295],
  ["M9", 29.900, 131.295],
  ["M9", 29.900, 133.295],
  ["M9", 29.900, 135.295],
  ["M9", 29.900, 137.295],
  ["M9", 29.900, 139.295],
  ["M9", 29.900, 141.295],
  ["M9", 87.100, 79.295],
  ["M9", 87.100, 81.295],
  ["M9", 87.100, 83.295],
  ["M9", 87.100, 85.295],
  ["M9", 87.100, 87.295],
  ["M9", 87.100, 89.295],
  ["M9", 87.100, 91.295],
  ["M9", 87.100, 93.295],
  ["M9", 81.900, 79.295],
  ["M9", 81.900, 81.295],
  ["M9", 81.900, 83.295],
  ["M9", 81.900, 85.295],
  ["M9", 81.900, 87.295],
  ["M9", 81.900, 89.295],
  ["M9", 81.900, 91.295],
  ["M9", 81.900, 93.295],
  ["M9", 76.700, 79.295],
  ["M9", 76.700, 81.295],
  ["M9", 76.700, 83.295],
  ["M9", 76.700, 85.295],
  ["M9", 76.700, 87.295],
  ["M9", 76.700, 89.295],
  ["M9", 76.700, 91.295],
  ["M9", 76.700, 93.295],
  ["M9", 87.100, 175.295],
  ["M9", 87.100, 177.295],
  ["M9", 87.100, 179.295],
  ["M9", 87.100, 181.295],
  ["M9", 87.100, 183.295],
  ["M9", 87.100, 185.295],
  ["M9", 87.100, 187.295],
  ["M9", 87.100, 189.295],
  ["M9", 81.900, 175.295],
  ["M9", 81.900, 177.295],
  ["M9", 81.900, 179.295],
  ["M9", 81.900, 181.295],
  ["M9", 81.900, 183.295],
  ["M9", 81.900, 185.295],
  ["M9", 81.900, 187.295],
  ["M9", 81.900, 189.295],
  ["M9", 76.700, 175.295],
  ["M9", 76.700, 177.295],
  ["M9", 76.700, 179.295],
  ["M9", 76.700, 181.295],
  ["M9", 76.700, 183.295],
  ["M9", 76.700, 185.295],
  ["M9", 76.700, 187.295],
  ["M9", 76.700, 189.295],
  ["M9", 133.900, 31.295],
  ["M9", 133.900, 33.295],
  ["M9", 133.900, 35.295],
  ["M9", 133.900, 37.295],
  ["M9", 133.900, 39.295],
  ["M9", 133.900, 41.295],
  ["M9", 133.900, 43.295],
  ["M9", 133.900, 45.295],
  ["M9", 128.700, 31.295],
  ["M9", 128.700, 33.295],
  ["M9", 128.700, 35.295],
  ["M9", 128.700, 37.295],
  ["M9", 128.700, 39.295],
  ["M9", 128.700, 41.295],
  ["M9", 128.700, 43.295],
  ["M9", 128.700, 45.295],
  ["M9", 123.500, 31.295],
  ["M9", 123.500, 33.295],
  ["M9", 123.500, 35.295],
  ["M9", 123.500, 37.295],
  ["M9", 123.500, 39.295],
  ["M9", 123.500, 41.295],
  ["M9", 123.500, 43.295],
  ["M9", 123.500, 45.295],
  ["M9", 133.900, 127.295],
  ["M9", 133.900, 129.295],
  ["M9", 133.900, 131.295],
  ["M9", 133.900, 133.295],
  ["M9", 133.900, 135.295],
  ["M9", 133.900, 137.295],
  ["M9", 133.900, 139.295],
  ["M9", 133.900, 141.295],
  ["M9", 128.700, 127.295],
  ["M9", 128.700, 129.295],
  ["M9", 128.700, 131.295],
  ["M9", 128.700, 133.295],
  ["M9", 128.700, 135.295],
  ["M9", 128.700, 137.295],
  ["M9", 128.700, 139.295],
  ["M9", 128.700, 141.295],
  ["M9", 123.500, 127.295],
  ["M9", 123.500, 129.295],
  ["M9", 123.500, 131.295],
  ["M9", 123.500, 133.295],
  ["M9", 123.500, 135.295],
  ["M9", 123.500, 137.295],
  ["M9", 123.500, 139.295],
  ["M9", 123.500, 141.295],
  ["M9", 185.900, 79.295],
  ["M9", 185.900, 81.295],
  ["M9", 185.900, 83.295],
  ["M9", 185.900, 85.295],
  ["M9", 185.900, 87.295],
  ["M9", 185.900, 89.295],
  ["M9", 185.900, 91.295],
  ["M9", 185.900, 93.295],
  ["M9", 180.700, 79.295],
  ["M9", 180.700, 81.295],
  ["M9", 180.700, 83.295],
  ["M9", 180.700, 85.295],
  ["M9", 180.700, 87.295],
  ["M9", 180.700, 89.295],
  ["M9", 180.700, 91.295],
  ["M9", 180.700, 93.295],
  ["M9", 175.500, 79.295],
  ["M9", 175.500, 81.295],
  ["M9", 175.500, 83.295],
  ["M9", 175.500, 85.295],
  ["M9", 175.500, 87.295],
  ["M9", 175.500, 89.295],
  ["M9", 175.500, 91.295],
  ["M9", 175.500, 93.295],
  ["M9", 185.900, 175.295],
  ["M9", 185.900, 177.295],
  ["M9", 185.900, 179.295],
  ["M9", 185.900, 181.295],
  ["M9", 185.900, 183.295],
  ["M9", 185.900, 185.295],
  ["M9", 185.900, 187.295],
  ["M9", 185.900, 189.295],
  ["M9", 180.700, 175.295],
  ["M9", 180.700, 177.295],
  ["M9", 180.700, 179.295],
  ["M9", 180.700, 181.295],
  ["M9", 180.700, 183.295],
  ["M9", 180.700, 185.295],
  ["M9", 180.700, 187.295],
  ["M9", 180.700, 189.295],
  ["M9", 175.500, 175.295],
  ["M9", 175.500, 177.295],
  ["M9", 175.500, 179.295],
  ["M9", 175.500, 181.295],
  ["M9", 175.500, 183.295],
  ["M9", 175.500, 185.295],
  ["M9", 175.500, 187.295],
  ["M9", 175.500, 189.295],
  ["M9", 232.700, 31.295],
  ["M9", 232.700, 33.295],
  ["M9", 232.700, 35.295],
  ["M9", 232.700, 37.295],
  ["M9", 232.700, 39.295],
  ["M9", 232.700, 41.295],
  ["M9", 232.700, 43.295],
  ["M9", 232.700, 45.295],
  ["M9", 227.500, 31.295],
  ["M9", 227.500, 33.295],
  ["M9", 227.500, 35.295],
  ["M9", 227.500, 37.295],
  ["M9", 227.500, 39.295],
  ["M9", 227.500, 41.295],
  ["M9", 227.500, 43.295],
  ["M9", 227.500, 45.295],
  ["M9", 222.300, 31.295],
  ["M9", 222.300, 33.295],
  ["M9", 222.300, 35.295],
  ["M9", 222.300, 37.295],
  ["M9", 222.300, 39.295],
  ["M9", 222.300, 41.295],
  ["M9", 222.300, 43.295],
  ["M9", 222.300, 45.295],
  ["M9", 232.700, 127.295],
  ["M9", 232.700, 129.295],
  ["M9", 232.700, 131.295],
  ["M9", 232.700, 133.295],
  ["M9", 232.700, 135.295],
  ["M9", 232.700, 137.295],
  ["M9", 232.700, 139.295],
  ["M9", 232.700, 141.295],
  ["M9", 227.500, 127.295],
  ["M9", 227.500, 129.295],
  ["M9", 227.500, 131.295],
  ["M9", 227.500, 133.295],
  ["M9", 227.500, 135.295],
  ["M9", 227.500, 137.295],
  ["M9", 227.500, 139.295],
  ["M9", 227.500, 141.295],
  ["M9", 222.300, 127.295],
  ["M9", 222.300, 129.295],
  ["M9", 222.300, 131.295],
  ["M9", 222.300, 133.295],
  ["M9", 222.300, 135.295],
  ["M9", 222.300, 137.295],
  ["M9", 222.300, 139.295],
  ["M9", 222.300, 141.295]
]
sources.VSS = [
  ["M9", 42.900, 79.295],
  ["M9", 42.900, 81.295],
  ["M9", 42.900, 83.295],
  ["M9", 42.900, 85.295],
  ["M9", 42.900, 87.295],
  ["M9", 42.900, 89.295],
  ["M9", 42.900, 91.295],
  ["M9", 42.900, 93.295],
  ["M9", 37.700, 79.295],
  ["M9", 37.700, 81.295],
  ["M9", 37.700, 83.295],
  ["M9", 37.700, 85.295],
  ["M9", 37.700, 87.295],
  ["M9", 37.700, 89.295],
  ["M9", 37.700, 91.295],
  ["M9", 37.700, 93.295],
  ["M9", 32.500, 79.295],
  ["M9", 32.500, 81.295],
  ["M9", 32.500, 83.295],
  ["M9", 32.500, 85.295],
  ["M9", 32.500, 87.295],
  ["M9", 32.500, 89.295],
  ["M9", 32.500, 91.295],
  ["M9", 32.500, 93.295],
  ["M9", 27.300, 79.295],
  ["M9", 27.300, 81.295],
  ["M9", 27.300, 83.295],
  ["M9", 27.300, 85.295],
  ["M9", 27.300, 87.295],
  ["M9", 27.300, 89.295],
  ["M9", 27.300, 91.295],
  ["M9", 27.300, 93.295],
  ["M9", 42.900, 175.295],
  ["M9", 42.900, 177.295],
  ["M9", 42.900, 179.295],
  ["M9", 42.900, 181.295],
  ["M9", 42.900, 183.295],
  ["M9", 42.900, 185.295],
  ["M9", 42.900, 187.295],
  ["M9", 42.900, 189.295],
  ["M9", 37.700, 175.295],
  ["M9", 37.700, 177.295],
  ["M9", 37.700, 179.295],
  ["M9", 37.700, 181.295],
  ["M9", 37.700, 183.295],
  ["M9", 37.700, 185.295],
  ["M9", 37.700, 187.295],
  ["M9", 37.700, 189.295],
  ["M9", 32.500, 175.295],
  ["M9", 32.500, 177.295],
  ["M9", 32.500, 179.295],
  ["M9", 32.500, 181.295],
  ["M9", 32.500, 183.295],
  ["M9", 32.500, 185.295],
  ["M9", 32.500, 187.295],
  ["M9", 32.500, 189.295],
  ["M9", 27.300, 175.295],
  ["M9", 27.300, 177.295],
  ["M9", 27.300, 179.295],
  ["M9", 27.300, 181.295],
  ["M9", 27.300, 183.295],
  ["M9", 27.300, 185.295],
  ["M9", 27.300, 187.295],
  ["M9", 27.300, 189.295],
  ["M9", 89.700, 31.295],
  ["M9", 89.700, 33.295],
  ["M9", 89.700, 35.295],
  ["M9", 89.700, 37.295],
  ["M9", 89.700, 39.295],
  ["M9", 89.700, 41.295],
  ["M9", 89.700, 43.295],
  ["M9", 89.700, 45.295],
  ["M9", 84.500, 31.295],
  ["M9", 84.500, 33.295],
  ["M9", 84.500, 35.295],
  ["M9", 84.500, 37.295],
  ["M9", 84.500, 39.295],
  ["M9", 84.500, 41.295],
  ["M9", 84.500, 43.295],
  ["M9", 84.500, 45.295],
  ["M9", 79.300, 31.295],
  ["M9", 79.300, 33.295],
  ["M9", 79.300, 35.295],
  ["M9", 79.300, 37.295],
  ["M9", 79.300, 39.295],
  ["M9", 79.300, 41.295],
  ["M9", 79.300, 43.295],
  ["M9", 79.300, 45.295],
  ["M9", 89.700, 127.295],
  ["M9", 89.700, 129.295],
  ["M9", 89.700, 131.295],
  ["M9", 89.700, 133.295],
  ["M9", 89.700, 135.295],
  ["M9", 89.700, 137.295],
  ["M9", 89.700, 139.295],
  ["M9", 89.700, 141.295],
  ["M9", 84.500, 127.295],
  ["M9", 84.500, 129.295],
  ["M9", 84.500, 131.295],
  ["M9", 84.500, 133.295],
  ["M9", 84.500, 135.295],
  ["M9", 84.500, 137.295],
  ["M9", 84.500, 139.295],
  ["M9", 84.500, 141.295],
  ["M9", 79.300, 127.295],
  ["M9", 79.300, 129.295],
  ["M9", 79.300, 131.295],
  ["M9", 79.300, 133.295],
  ["M9", 79.300, 135.295],
  ["M9", 79.300, 137.295],
  ["M9", 79.300, 139.295],
  ["M9", 79.300, 141.295],
  ["M9", 136.500, 79.295],
  ["M9", 136.500, 81.295],
  ["M9", 136.500, 83.295],
  ["M9", 136.500, 85.295],
  ["M9", 136.500, 87.295],
  ["M9", 136.500, 89.295],
  ["M9", 136.500, 91.295],
  ["M9", 136.500, 93.295],
  ["M9", 131.300, 79.295],
  ["M9", 131.300, 81.295],
  ["M9", 131.300, 83.295],
  ["M9", 131.300, 85.295],
  ["M9", 131.300, 87.295],
  ["M9", 131.300, 89.295],
  ["M9", 131.300, 91.295],
  ["M9", 131.300, 93.295],
  ["M9", 126.100, 79.295],
  ["M9", 126.100, 81.295],
  ["M9", 126.100, 83.295],
  ["M9", 126.100, 85.295],
  ["M9", 126.100, 87.295],
  ["M9", 126.100, 89.295],
  ["M9", 126.100, 91.295],
  ["M9", 126.100, 93.295],
  ["M9", 136.500, 175.295],
  ["M9", 136.500, 177.295],
  ["M9", 136.500, 179.295],
  ["M9", 136.500, 181.295],
  ["M9", 136.500, 183.295],
  ["M9", 136.500, 185.295],
  ["M9", 136.500, 187.295],
  ["M9", 136.500, 189.295],
  ["M9", 131.300, 175.295],
  ["M9", 131.300, 177.295],
  ["M9", 131.300, 179.295],
  ["M9", 131.300, 181.295],
  ["M9", 131.300, 183.295],
  ["M9", 131.300, 185.295],
  ["M9", 131.300, 187.295],
  ["M9", 131.300, 189.295],
  ["M9", 126.100, 175.295],
  ["M9", 126.100, 177.295],
  ["M9", 126.100, 179.295],
  ["M9", 126.100, 181.295],
  ["M9", 126.100, 183.295],
  ["M9", 126.100, 185.295],
  ["M9", 126.100, 187.295],
  ["M9", 126.100, 189.295],
  ["M9", 183.300, 31.295],
  ["M9", 183.300, 33.295],
  ["M9", 183.300, 35.295],
  ["M9", 183.300, 37.295],
  ["M9", 183.300, 39.295],
  ["M9", 183.300, 41.295],
  ["M9", 183.300, 43.295],
  ["M9", 183.300, 45.295],
  ["M9", 178.100, 31.295],
  ["M9", 178.100, 33.295],
  ["M9", 178.100, 35.295],
  ["M9", 178.100, 37.295],
  ["M9", 178.100, 39.295],
  ["M9", 178.100, 41.295],
  ["M9", 178.100, 43.295],
  ["M9", 178.100, 45.295],
  ["M9", 172.900, 31.295],
  ["M9", 172.900, 33.295],
  ["M9", 172.900, 35.295],
  ["M9", 172.900, 37.295],
  ["M9", 172.900, 39.295],
  ["M9", 172.900, 41.295],
  ["M9", 172.900, 43.295],
  ["M9", 172.900, 45.295],
  ["M9", 183.300, 127.295],
  ["M9", 183.300, 129.295],
  ["M9", 183.300, 131.295],
  ["M9", 183.300, 133.295],
  ["M9", 183.300, 135.295],
  ["M9", 183.300, 137.295],
  ["M9", 183.300, 139.295],
  ["M9", 183.300, 141.295],
  ["M9", 178.100, 127.295],
  ["M9", 178.100, 129.295],
  ["M9", 178.100, 131.295],
  ["M9", 178.100, 133.295],
  ["M9", 178.100, 135.295],
  ["M9", 178.100, 137.295],
  ["M9", 178.100, 139.295],
  ["M9", 178.100, 141.295],
  ["M9", 172.900, 127.295],
  ["M9", 172.900, 129.295],
  ["M9", 172.900, 131.295],
  ["M9", 172.900, 133.295],
  ["M9", 172.900, 135.295],
  ["M9", 172.900, 137.295],
  ["M9", 172.900, 139.295],
  ["M9", 172.900, 141.295],
  ["M9", 230.100, 79.295],
  ["M9", 230.100, 81.295],
  ["M9", 230.100, 83.295],
  ["M9", 230.100, 85.295],
  ["M9", 230.100, 87.295],
  ["M9", 230.100, 89.295],
  ["M9", 230.100, 91.295],
  ["M9", 230.100, 93.295],
  ["M9", 224.900, 79.295],
  ["M9", 224.900, 81.295],
  ["M9", 224.900, 83.295],
  ["M9", 224.900, 85.295],
  ["M9", 224.900, 87.295],
  ["M9", 224.900, 89.295],
  ["M9", 224.900, 91.295],
  ["M9", 224.900, 93.295],
  ["M9", 219.700, 79.295],
  ["M9", 219.700, 81.295],
  ["M9", 219.700, 83.295],
  ["M9", 219.700, 85.295],
  ["M9", 219.700, 87.295],
  ["M9", 219.700, 89.295],
  ["M9", 219.700, 91.295],
  ["M9", 219.700, 93.295],
  ["M9", 230.100, 175.295],
  ["M9", 230.100, 177.295],
  ["M9", 230.100, 179.295],
  ["M9", 230.100, 181.295],
  ["M9", 230.100, 183.295],
  ["M9", 230.100, 185.295],
  ["M9", 230.100, 187.295],
  ["M9", 230.100, 189.295],
  ["M9", 224.900, 175.295],
  ["M9", 224.900, 177.295],
  ["M9", 224.900, 179.295],
  ["M9", 224.900, 181.295],
  ["M9", 224.900, 183.295],
  ["M9", 224.900, 185.295],
  ["M9", 224.900, 187.295],
  ["M9", 224.900, 189.295],
  ["M9", 219.700, 175.295],
  ["M9", 219.700, 177.295],
  ["M9", 219.700, 179.295],
  ["M9", 219.700, 181.295],
  ["M9", 219.700, 183.295],
  ["M9", 219.700, 185.295],
  ["M9", 219.700, 187.295],
  ["M9", 219.700, 189.295]
]
