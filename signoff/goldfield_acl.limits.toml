# Goldfield-ACL top, with eight acl_slice partitions
kind = "block"
kit = "asap7"

# Ceiling at twice the planned size of the top logic
cells = 20000

# Share of the 3% static drop left to the top
[limits]
ir_drop_pct = 2.0

# Top signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# Fabric clock, asynchronous to core
[[timing.clock]]
name = ["ahb_hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Scan shift at 250 MHz on both clock ports
[[timing.clock]]
name = ["clk", "ahb_hclk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.060]

# Sequencer interface, 65% of the core period outside
[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_ns = [0.0, 0.461]
output_ns = [0.0, 0.461]

# AHB-Lite
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput, one lookup per non-bubble cycle
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "lookup_rate_mlps"
value = "bench_lookups_per_kcycle / period_ns"
min = 1410

# Header port to result port, without contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 25

# Die fixed at RTL freeze around the slices: 1,143.29 x 553.77 um
[[goal]]
figure = "die_area_um2"
min = 626800
max = 633120
