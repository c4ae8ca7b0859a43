# Lane functional mode
#
# Times in ps, loads in fF.

# Clocks
create_clock -name core_clk -period 813.8 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name smp_clk -period 8138 [get_ports smp_clk]
set_clock_uncertainty -setup 244.2 [get_clocks smp_clk]
set_clock_uncertainty -hold 8 [get_clocks smp_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Port electrical environment
# Inputs are driven by the top's port buffers. The timing views are written
# with a plain input slew instead, because write_timing_model would add the
# driving cell's delay to every arc of the view.
if {[info exists ::timing_model_view] && $::timing_model_view} {
    set_input_transition 30 [all_inputs]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Budgets count from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set sample_reference [at_mean_arrival smp_clk]

# RE stream in, north edge
# 366 ps at the top's pin plus about 40 ps for the top's port buffer and
# the 12 um north strip down to the lane's north edge.
set re_inputs [get_ports {re_valid re_sos re_data[*]}]
set_input_delay {*}$core_reference -max 406 $re_inputs
set_input_delay {*}$core_reference -min 0 $re_inputs

# Top registers to lane, core_clk
# Each level takes about half the period on a path between registers of
# the two levels. st_rdata (SRAM clock-to-output 240 ps with the typical
# view's 10% derate, 45 ps early clock, about 50 ps of wire and buffer,
# so about 245 ps) fits within that half.
set core_inputs [get_ports {core_rst_n smp_power_held[*] st_rdata[*] mt_req_ready mt_rsp_* cfg_* scan_in[0]}]
set_input_delay {*}$core_reference -max 407 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs

# Shift enable
# scan_en changes only between modes, with the clocks stopped, and is held
# low in func mode. Its paths stay timed with a nominal delay of 20 ps, so
# the flow leaves the enable free and repairs hold on the shift paths,
# without a same-cycle budget for its fanout to every flop.
set_input_delay {*}$core_reference -max 20 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]

# Lane to top registers, core_clk
# The store takes about 230 ps of the top's half (setup 55 ps, clock
# 45 ps early, hold buffers 75 ps, wire 30 ps).
set core_outputs [get_ports {dfe_* st_ce st_we st_addr[*] st_wdata[*] mt_req_valid mt_req_tag[*] mt_req_re[*] mt_req_im[*] sts_* scan_out[0]}]
set_output_delay {*}$core_reference -max 407 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Lane to regional gate enable
# lane_active reaches the ICG enable in the north strip, whose clock is
# about 150 ps ahead of the lane's registers. With ICG setup 70 ps,
# AND-OR and wire 50 ps, the top needs about 270 ps.
set_output_delay {*}$core_reference -max 450 [get_ports lane_active]
set_output_delay {*}$core_reference -min 0 [get_ports lane_active]

# Samples, smp_clk
# The top registers the samples on smp_clk at the end of its delay line,
# and each level takes half of the period.
set sample_inputs [get_ports {smp_data[*] scan_in[1]}]
set_input_delay {*}$sample_reference -max 4069 $sample_inputs
set_input_delay {*}$sample_reference -min 0 $sample_inputs

set_output_delay {*}$sample_reference -max 4069 [get_ports scan_out[1]]
set_output_delay {*}$sample_reference -min 0 [get_ports scan_out[1]]

# Power word to the top's synchronizer
# The top captures smp_power on core_clk once the synchronized toggle
# changes, at least two core_clk cycles later, so the word and the toggle
# need only a bounded delay. The lane takes half of one core_clk period.
# The output delay of 0 only names the capturing clock; the bound is the
# max delay.
set power_outputs [get_ports {smp_power[*] smp_toggle}]
set_output_delay {*}$core_reference -max 0 $power_outputs
set_output_delay {*}$core_reference -min 0 $power_outputs
# smp_clk and core_clk are asynchronous, so only the delay is bounded.
set_max_delay -ignore_clock_latency 407 -from [get_clocks smp_clk] -to $power_outputs
# The capturing clock is asynchronous to smp_clk, so no hold relation exists.
set_false_path -hold -from [get_clocks smp_clk] -to $power_outputs

# Reset into the smp_clk synchronizer
# core_rst_n clears the synchronizer's first stage asynchronously, and the
# release is resampled by two smp_clk flops, so only a bounded delay of one
# core_clk period is needed.
set_max_delay -ignore_clock_latency 813.8 -from [get_ports core_rst_n] -to [get_clocks smp_clk]
# The clear is asynchronous to smp_clk, so no removal or hold relation exists.
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks smp_clk]
