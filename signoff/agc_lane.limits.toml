# Lane partition limits, from the Columnar-AGC requirements
kind = "block"
kit = "asap7"

# Planned size is about 26,000 cells; this is the ceiling
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["smp_clk*"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.2442]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at RTL freeze: 1.6:1 at 58% utilization. The routed lane holds
# about 5,180 um2 of cells and taps, so its core is about 74.7 x 119.5 um and
# its die, with the row margins, about 76.9 x 121.7 um.
[[goal]]
figure = "die_area_um2"
min = 9000
max = 9400
