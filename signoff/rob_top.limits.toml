# rob_top: four slices, the crossbars, attribute tables, register port and TAP
kind = "block"
kit = "asap7"

# Twice the planned 16,000 cells of the top's own logic
cells = 32000

[timing]
max_delay_ns = 1.0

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

[[timing.clock]]
name = ["rp_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rp_clk"]
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
# Shader returns come from the far side of the die
[[timing.port]]
name = ["sr*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["al*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["cp*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Blend units abut the south edge
[[timing.port]]
name = ["bo*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["rp_*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Clocks, resets, TAP and scan ports; their budgets are derived in the specification
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "mbist"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# IR DROP
# 3% per rail at 1.25 times virus power is 2.4% at virus power, shared as 2.0% top and 0.4% slice
[limits]
ir_drop_pct = 2.0

# LAYERS
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# MACRO POWER
# The attribute tables are the top's own macros. The slices' SRAMs are counted inside each
# slice's own run, which the top takes as that hardened block's power.
[power]
macro_mw = { fakeram_256x64 = 1.5 }

# THROUGHPUT
# Four fragments a cycle, one per view, over the workload's steady window
[[goal]]
figure = "bench_fragments_per_cycle"
min = 3.99

# OUTLINE
# Fixed at RTL freeze: two slices and the 10 um channel wide, two slices and the 52.11 um spine
# high (282.15 x 233.55 um = 65,896 um2), with room for a pin-access margin of up to 2 um along
# the north and south edges
[[goal]]
figure = "die_area_um2"
max = 66500.0
