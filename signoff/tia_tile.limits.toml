# Time interval analyzer tile: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# Functional mode clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "fwd_clk*"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 30.30
uncertainty_ns = [0.05, 0.225]

# Scan shift, every clock from the core clock pin
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Sampler lanes, against each forwarded clock at the pin
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.8, 3.0]
against = "pin"

# Edge stream
[[timing.port]]
name = "stream_ready"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "stream_*"
modes = ["func"]
output_ns = [0.0, 3.4]

# Time-base sync
[[timing.port]]
name = "tb_sync"
modes = ["func"]
input_ns = [0.0, 4.1]

# Register port on cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Throughput and latency, from the tile bench
[[goal]]
figure = "bench_edges_per_pin_cycle"
min = 1.0

[[goal]]
figure = "bench_burst_edges_lost"
max = 0

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline at RTL freeze: four partitions at their 52% outline, three 20 um
# channels, the south buffer strip and the north strip, die 3,649.86 by
# 1,693.78 um, at most 2% larger
[[goal]]
figure = "die_area_um2"
max = 6305800
