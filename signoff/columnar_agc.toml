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

# Cells and inputs that the final netlist holds on purpose
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where scan chain 17 passes from axi_clk to each sample clock; transparent while the clock is low, so the next chain flop takes the bit half a cycle later"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset of an AXI address is not read"

# Asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, caught by an asynchronously cleared flop and released through two flops of the destination clock"

# Crossings at the lanes' ports
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.smp_toggle"]
reason = "each lane's power toggle leaves its smp_clk domain at a port and passes two core_clk flops in the top's power_sync (sync_bit)"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.smp_power"]
to = ["gen_carrier[*].u_power_sync.held"]
reason = "the power word is copied into held on core_clk only when the synchronized toggle has changed, and the lane keeps the word unchanged for 2,048 samples after its toggle"

# The lane is a macro here, so the reset scheme cannot follow this one into
# it: the lane's own sign-off checks its core_rst_n entry.
[[crossing]]
scheme = "other"
from = ["u_clock_reset.lane_rst_n"]
to = ["u_lane*.core_rst_n"]
reason = "each lane's core reset, registered on core_clk at the top, also clears the three flops of the lane's smp_clk reset synchronizer asynchronously and is released through them on smp_clk (the lane's own reset crossing entry)"

[[crossing]]
scheme = "static"
from = ["u_lane*.sts_saturated[12]", "u_lane*.sts_saturated[13]", "u_lane*.sts_saturated[14]", "u_lane*.sts_saturated[15]"]
to = ["u_regs.stat_sat_pick"]
reason = "bits 12 to 15 of each lane's saturation count are constant 0 (a burst has at most 3,276 REs), so the status picks take no changing value from them"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "functional mode holds scan_en low, so no flop ever takes a chain input"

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

