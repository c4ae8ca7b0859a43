# Columnar-AGC functional mode
#
# Times in ps, loads in fF.

# core_clk
create_clock -name core_clk -period 813.8 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axi_clk
# The generated clock stands on the driver of the axi_clk net (the scan mux
# behind the divider flop), because a generated clock on the divider flop's
# own output stops the tree builder.
set axi_root [get_pins -of_objects [get_nets axi_clk] -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 $axi_root
set_clock_uncertainty -setup 48.9 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# smp_clk0 to smp_clk7
for {set k 0} {$k < 8} {incr k} {
    create_clock -name smp_clk$k -period 8138 [get_ports smp_clk$k]
    set_clock_uncertainty -setup 244.2 [get_clocks smp_clk$k]
    set_clock_uncertainty -hold 8 [get_clocks smp_clk$k]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # Planned arrivals before the tree
    # Ideal clocks would hide the regional gates' early clock from placement
    # and repair, and with it the strobe budget, so the gates, lane clock
    # pins and SRAM clock pins take their arrivals from the clock plan. A
    # latency on a gate's clock pin would also reach the registers behind
    # it, so every register pin gets its own first, and the gates, lanes
    # and SRAMs then override it.
    set_clock_latency 595 [get_clocks {core_clk smp_clk*}]
    set_clock_latency 714 [get_clocks axi_clk]
    set_clock_latency 595 [all_registers -clock core_clk -clock_pins]
    set_clock_latency 435 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"]
    set_clock_latency 355 [get_pins u_gate_ctrl/u_engine_gate/u_icg/CLK]
    set_clock_latency 475 [get_pins u_lane*/core_clk]
    set_clock_latency 550 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
}

# Functional mode
# scan_mode selects the functional clock at every root mux, and scan_en
# low gives the regional gates and the flops their functional inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low outside test, so it reaches nothing through the muxes.
set_case_analysis 0 [get_ports scan_clk]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# The DFE words go to a distant neighbour.
set_load 10 [get_ports dfe_*]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMs have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# Budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set axi_reference [at_mean_arrival axi_clk]

# RE streams, north edge in, east edge out
set re_inputs [get_ports {re_valid* re_sos* re_data*}]
set_input_delay {*}$core_reference -max 366 $re_inputs
set_input_delay {*}$core_reference -min 0 $re_inputs
set_output_delay {*}$core_reference -max 366 [get_ports re_ready*]
set_output_delay {*}$core_reference -min 0 [get_ports re_ready*]

# Strobe to regional gate
# re_sos reaches each lane's ICG enable through one AND-OR in the same
# cycle, so its paths are reported as a group of their own.
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == ENA"]
group_path -name strobe_to_gate -from [get_ports re_sos*] -to $gate_enables

# DFE words, east edge
set_output_delay {*}$core_reference -max 448 [get_ports dfe_*]
set_output_delay {*}$core_reference -min 0 [get_ports dfe_*]

# Coefficient stream, east edge out, coef_ready at the north-east corner
set_input_delay {*}$core_reference -max 407 [get_ports coef_ready]
set_input_delay {*}$core_reference -min 0 [get_ports coef_ready]
set coef_outputs [get_ports {coef_valid coef_data* coef_carrier* coef_set}]
set_output_delay {*}$core_reference -max 407 $coef_outputs
set_output_delay {*}$core_reference -min 0 $coef_outputs

# Divider phase, south-west corner
# The AXI master beside the corner reads axi_phase on core_clk. It gets the
# same time outside the block as the AXI outputs (650 ps), which leaves
# 813.8 - 650 - 25 = 138.8 ps for the phase register and its port buffer.
set_output_delay {*}$core_reference -max 650 [get_ports axi_phase]
set_output_delay {*}$core_reference -min 0 [get_ports axi_phase]

# AXI4-Lite, south-west corner
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set_input_delay {*}$axi_reference -max 650 $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_output_delay {*}$axi_reference -max 650 $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# Samples, north edge
for {set k 0} {$k < 8} {incr k} {
    set sample_reference [at_mean_arrival smp_clk$k]
    set_input_delay {*}$sample_reference -max 4070 [get_ports smp_data$k*]
    set_input_delay {*}$sample_reference -min 0 [get_ports smp_data$k*]
}

# Scan chain ports, north-west and south-east
# Chain 2k of lane k runs on core_clk and chain 2k + 1 on smp_clk k, so
# each port counts from its chain's clock, with half of that clock's period.
set core_chain_inputs {}
set core_chain_outputs {}
for {set k 0} {$k < 9} {incr k} {
    lappend core_chain_inputs "scan_in\[[expr {2 * $k}]\]"
    lappend core_chain_outputs "scan_out\[[expr {2 * $k}]\]"
}
set_input_delay {*}$core_reference -max 407 [get_ports $core_chain_inputs]
set_input_delay {*}$core_reference -min 0 [get_ports $core_chain_inputs]
set_output_delay {*}$core_reference -max 407 [get_ports $core_chain_outputs]
set_output_delay {*}$core_reference -min 0 [get_ports $core_chain_outputs]
for {set k 0} {$k < 8} {incr k} {
    set sample_reference [at_mean_arrival smp_clk$k]
    set bit [expr {2 * $k + 1}]
    set_input_delay {*}$sample_reference -max 4069 [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$sample_reference -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$sample_reference -max 4069 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$sample_reference -min 0 [get_ports "scan_out\[$bit\]"]
}
# The top's second chain starts on axi_clk and ends on the sample
# registers of smp_clk7.
set_input_delay {*}$axi_reference -max 650 [get_ports {scan_in[17]}]
set_input_delay {*}$axi_reference -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$sample_reference -max 4069 [get_ports {scan_out[17]}]
set_output_delay {*}$sample_reference -min 0 [get_ports {scan_out[17]}]
# The core_clk chains carry data only in shift mode, where scan_clk times
# them. Here scan_en is low, so no flop takes scan_in and nothing samples
# scan_out, and the paths across the die between a chain end and its port
# are false in this mode.
set_false_path -from [get_ports $core_chain_inputs]
set_false_path -to [get_ports $core_chain_outputs]
# Chain 17's lockup latches join axi_clk to each sample clock and the sample
# clocks to each other. They drive only the next segment's scan input,
# which no flop takes with scan_en low, so these crossings get only a bound
# of one core_clk period and no hold relation.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    set_max_delay -ignore_clock_latency 813.8 -from $lockup_latches
    set_false_path -hold -from $lockup_latches
}

# Resets, south-west corner
# The resets are asynchronous, so their input delays take no reference
# register. A reference pin's clock arrival would count into the bound
# below, which ignores clock latency only.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
# Each reset only clears its synchronizer's first stage, whose release two
# more flops resample, so it needs a bounded delay of one period of its clock.
set_max_delay -ignore_clock_latency 813.8 -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1627.6 -from [get_ports axi_rst_n]
# The resets are asynchronous inputs, so no removal or hold relation exists.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# Power words into the top's toggle synchronizers
# The held copy takes smp_power two core_clk cycles after the synchronized
# toggle changes, and the lane keeps the word for 2,048 samples, so the
# toggle and the word need only a bound of one core_clk period.
# The power word and its toggle are the only paths from each sample clock to
# core_clk, so the bound is stated between the two clocks.
for {set k 0} {$k < 8} {incr k} {
    set_max_delay -ignore_clock_latency 813.8 -from [get_clocks smp_clk$k] -to [get_clocks core_clk]
    # smp_clk is asynchronous to core_clk, so no hold relation exists.
    set_false_path -hold -from [get_clocks smp_clk$k] -to [get_clocks core_clk]
}
