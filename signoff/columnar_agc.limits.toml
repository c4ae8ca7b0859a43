# Top-level limits, from the Columnar-AGC requirements
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is about 16,000 cells; this is the ceiling
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for static IR drop
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_256x256 = 6.0

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.6276
uncertainty_ns = [0.008, 0.0489]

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

# Port budgets by interface
[[timing.port]]
name = ["re_*"]
modes = ["func"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.366]

[[timing.port]]
name = ["smp_data*"]
modes = ["func"]
input_ns = [0.0, 4.07]

[[timing.port]]
name = ["dfe_*"]
modes = ["func"]
output_ns = [0.0, 0.448]

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Throughput with all carriers bursting
[[goal]]
figure = "bench_update_latency_cycles"
max = 2500

[[goal]]
figure = "bench_re_stall_cycles"
max = 0

# Outline at RTL freeze: a 2.5:1 rectangle around eight lanes at 58% in one
# row, channels of at most 12 um and the edge columns, about 729 x 292 um.
[[goal]]
figure = "die_area_um2"
max = 213000
