# Top electrical and timing repair after placement

source [file join [file dirname [info script]] .. common open.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
report_stage_timing before_repair

# Buffer every port that switches
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Buffer the test ports too
# buffer_ports passes over inputs under case analysis, and scan_mode,
# scan_en and scan_clk switch in test.
foreach name {scan_mode scan_en scan_clk} {
    set net [[$block findBTerm $name] getNet]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${name}_port_buffer
    puts "repair: buffered port $name"
}

# Repair slew, capacitance and fanout
repair_design

# Repair setup at ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
report_stage_timing repair
puts "repair: [llength [$block getInsts]] instances"

write_stage
