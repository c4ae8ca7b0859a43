# Lane partition sign-off
include = "signoff/agc_lane.limits.toml"
design = "designs/agc_lane.json"

[files]
synth = "build/lane/synth.v"
odb = "build/lane/final.odb"
gds = "build/lane/final.gds"

# Kit SRAMs of the top, which the lane's bench runs around it
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[mode]]
name = "func"
sdc = ["constraints/agc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agc_lane.shift.sdc"]

# Scan is stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en low"

# Port budgets at the lane boundary, derived in doc/plan.rst
[[timing.port]]
name = ["re_*"]
modes = ["func"]
input_ns = [0.0, 0.406]

[[timing.port]]
name = ["smp_data*"]
modes = ["func"]
input_ns = [0.0, 4.069]

[[timing.port]]
name = ["smp_power*", "smp_toggle"]
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["lane_active"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.02]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_power_meter.u_reset_sync.catch_n", "u_power_meter.u_reset_sync.settle_n", "u_power_meter.u_reset_sync.rst_sync_n"]
modes = ["func"]
reason = "the lane's core reset clears the three flops of the smp_clk reset synchronizer asynchronously and is released through them on smp_clk, the catch flop first"

[[crossing]]
scheme = "other"
from = ["u_power_meter.smp_toggle", "u_power_meter.smp_power"]
modes = ["func"]
reason = "the power word and its toggle leave the lane at its ports; the top synchronizes the toggle in two flops of core_clk and captures the word, which stays unchanged for 2,048 samples, one cycle after the toggle's edge"

# Saturated REs of a burst fit 12 bits (4 x 819 = 3,276), so the top bits of
# the 16-bit status field stay 0.
[[allow]]
what = "constant_output"
names = ["sts_saturated[12]", "sts_saturated[13]", "sts_saturated[14]", "sts_saturated[15]"]
reason = "a burst has at most 3,276 REs, so the saturation count never reaches bit 12"
