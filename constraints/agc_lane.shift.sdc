# Lane scan shift mode
#
# Times in ps, loads in fF.

# Scan clock
# The top's scan muxes put scan_clk on both clock roots of the lane.
create_clock -name scan_clk -period 10000 [get_ports {core_clk smp_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift enable
# The top holds scan_en high for the whole of shift mode.
set_case_analysis 1 [get_ports scan_en]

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
set scan_reference [at_mean_arrival scan_clk]

# Scan chains
# Each level takes half of the scan period on a chain hop between levels.
set_input_delay {*}$scan_reference -max 5000 [get_ports scan_in[*]]
set_input_delay {*}$scan_reference -min 0 [get_ports scan_in[*]]
set_output_delay {*}$scan_reference -max 5000 [get_ports scan_out[*]]
set_output_delay {*}$scan_reference -min 0 [get_ports scan_out[*]]

# Functional ports
# Every register of both levels shifts on scan_clk, so the functional
# ports carry paths between the levels' registers as well.
set data_inputs [get_ports {re_* smp_data[*] smp_power_held[*] st_rdata[*] mt_req_ready mt_rsp_* cfg_* core_rst_n}]
set_input_delay {*}$scan_reference -max 5000 $data_inputs
set_input_delay {*}$scan_reference -min 0 $data_inputs

set data_outputs [get_ports {smp_power[*] smp_toggle dfe_* st_ce st_we st_addr[*] st_wdata[*] mt_req_valid mt_req_tag[*] mt_req_re[*] mt_req_im[*] sts_* lane_active}]
set_output_delay {*}$scan_reference -max 5000 $data_outputs
set_output_delay {*}$scan_reference -min 0 $data_outputs
