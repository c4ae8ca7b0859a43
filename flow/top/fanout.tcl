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

# Keep the wide rule on the listed clock nets only
# With wide clock nets in the channel under the lanes, global routing gave
# the rule up net by net while it cleared its overflow.
set narrowed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set wide 0
    foreach pattern $wide_clock_nets {
        if {[string match $pattern [$net getName]]} {
            set wide 1
        }
    }
    if {!$wide} {
        $net setNonDefaultRule NULL
        incr narrowed
    }
}
puts "fanout: $narrowed clock nets back on the default rule"

set net [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "fanout: scan_en drives [llength [$net getITerms]] pins after repair"
detailed_placement
check_placement

write_stage
