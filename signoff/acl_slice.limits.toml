# Match slice, hardened once and placed eight times
kind = "block"
kit = "asap7"

# Ceiling at twice the planned size
cells = 72000

# Share of the 3% static drop left to the slice
[limits]
ir_drop_pct = 1.0

# Slices route on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# Scan shift at 250 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.060]

# Outline fixed at RTL freeze by 63% utilization: 274.32 x 248.16 um
[[goal]]
figure = "die_area_um2"
min = 67400
max = 68076
