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
