include = "signoff/rob_slice.limits.toml"
design = "designs/rob_slice.json"

[files]
synth = "build/rob_slice/results/asap7/rob_slice/base/1_2_yosys.v"
odb = "build/rob_slice/results/asap7/rob_slice/base/6_final.odb"
gds = "build/rob_slice/results/asap7/rob_slice/base/6_final.gds"

# COMMITTED VIEWS
# The abstract and timing views that the top is built on, copied into views/rob_slice by
# make slice-views-commit and compared with the ones that make slice-abstract writes
[[rebuilt]]
committed = "views/rob_slice/rob_slice.lef"
built = "build/rob_slice/results/asap7/rob_slice/base/rob_slice.lef"

[[rebuilt]]
committed = "views/rob_slice/rob_slice_*.lib"
built = "build/rob_slice/results/asap7/rob_slice/base/rob_slice_*.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rob_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_slice/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rob_slice/mbist.sdc"]

# PORT BUDGETS
# Every slice port is registered on both sides, so each side takes 400 ps of the cycle,
# counted from the mean clock arrival at the slice's registers
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# SRAMS
# Run-time copies of the platform's views without internal power and leakage, so that the
# specification's macro power is each macro's whole power. They are typical only and stand
# for every corner.
[[macro]]
name = "fakeram7_128x64"
lib = { slow = "build/rob_slice/lib/fakeram7_128x64.lib", typical = "build/rob_slice/lib/fakeram7_128x64.lib", fast = "build/rob_slice/lib/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
lib = { slow = "build/rob_slice/lib/fakeram7_256x34.lib", typical = "build/rob_slice/lib/fakeram7_256x34.lib", fast = "build/rob_slice/lib/fakeram7_256x34.lib" }
model = ["tb/models/fakeram7_256x34.sv"]

# POWER
# The workload's steady window, which the run prints as virus_start_ns and virus_end_ns: every
# view issues each cycle and every SRAM is at its full access rate
[power]
from_ns = 4291.0
to_ns = 6303.0

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement, and the RTL ties the chain outputs low"
