# Lane partition sign-off
include = "signoff/agc_lane.limits.toml"
design = "designs/agc_lane.json"

[files]
synth = "build/lane/synth.v"
odb = "build/lane/final.odb"
gds = "build/lane/final.gds"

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
