# Electrical and timing repair after placement

source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
report_stage_timing before_repair

# Buffer every port that switches
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repair slew, capacitance and fanout
# The fanout limit is the flow's own. It makes repair build a tree for the
# scan enable, which otherwise gets a string of buffers that fails once
# routed.
set_max_fanout $max_fanout [current_design]
repair_design

# Repair setup at ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
report_stage_timing repair

set block [ord::get_db_block]
puts "repair: [llength [$block getInsts]] instances"

write_stage
