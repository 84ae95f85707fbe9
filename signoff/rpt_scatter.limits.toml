# Cameron-RPT scatter partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline at the specification's 50% utilization (80.41 x 135.0 um), fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 10900
