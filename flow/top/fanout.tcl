# Top fanout repair of the test enable

source [file join [file dirname [info script]] .. common open.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Lift the case analysis on scan_en for repair
# Functional mode holds scan_en low, and repair passes over a constant net,
# so without this the enable would reach all 7,800 scan flops as one net.
unset_case_analysis [get_ports scan_en]
set_max_fanout $max_fanout [current_design]
repair_design

set net [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "fanout: scan_en drives [llength [$net getITerms]] pins after repair"
detailed_placement
check_placement

write_stage
