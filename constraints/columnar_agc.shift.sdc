# Columnar-AGC scan shift mode
#
# Times in ps, loads in fF.

# scan_clk
# The root muxes put scan_clk on core_clk, axi_clk and every smp_clk root,
# and from there on every lane clock pin and SRAM clock pin.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode
# scan_mode selects scan_clk at every root mux.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is held high at the flops and the lanes only. OpenSTA passes no
# clock edge through an ICG whose SE pin is constant, so holding the port
# would leave every flop behind a regional gate untimed in shift.
set scan_enables [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
set_case_analysis 1 [concat $scan_enables [get_pins u_lane*/scan_en]]
# The functional clocks are held low during test, so the muxes pass scan_clk alone.
set_case_analysis 0 [get_ports {core_clk smp_clk*}]
# Both resets are held inactive during shift, so the synchronizers stay still.
set_case_analysis 1 [get_ports {core_rst_n axi_rst_n}]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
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
set scan_reference [at_mean_arrival scan_clk]

# Scan chains and enable, south-west corner
# The tester and the block each take half of the scan period.
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_reference -max 5000 $scan_inputs
set_input_delay {*}$scan_reference -min 0 $scan_inputs
set_output_delay {*}$scan_reference -max 5000 [get_ports scan_out*]
set_output_delay {*}$scan_reference -min 0 [get_ports scan_out*]

# Functional ports
# Every register shifts on scan_clk, so the functional ports still start
# and end paths, with the same half period on each side.
set data_inputs [get_ports {re_valid* re_sos* re_data* smp_data* coef_ready s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set_input_delay {*}$scan_reference -max 5000 $data_inputs
set_input_delay {*}$scan_reference -min 0 $data_inputs
set data_outputs [get_ports {re_ready* dfe_* coef_valid coef_data* coef_carrier* coef_set axi_phase s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_output_delay {*}$scan_reference -max 5000 $data_outputs
set_output_delay {*}$scan_reference -min 0 $data_outputs
