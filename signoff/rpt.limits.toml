# Cameron-RPT top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[goal]]
figure = "bench_count_pairs_per_cycle"
min = 8.0

[[goal]]
figure = "bench_scatter_pairs_per_cycle"
min = 5.0

[[goal]]
figure = "bench_idle_latency_cycles"
max = 17

# Outline of the partitions with channels of at most 12 um, about 1:1.3 (297.11 x 403.92 um), fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 120500
