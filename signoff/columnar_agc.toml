# Top level sign-off
include = "signoff/columnar_agc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/columnar_agc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/columnar_agc.shift.sdc"]

# Kit SRAMs: TRS stores and filter tables
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

# Hardened lane, placed eight times
[[macro]]
name = "agc_lane"
lef = "build/lane/views/agc_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/agc_lane_slow.lib", fast = "build/lane/views/agc_lane_fast.lib", typical = "build/lane/views/agc_lane_typical.lib" }

# Scan is stitched by the flow
[[inserted]]
hold = { scan_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_mode and scan_en low"

# Asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, caught by an asynchronously cleared flop and released through two flops of the destination clock"

# Port environment and the budgets that the requirements leave to the project
# axi_phase takes the AXI outputs' budget (doc/plan.rst). The DFE words go to
# a distant neighbour, so they see the larger load.
[[timing.port]]
name = ["axi_phase"]
modes = ["func"]
output_ns = [0.0, 0.65]

# The odd chains shift on the sample clocks, so in functional mode their
# ports take the sample budget.
[[timing.port]]
name = ["scan_in[1]", "scan_in[3]", "scan_in[5]", "scan_in[7]", "scan_in[9]", "scan_in[11]", "scan_in[13]", "scan_in[15]"]
modes = ["func"]
input_ns = [0.0, 4.069]

[[timing.port]]
name = ["scan_out[1]", "scan_out[3]", "scan_out[5]", "scan_out[7]", "scan_out[9]", "scan_out[11]", "scan_out[13]", "scan_out[15]", "scan_out[17]"]
modes = ["func"]
output_ns = [0.0, 4.069]

[[timing.port]]
name = ["scan_in[17]"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["dfe_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
