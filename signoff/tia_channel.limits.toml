# Pin-channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "fwd_clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.8, 3.0]
against = "pin"

# Latency and throughput, from the partition bench
[[goal]]
figure = "bench_pin_to_record_cycles"
max = 10

[[goal]]
figure = "bench_edges_per_pin_cycle"
min = 1.0

# Outline at RTL freeze: 52% utilization of a 2:3 core from the routed cell and
# SRAM area (593,296 um2), die 892.30 by 1,330.90 um, within 1.5%
[[goal]]
figure = "die_area_um2"
min = 1169700
max = 1205400