# Power feed points
# Written by flow/top/pdn.tcl into build/top/reports/power_sources.toml and
# copied here: the M7 straps under the chip's M8 straps, which run east-west
# every 20 um, one net after the other.
[power.sources]
VDD = [["M7", 726.680, 10.000], ["M7", 726.680, 50.000], ["M7", 726.680, 90.000], ["M7", 726.680, 130.000], ["M7", 726.680, 170.000], ["M7", 726.680, 210.000], ["M7", 726.680, 250.000], ["M7", 715.880, 10.000], ["M7", 715.880, 50.000], ["M7", 715.880, 90.000], ["M7", 715.880, 130.000], ["M7", 715.880, 170.000], ["M7", 715.880, 210.000], ["M7", 715.880, 250.000], ["M7", 705.080, 10.000], ["M7", 705.080, 50.000], ["M7", 705.080, 90.000], ["M7", 705.080, 130.000], ["M7", 705.080, 170.000], ["M7", 705.080, 210.000], ["M7", 705.080, 250.000], ["M7", 694.280, 10.000], ["M7", 694.280, 50.000], ["M7", 694.280, 90.000], ["M7", 694.280, 130.000], ["M7", 694.280, 170.000], ["M7", 694.280, 210.000], ["M7", 694.280, 250.000], ["M7", 683.480, 10.000], ["M7", 683.480, 50.000], ["M7", 683.480, 90.000], ["M7", 683.480, 130.000], ["M7", 683.480, 170.000], ["M7", 683.480, 210.000], ["M7", 683.480, 250.000], ["M7", 672.680, 10.000], ["M7", 672.680, 50.000], ["M7", 672.680, 90.000], ["M7", 672.680, 130.000], ["M7", 672.680, 170.000], ["M7", 672.680, 210.000], ["M7", 672.680, 250.000], ["M7", 661.880, 10.000], ["M7", 661.880, 50.000], ["M7", 661.880, 90.000], ["M7", 661.880, 130.000], ["M7", 661.880, 170.000], ["M7", 661.880, 210.000], ["M7", 661.880, 250.000], ["M7", 651.080, 10.000], ["M7", 651.080, 50.000], ["M7", 651.080, 90.000], ["M7", 651.080, 130.000], ["M7", 651.080, 170.000], ["M7", 651.080, 210.000], ["M7", 651.080, 250.000], ["M7", 640.280, 10.000], ["M7", 640.280, 50.000], ["M7", 640.280, 90.000], ["M7", 640.280, 130.000], ["M7", 640.280, 170.000], ["M7", 640.280, 210.000], ["M7", 640.280, 250.000], ["M7", 629.480, 10.000], ["M7", 629.480, 50.000], ["M7", 629.480, 90.000], ["M7", 629.480, 130.000], ["M7", 629.480, 170.000], ["M7", 629.480, 210.000], ["M7", 629.480, 250.000], ["M7", 618.680, 10.000], ["M7", 618.680, 50.000], ["M7", 618.680, 90.000], ["M7", 618.680, 130.000], ["M7", 618.680, 170.000], ["M7", 618.680, 210.000], ["M7", 618.680, 250.000], ["M7", 607.880, 10.000], ["M7", 607.880, 50.000], ["M7", 607.880, 90.000], ["M7", 607.880, 130.000], ["M7", 607.880, 170.000], ["M7", 607.880, 210.000], ["M7", 607.880, 250.000], ["M7", 597.080, 10.000], ["M7", 597.080, 50.000], ["M7", 597.080, 90.000], ["M7", 597.080, 130.000], ["M7", 597.080, 170.000], ["M7", 597.080, 210.000], ["M7", 597.080, 250.000], ["M7", 586.280, 10.000], ["M7", 586.280, 50.000], ["M7", 586.280, 90.000], ["M7", 586.280, 130.000], ["M7", 586.280, 170.000], ["M7", 586.280, 210.000], ["M7", 586.280, 250.000], ["M7", 575.480, 10.000], ["M7", 575.480, 50.000], ["M7", 575.480, 90.000], ["M7", 575.480, 130.000], ["M7", 575.480, 170.000], ["M7", 575.480, 210.000], ["M7", 575.480, 250.000], ["M7", 564.680, 10.000], ["M7", 564.680, 50.000], ["M7", 564.680, 90.000], ["M7", 564.680, 130.000], ["M7", 564.680, 170.000], ["M7", 564.680, 210.000], ["M7", 564.680, 250.000], ["M7", 553.880, 10.000], ["M7", 553.880, 50.000], ["M7", 553.880, 90.000], ["M7", 553.880, 130.000], ["M7", 553.880, 170.000], ["M7", 553.880, 210.000], ["M7", 553.880, 250.000], ["M7", 543.080, 10.000], ["M7", 543.080, 50.000], ["M7", 543.080, 90.000], ["M7", 543.080, 130.000], ["M7", 543.080, 170.000], ["M7", 543.080, 210.000], ["M7", 543.080, 250.000], ["M7", 532.280, 10.000], ["M7", 532.280, 50.000], ["M7", 532.280, 90.000], ["M7", 532.280, 130.000], ["M7", 532.280, 170.000], ["M7", 532.280, 210.000], ["M7", 532.280, 250.000], ["M7", 521.480, 10.000], ["M7", 521.480, 50.000], ["M7", 521.480, 90.000], ["M7", 521.480, 130.000], ["M7", 521.480, 170.000], ["M7", 521.480, 210.000], ["M7", 521.480, 250.000], ["M7", 510.680, 10.000], ["M7", 510.680, 50.000], ["M7", 510.680, 90.000], ["M7", 510.680, 130.000], ["M7", 510.680, 170.000], ["M7", 510.680, 210.000], ["M7", 510.680, 250.000], ["M7", 499.880, 10.000], ["M7", 499.880, 50.000], ["M7", 499.880, 90.000], ["M7", 499.880, 130.000], ["M7", 499.880, 170.000], ["M7", 499.880, 210.000], ["M7", 499.880, 250.000], ["M7", 489.080, 10.000], ["M7", 489.080, 50.000], ["M7", 489.080, 90.000], ["M7", 489.080, 130.000], ["M7", 489.080, 170.000], ["M7", 489.080, 210.000], ["M7", 489.080, 250.000], ["M7", 478.280, 10.000], ["M7", 478.280, 50.000], ["M7", 478.280, 90.000], ["M7", 478.280, 130.000], ["M7", 478.280, 170.000], ["M7", 478.280, 210.000], ["M7", 478.280, 250.000], ["M7", 467.480, 10.000], ["M7", 467.480, 50.000], ["M7", 467.480, 90.000], ["M7", 467.480, 130.000], ["M7", 467.480, 170.000], ["M7", 467.480, 210.000], ["M7", 467.480, 250.000], ["M7", 456.680, 10.000], ["M7", 456.680, 50.000], ["M7", 456.680, 90.000], ["M7", 456.680, 130.000], ["M7", 456.680, 170.000], ["M7", 456.680, 210.000], ["M7", 456.680, 250.000], ["M7", 445.880, 10.000], ["M7", 445.880, 50.000], ["M7", 445.880, 90.000], ["M7", 445.880, 130.000], ["M7", 445.880, 170.000], ["M7", 445.880, 210.000], ["M7", 445.880, 250.000], ["M7", 435.080, 10.000], ["M7", 435.080, 50.000], ["M7", 435.080, 90.000], ["M7", 435.080, 130.000], ["M7", 435.080, 170.000], ["M7", 435.080, 210.000], ["M7", 435.080, 250.000], ["M7", 424.280, 10.000], ["M7", 424.280, 50.000], ["M7", 424.280, 90.000], ["M7", 424.280, 130.000], ["M7", 424.280, 170.000], ["M7", 424.280, 210.000], ["M7", 424.280, 250.000], ["M7", 413.480, 10.000], ["M7", 413.480, 50.000], ["M7", 413.480, 90.000], ["M7", 413.480, 130.000], ["M7", 413.480, 170.000], ["M7", 413.480, 210.000], ["M7", 413.480, 250.000], ["M7", 402.680, 10.000], ["M7", 402.680, 50.000], ["M7", 402.680, 90.000], ["M7", 402.680, 130.000], ["M7", 402.680, 170.000], ["M7", 402.680, 210.000], ["M7", 402.680, 250.000], ["M7", 391.880, 10.000], ["M7", 391.880, 50.000], ["M7", 391.880, 90.000], ["M7", 391.880, 130.000], ["M7", 391.880, 170.000], ["M7", 391.880, 210.000], ["M7", 391.880, 250.000], ["M7", 381.080, 10.000], ["M7", 381.080, 50.000], ["M7", 381.080, 90.000], ["M7", 381.080, 130.000], ["M7", 381.080, 170.000], ["M7", 381.080, 210.000], ["M7", 381.080, 250.000], ["M7", 370.280, 10.000], ["M7", 370.280, 50.000], ["M7", 370.280, 90.000], ["M7", 370.280, 130.000], ["M7", 370.280, 170.000], ["M7", 370.280, 210.000], ["M7", 370.280, 250.000], ["M7", 359.480, 10.000], ["M7", 359.480, 50.000], ["M7", 359.480, 90.000], ["M7", 359.480, 130.000], ["M7", 359.480, 170.000], ["M7", 359.480, 210.000], ["M7", 359.480, 250.000], ["M7", 348.680, 10.000], ["M7", 348.680, 50.000], ["M7", 348.680, 90.000], ["M7", 348.680, 130.000], ["M7", 348.680, 170.000], ["M7", 348.680, 210.000], ["M7", 348.680, 250.000], ["M7", 337.880, 10.000], ["M7", 337.880, 50.000], ["M7", 337.880, 90.000], ["M7", 337.880, 130.000], ["M7", 337.880, 170.000], ["M7", 337.880, 210.000], ["M7", 337.880, 250.000], ["M7", 327.080, 10.000], ["M7", 327.080, 50.000], ["M7", 327.080, 90.000], ["M7", 327.080, 130.000], ["M7", 327.080, 170.000], ["M7", 327.080, 210.000], ["M7", 327.080, 250.000], ["M7", 316.280, 10.000], ["M7", 316.280, 50.000], ["M7", 316.280, 90.000], ["M7", 316.280, 130.000], ["M7", 316.280, 170.000], ["M7", 316.280, 210.000], ["M7", 316.280, 250.000], ["M7", 305.480, 10.000], ["M7", 305.480, 50.000], ["M7", 305.480, 90.000], ["M7", 305.480, 130.000], ["M7", 305.480, 170.000], ["M7", 305.480, 210.000], ["M7", 305.480, 250.000], ["M7", 294.680, 10.000], ["M7", 294.680, 50.000], ["M7", 294.680, 90.000], ["M7", 294.680, 130.000], ["M7", 294.680, 170.000], ["M7", 294.680, 210.000], ["M7", 294.680, 250.000], ["M7", 283.880, 10.000], ["M7", 283.880, 50.000], ["M7", 283.880, 90.000], ["M7", 283.880, 130.000], ["M7", 283.880, 170.000], ["M7", 283.880, 210.000], ["M7", 283.880, 250.000], ["M7", 273.080, 10.000], ["M7", 273.080, 50.000], ["M7", 273.080, 90.000], ["M7", 273.080, 130.000], ["M7", 273.080, 170.000], ["M7", 273.080, 210.000], ["M7", 273.080, 250.000], ["M7", 262.280, 10.000], ["M7", 262.280, 50.000], ["M7", 262.280, 90.000], ["M7", 262.280, 130.000], ["M7", 262.280, 170.000], ["M7", 262.280, 210.000], ["M7", 262.280, 250.000], ["M7", 251.480, 10.000], ["M7", 251.480, 50.000], ["M7", 251.480, 90.000], ["M7", 251.480, 130.000], ["M7", 251.480, 170.000], ["M7", 251.480, 210.000], ["M7", 251.480, 250.000], ["M7", 240.680, 10.000], ["M7", 240.680, 50.000], ["M7", 240.680, 90.000], ["M7", 240.680, 130.000], ["M7", 240.680, 170.000], ["M7", 240.680, 210.000], ["M7", 240.680, 250.000], ["M7", 229.880, 10.000], ["M7", 229.880, 50.000], ["M7", 229.880, 90.000], ["M7", 229.880, 130.000], ["M7", 229.880, 170.000], ["M7", 229.880, 210.000], ["M7", 229.880, 250.000], ["M7", 219.080, 10.000], ["M7", 219.080, 50.000], ["M7", 219.080, 90.000], ["M7", 219.080, 130.000], ["M7", 219.080, 170.000], ["M7", 219.080, 210.000], ["M7", 219.080, 250.000], ["M7", 208.280, 10.000], ["M7", 208.280, 50.000], ["M7", 208.280, 90.000], ["M7", 208.280, 130.000], ["M7", 208.280, 170.000], ["M7", 208.280, 210.000], ["M7", 208.280, 250.000], ["M7", 197.480, 10.000], ["M7", 197.480, 50.000], ["M7", 197.480, 90.000], ["M7", 197.480, 130.000], ["M7", 197.480, 170.000], ["M7", 197.480, 210.000], ["M7", 197.480, 250.000], ["M7", 186.680, 10.000], ["M7", 186.680, 50.000], ["M7", 186.680, 90.000], ["M7", 186.680, 130.000], ["M7", 186.680, 170.000], ["M7", 186.680, 210.000], ["M7", 186.680, 250.000], ["M7", 175.880, 10.000], ["M7", 175.880, 50.000], ["M7", 175.880, 90.000], ["M7", 175.880, 130.000], ["M7", 175.880, 170.000], ["M7", 175.880, 210.000], ["M7", 175.880, 250.000], ["M7", 165.080, 10.000], ["M7", 165.080, 50.000], ["M7", 165.080, 90.000], ["M7", 165.080, 130.000], ["M7", 165.080, 170.000], ["M7", 165.080, 210.000], ["M7", 165.080, 250.000], ["M7", 154.280, 10.000], ["M7", 154.280, 50.000], ["M7", 154.280, 90.000], ["M7", 154.280, 130.000], ["M7", 154.280, 170.000], ["M7", 154.280, 210.000], ["M7", 154.280, 250.000], ["M7", 143.480, 10.000], ["M7", 143.480, 50.000], ["M7", 143.480, 90.000], ["M7", 143.480, 130.000], ["M7", 143.480, 170.000], ["M7", 143.480, 210.000], ["M7", 143.480, 250.000], ["M7", 132.680, 10.000], ["M7", 132.680, 50.000], ["M7", 132.680, 90.000], ["M7", 132.680, 130.000], ["M7", 132.680, 170.000], ["M7", 132.680, 210.000], ["M7", 132.680, 250.000], ["M7", 121.880, 10.000], ["M7", 121.880, 50.000], ["M7", 121.880, 90.000], ["M7", 121.880, 130.000], ["M7", 121.880, 170.000], ["M7", 121.880, 210.000], ["M7", 121.880, 250.000], ["M7", 111.080, 10.000], ["M7", 111.080, 50.000], ["M7", 111.080, 90.000], ["M7", 111.080, 130.000], ["M7", 111.080, 170.000], ["M7", 111.080, 210.000], ["M7", 111.080, 250.000], ["M7", 100.280, 10.000], ["M7", 100.280, 50.000], ["M7", 100.280, 90.000], ["M7", 100.280, 130.000], ["M7", 100.280, 170.000], ["M7", 100.280, 210.000], ["M7", 100.280, 250.000], ["M7", 89.480, 10.000], ["M7", 89.480, 50.000], ["M7", 89.480, 90.000], ["M7", 89.480, 130.000], ["M7", 89.480, 170.000], ["M7", 89.480, 210.000], ["M7", 89.480, 250.000], ["M7", 78.680, 10.000], ["M7", 78.680, 50.000], ["M7", 78.680, 90.000], ["M7", 78.680, 130.000], ["M7", 78.680, 170.000], ["M7", 78.680, 210.000], ["M7", 78.680, 250.000], ["M7", 67.880, 10.000], ["M7", 67.880, 50.000], ["M7", 67.880, 90.000], ["M7", 67.880, 130.000], ["M7", 67.880, 170.000], ["M7", 67.880, 210.000], ["M7", 67.880, 250.000], ["M7", 57.080, 10.000], ["M7", 57.080, 50.000], ["M7", 57.080, 90.000], ["M7", 57.080, 130.000], ["M7", 57.080, 170.000], ["M7", 57.080, 210.000], ["M7", 57.080, 250.000], ["M7", 46.280, 10.000], ["M7", 46.280, 50.000], ["M7", 46.280, 90.000], ["M7", 46.280, 130.000], ["M7", 46.280, 170.000], ["M7", 46.280, 210.000], ["M7", 46.280, 250.000], ["M7", 35.480, 10.000], ["M7", 35.480, 50.000], ["M7", 35.480, 90.000], ["M7", 35.480, 130.000], ["M7", 35.480, 170.000], ["M7", 35.480, 210.000], ["M7", 35.480, 250.000], ["M7", 24.680, 10.000], ["M7", 24.680, 50.000], ["M7", 24.680, 90.000], ["M7", 24.680, 130.000], ["M7", 24.680, 170.000], ["M7", 24.680, 210.000], ["M7", 24.680, 250.000], ["M7", 13.880, 10.000], ["M7", 13.880, 50.000], ["M7", 13.880, 90.000], ["M7", 13.880, 130.000], ["M7", 13.880, 170.000], ["M7", 13.880, 210.000], ["M7", 13.880, 250.000], ["M7", 3.080, 10.000], ["M7", 3.080, 50.000], ["M7", 3.080, 90.000], ["M7", 3.080, 130.000], ["M7", 3.080, 170.000], ["M7", 3.080, 210.000], ["M7", 3.080, 250.000]]
VSS = [["M7", 716.904, 30.000], ["M7", 716.904, 70.000], ["M7", 716.904, 110.000], ["M7", 716.904, 150.000], ["M7", 716.904, 190.000], ["M7", 716.904, 230.000], ["M7", 716.904, 270.000], ["M7", 706.104, 30.000], ["M7", 706.104, 70.000], ["M7", 706.104, 110.000], ["M7", 706.104, 150.000], ["M7", 706.104, 190.000], ["M7", 706.104, 230.000], ["M7", 706.104, 270.000], ["M7", 695.304, 30.000], ["M7", 695.304, 70.000], ["M7", 695.304, 110.000], ["M7", 695.304, 150.000], ["M7", 695.304, 190.000], ["M7", 695.304, 230.000], ["M7", 695.304, 270.000], ["M7", 684.504, 30.000], ["M7", 684.504, 70.000], ["M7", 684.504, 110.000], ["M7", 684.504, 150.000], ["M7", 684.504, 190.000], ["M7", 684.504, 230.000], ["M7", 684.504, 270.000], ["M7", 673.704, 30.000], ["M7", 673.704, 70.000], ["M7", 673.704, 110.000], ["M7", 673.704, 150.000], ["M7", 673.704, 190.000], ["M7", 673.704, 230.000], ["M7", 673.704, 270.000], ["M7", 662.904, 30.000], ["M7", 662.904, 70.000], ["M7", 662.904, 110.000], ["M7", 662.904, 150.000], ["M7", 662.904, 190.000], ["M7", 662.904, 230.000], ["M7", 662.904, 270.000], ["M7", 652.104, 30.000], ["M7", 652.104, 70.000], ["M7", 652.104, 110.000], ["M7", 652.104, 150.000], ["M7", 652.104, 190.000], ["M7", 652.104, 230.000], ["M7", 652.104, 270.000], ["M7", 641.304, 30.000], ["M7", 641.304, 70.000], ["M7", 641.304, 110.000], ["M7", 641.304, 150.000], ["M7", 641.304, 190.000], ["M7", 641.304, 230.000], ["M7", 641.304, 270.000], ["M7", 630.504, 30.000], ["M7", 630.504, 70.000], ["M7", 630.504, 110.000], ["M7", 630.504, 150.000], ["M7", 630.504, 190.000], ["M7", 630.504, 230.000], ["M7", 630.504, 270.000], ["M7", 619.704, 30.000], ["M7", 619.704, 70.000], ["M7", 619.704, 110.000], ["M7", 619.704, 150.000], ["M7", 619.704, 190.000], ["M7", 619.704, 230.000], ["M7", 619.704, 270.000], ["M7", 608.904, 30.000], ["M7", 608.904, 70.000], ["M7", 608.904, 110.000], ["M7", 608.904, 150.000], ["M7", 608.904, 190.000], ["M7", 608.904, 230.000], ["M7", 608.904, 270.000], ["M7", 598.104, 30.000], ["M7", 598.104, 70.000], ["M7", 598.104, 110.000], ["M7", 598.104, 150.000], ["M7", 598.104, 190.000], ["M7", 598.104, 230.000], ["M7", 598.104, 270.000], ["M7", 587.304, 30.000], ["M7", 587.304, 70.000], ["M7", 587.304, 110.000], ["M7", 587.304, 150.000], ["M7", 587.304, 190.000], ["M7", 587.304, 230.000], ["M7", 587.304, 270.000], ["M7", 576.504, 30.000], ["M7", 576.504, 70.000], ["M7", 576.504, 110.000], ["M7", 576.504, 150.000], ["M7", 576.504, 190.000], ["M7", 576.504, 230.000], ["M7", 576.504, 270.000], ["M7", 565.704, 30.000], ["M7", 565.704, 70.000], ["M7", 565.704, 110.000], ["M7", 565.704, 150.000], ["M7", 565.704, 190.000], ["M7", 565.704, 230.000], ["M7", 565.704, 270.000], ["M7", 554.904, 30.000], ["M7", 554.904, 70.000], ["M7", 554.904, 110.000], ["M7", 554.904, 150.000], ["M7", 554.904, 190.000], ["M7", 554.904, 230.000], ["M7", 554.904, 270.000], ["M7", 544.104, 30.000], ["M7", 544.104, 70.000], ["M7", 544.104, 110.000], ["M7", 544.104, 150.000], ["M7", 544.104, 190.000], ["M7", 544.104, 230.000], ["M7", 544.104, 270.000], ["M7", 533.304, 30.000], ["M7", 533.304, 70.000], ["M7", 533.304, 110.000], ["M7", 533.304, 150.000], ["M7", 533.304, 190.000], ["M7", 533.304, 230.000], ["M7", 533.304, 270.000], ["M7", 522.504, 30.000], ["M7", 522.504, 70.000], ["M7", 522.504, 110.000], ["M7", 522.504, 150.000], ["M7", 522.504, 190.000], ["M7", 522.504, 230.000], ["M7", 522.504, 270.000], ["M7", 511.704, 30.000], ["M7", 511.704, 70.000], ["M7", 511.704, 110.000], ["M7", 511.704, 150.000], ["M7", 511.704, 190.000], ["M7", 511.704, 230.000], ["M7", 511.704, 270.000], ["M7", 500.904, 30.000], ["M7", 500.904, 70.000], ["M7", 500.904, 110.000], ["M7", 500.904, 150.000], ["M7", 500.904, 190.000], ["M7", 500.904, 230.000], ["M7", 500.904, 270.000], ["M7", 490.104, 30.000], ["M7", 490.104, 70.000], ["M7", 490.104, 110.000], ["M7", 490.104, 150.000], ["M7", 490.104, 190.000], ["M7", 490.104, 230.000], ["M7", 490.104, 270.000], ["M7", 479.304, 30.000], ["M7", 479.304, 70.000], ["M7", 479.304, 110.000], ["M7", 479.304, 150.000], ["M7", 479.304, 190.000], ["M7", 479.304, 230.000], ["M7", 479.304, 270.000], ["M7", 468.504, 30.000], ["M7", 468.504, 70.000], ["M7", 468.504, 110.000], ["M7", 468.504, 150.000], ["M7", 468.504, 190.000], ["M7", 468.504, 230.000], ["M7", 468.504, 270.000], ["M7", 457.704, 30.000], ["M7", 457.704, 70.000], ["M7", 457.704, 110.000], ["M7", 457.704, 150.000], ["M7", 457.704, 190.000], ["M7", 457.704, 230.000], ["M7", 457.704, 270.000], ["M7", 446.904, 30.000], ["M7", 446.904, 70.000], ["M7", 446.904, 110.000], ["M7", 446.904, 150.000], ["M7", 446.904, 190.000], ["M7", 446.904, 230.000], ["M7", 446.904, 270.000], ["M7", 436.104, 30.000], ["M7", 436.104, 70.000], ["M7", 436.104, 110.000], ["M7", 436.104, 150.000], ["M7", 436.104, 190.000], ["M7", 436.104, 230.000], ["M7", 436.104, 270.000], ["M7", 425.304, 30.000], ["M7", 425.304, 70.000], ["M7", 425.304, 110.000], ["M7", 425.304, 150.000], ["M7", 425.304, 190.000], ["M7", 425.304, 230.000], ["M7", 425.304, 270.000], ["M7", 414.504, 30.000], ["M7", 414.504, 70.000], ["M7", 414.504, 110.000], ["M7", 414.504, 150.000], ["M7", 414.504, 190.000], ["M7", 414.504, 230.000], ["M7", 414.504, 270.000], ["M7", 403.704, 30.000], ["M7", 403.704, 70.000], ["M7", 403.704, 110.000], ["M7", 403.704, 150.000], ["M7", 403.704, 190.000], ["M7", 403.704, 230.000], ["M7", 403.704, 270.000], ["M7", 392.904, 30.000], ["M7", 392.904, 70.000], ["M7", 392.904, 110.000], ["M7", 392.904, 150.000], ["M7", 392.904, 190.000], ["M7", 392.904, 230.000], ["M7", 392.904, 270.000], ["M7", 382.104, 30.000], ["M7", 382.104, 70.000], ["M7", 382.104, 110.000], ["M7", 382.104, 150.000], ["M7", 382.104, 190.000], ["M7", 382.104, 230.000], ["M7", 382.104, 270.000], ["M7", 371.304, 30.000], ["M7", 371.304, 70.000], ["M7", 371.304, 110.000], ["M7", 371.304, 150.000], ["M7", 371.304, 190.000], ["M7", 371.304, 230.000], ["M7", 371.304, 270.000], ["M7", 360.504, 30.000], ["M7", 360.504, 70.000], ["M7", 360.504, 110.000], ["M7", 360.504, 150.000], ["M7", 360.504, 190.000], ["M7", 360.504, 230.000], ["M7", 360.504, 270.000], ["M7", 349.704, 30.000], ["M7", 349.704, 70.000], ["M7", 349.704, 110.000], ["M7", 349.704, 150.000], ["M7", 349.704, 190.000], ["M7", 349.704, 230.000], ["M7", 349.704, 270.000], ["M7", 338.904, 30.000], ["M7", 338.904, 70.000], ["M7", 338.904, 110.000], ["M7", 338.904, 150.000], ["M7", 338.904, 190.000], ["M7", 338.904, 230.000], ["M7", 338.904, 270.000], ["M7", 328.104, 30.000], ["M7", 328.104, 70.000], ["M7", 328.104, 110.000], ["M7", 328.104, 150.000], ["M7", 328.104, 190.000], ["M7", 328.104, 230.000], ["M7", 328.104, 270.000], ["M7", 317.304, 30.000], ["M7", 317.304, 70.000], ["M7", 317.304, 110.000], ["M7", 317.304, 150.000], ["M7", 317.304, 190.000], ["M7", 317.304, 230.000], ["M7", 317.304, 270.000], ["M7", 306.504, 30.000], ["M7", 306.504, 70.000], ["M7", 306.504, 110.000], ["M7", 306.504, 150.000], ["M7", 306.504, 190.000], ["M7", 306.504, 230.000], ["M7", 306.504, 270.000], ["M7", 295.704, 30.000], ["M7", 295.704, 70.000], ["M7", 295.704, 110.000], ["M7", 295.704, 150.000], ["M7", 295.704, 190.000], ["M7", 295.704, 230.000], ["M7", 295.704, 270.000], ["M7", 284.904, 30.000], ["M7", 284.904, 70.000], ["M7", 284.904, 110.000], ["M7", 284.904, 150.000], ["M7", 284.904, 190.000], ["M7", 284.904, 230.000], ["M7", 284.904, 270.000], ["M7", 274.104, 30.000], ["M7", 274.104, 70.000], ["M7", 274.104, 110.000], ["M7", 274.104, 150.000], ["M7", 274.104, 190.000], ["M7", 274.104, 230.000], ["M7", 274.104, 270.000], ["M7", 263.304, 30.000], ["M7", 263.304, 70.000], ["M7", 263.304, 110.000], ["M7", 263.304, 150.000], ["M7", 263.304, 190.000], ["M7", 263.304, 230.000], ["M7", 263.304, 270.000], ["M7", 252.504, 30.000], ["M7", 252.504, 70.000], ["M7", 252.504, 110.000], ["M7", 252.504, 150.000], ["M7", 252.504, 190.000], ["M7", 252.504, 230.000], ["M7", 252.504, 270.000], ["M7", 241.704, 30.000], ["M7", 241.704, 70.000], ["M7", 241.704, 110.000], ["M7", 241.704, 150.000], ["M7", 241.704, 190.000], ["M7", 241.704, 230.000], ["M7", 241.704, 270.000], ["M7", 230.904, 30.000], ["M7", 230.904, 70.000], ["M7", 230.904, 110.000], ["M7", 230.904, 150.000], ["M7", 230.904, 190.000], ["M7", 230.904, 230.000], ["M7", 230.904, 270.000], ["M7", 220.104, 30.000], ["M7", 220.104, 70.000], ["M7", 220.104, 110.000], ["M7", 220.104, 150.000], ["M7", 220.104, 190.000], ["M7", 220.104, 230.000], ["M7", 220.104, 270.000], ["M7", 209.304, 30.000], ["M7", 209.304, 70.000], ["M7", 209.304, 110.000], ["M7", 209.304, 150.000], ["M7", 209.304, 190.000], ["M7", 209.304, 230.000], ["M7", 209.304, 270.000], ["M7", 198.504, 30.000], ["M7", 198.504, 70.000], ["M7", 198.504, 110.000], ["M7", 198.504, 150.000], ["M7", 198.504, 190.000], ["M7", 198.504, 230.000], ["M7", 198.504, 270.000], ["M7", 187.704, 30.000], ["M7", 187.704, 70.000], ["M7", 187.704, 110.000], ["M7", 187.704, 150.000], ["M7", 187.704, 190.000], ["M7", 187.704, 230.000], ["M7", 187.704, 270.000], ["M7", 176.904, 30.000], ["M7", 176.904, 70.000], ["M7", 176.904, 110.000], ["M7", 176.904, 150.000], ["M7", 176.904, 190.000], ["M7", 176.904, 230.000], ["M7", 176.904, 270.000], ["M7", 166.104, 30.000], ["M7", 166.104, 70.000], ["M7", 166.104, 110.000], ["M7", 166.104, 150.000], ["M7", 166.104, 190.000], ["M7", 166.104, 230.000], ["M7", 166.104, 270.000], ["M7", 155.304, 30.000], ["M7", 155.304, 70.000], ["M7", 155.304, 110.000], ["M7", 155.304, 150.000], ["M7", 155.304, 190.000], ["M7", 155.304, 230.000], ["M7", 155.304, 270.000], ["M7", 144.504, 30.000], ["M7", 144.504, 70.000], ["M7", 144.504, 110.000], ["M7", 144.504, 150.000], ["M7", 144.504, 190.000], ["M7", 144.504, 230.000], ["M7", 144.504, 270.000], ["M7", 133.704, 30.000], ["M7", 133.704, 70.000], ["M7", 133.704, 110.000], ["M7", 133.704, 150.000], ["M7", 133.704, 190.000], ["M7", 133.704, 230.000], ["M7", 133.704, 270.000], ["M7", 122.904, 30.000], ["M7", 122.904, 70.000], ["M7", 122.904, 110.000], ["M7", 122.904, 150.000], ["M7", 122.904, 190.000], ["M7", 122.904, 230.000], ["M7", 122.904, 270.000], ["M7", 112.104, 30.000], ["M7", 112.104, 70.000], ["M7", 112.104, 110.000], ["M7", 112.104, 150.000], ["M7", 112.104, 190.000], ["M7", 112.104, 230.000], ["M7", 112.104, 270.000], ["M7", 101.304, 30.000], ["M7", 101.304, 70.000], ["M7", 101.304, 110.000], ["M7", 101.304, 150.000], ["M7", 101.304, 190.000], ["M7", 101.304, 230.000], ["M7", 101.304, 270.000], ["M7", 90.504, 30.000], ["M7", 90.504, 70.000], ["M7", 90.504, 110.000], ["M7", 90.504, 150.000], ["M7", 90.504, 190.000], ["M7", 90.504, 230.000], ["M7", 90.504, 270.000], ["M7", 79.704, 30.000], ["M7", 79.704, 70.000], ["M7", 79.704, 110.000], ["M7", 79.704, 150.000], ["M7", 79.704, 190.000], ["M7", 79.704, 230.000], ["M7", 79.704, 270.000], ["M7", 68.904, 30.000], ["M7", 68.904, 70.000], ["M7", 68.904, 110.000], ["M7", 68.904, 150.000], ["M7", 68.904, 190.000], ["M7", 68.904, 230.000], ["M7", 68.904, 270.000], ["M7", 58.104, 30.000], ["M7", 58.104, 70.000], ["M7", 58.104, 110.000], ["M7", 58.104, 150.000], ["M7", 58.104, 190.000], ["M7", 58.104, 230.000], ["M7", 58.104, 270.000], ["M7", 47.304, 30.000], ["M7", 47.304, 70.000], ["M7", 47.304, 110.000], ["M7", 47.304, 150.000], ["M7", 47.304, 190.000], ["M7", 47.304, 230.000], ["M7", 47.304, 270.000], ["M7", 36.504, 30.000], ["M7", 36.504, 70.000], ["M7", 36.504, 110.000], ["M7", 36.504, 150.000], ["M7", 36.504, 190.000], ["M7", 36.504, 230.000], ["M7", 36.504, 270.000], ["M7", 25.704, 30.000], ["M7", 25.704, 70.000], ["M7", 25.704, 110.000], ["M7", 25.704, 150.000], ["M7", 25.704, 190.000], ["M7", 25.704, 230.000], ["M7", 25.704, 270.000], ["M7", 14.904, 30.000], ["M7", 14.904, 70.000], ["M7", 14.904, 110.000], ["M7", 14.904, 150.000], ["M7", 14.904, 190.000], ["M7", 14.904, 230.000], ["M7", 14.904, 270.000], ["M7", 4.104, 30.000], ["M7", 4.104, 70.000], ["M7", 4.104, 110.000], ["M7", 4.104, 150.000], ["M7", 4.104, 190.000], ["M7", 4.104, 230.000], ["M7", 4.104, 270.000]]
