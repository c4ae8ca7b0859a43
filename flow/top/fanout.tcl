# Top fanout repair of the test enable and the test select

source [file join [file dirname [info script]] .. common open.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Lift the case analysis on scan_en and scan_mode for repair
# Functional mode holds both low, and repair passes over a constant net, so
# without this the enable would reach all 7,800 scan flops as one net, and
# scan_mode's one port buffer would drive the twenty select pins of the
# root muxes across the die (top run 10: 3.9 ns of slew at sign-off).
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_fanout $max_fanout [current_design]
repair_design -max_wire_length $max_wire_length

set block [ord::get_db_block]
set net [[$block findBTerm scan_en] getNet]
puts "fanout: scan_en drives [llength [$net getITerms]] pins after repair"
foreach inst [$block getInsts] {
    if {[string match scan_mode_port_buffer* [$inst getName]]} {
        set select_net [[$inst findITerm Y] getNet]
        puts "fanout: scan_mode's port buffer drives [expr {[llength [$select_net getITerms]] - 1}] pins after repair"
    }
}
detailed_placement
check_placement

write_stage
