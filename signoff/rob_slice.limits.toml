# rob_slice: the hardened slice, one copy per view
kind = "block"
kit = "asap7"

# Twice the planned 24,000 cells of the slice
cells = 48000

# CLOCKS
# Scan shift first, since the first entry that matches binds
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# PORT ELECTRICALS
# Budgets at the partition boundary are derived in the specification
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "mbist"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# IR DROP
# 3% per rail at 1.25 times virus power is 2.4% at virus power, shared as 2.0% top and 0.4% slice
[limits]
ir_drop_pct = 0.4

# LAYERS
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# MACRO POWER
[power]
macro_mw = { fakeram7_128x64 = 1.0, fakeram7_256x34 = 1.5 }

# OUTLINE
# Fixed at RTL freeze: the 3:2 outline at 56% utilization, 136.08 x 90.72 um
[[goal]]
figure = "die_area_um2"
max = 12346.0
