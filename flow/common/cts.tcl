# Clock tree

source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Estimate clock wires on the tree's layer
# The platform's clock wire estimate is 51 ohm/um, while M5 has 19 ohm/um,
# so the stock estimate would overstate the insertion.
set_wire_rc -clock -layer $clock_wire_layer

# Build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]

# Legalize the clock buffers
detailed_placement
check_placement
estimate_parasitics -placement

# Refer the port budgets to the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_stage_timing cts_before_repair
puts [format "timing: cts_before_repair fast hold WNS %.1f ps" [sta::worst_slack -min -scene fast]]

# Repair setup and hold with the built tree at both corners
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Legalize the repairs
detailed_placement
check_placement
estimate_parasitics -placement

# Measure insertion at every register of each clock
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr buffers
    }
}
puts "cts: $buffers clock buffers"
set report [open $report_dir/cts.latency.rpt w]
dict for {clock pins} [::clock_arrival::latencies] {
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} {
                lappend times [expr {[dict get $corners $corner] * 1e12}]
            }
        }
        if {![llength $times]} continue
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "clock: %s %s %d registers, insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
            $clock $corner [llength $times] [lindex $times 0] $mean [lindex $times end] \
            [expr {[lindex $times end] - [lindex $times 0]}]]
        puts $line
        puts $report $line
    }
}
puts [format "clock: core_clk slow mean arrival %.1f ps against a budget of %s ps" \
    [mean_clock_arrival core_clk slow] $clock_budget]
close $report
report_clock_latency -include_internal_latency -digits 1 > $report_dir/cts.clock_latency.rpt
report_clock_skew -digits 1 >> $report_dir/cts.clock_latency.rpt

# Report slack with the built tree
report_stage_timing cts
set hold [sta::worst_slack -min -scene fast]
puts [format "timing: cts fast hold WNS %.1f ps" $hold]
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $report_dir/cts.hold.rpt

report_vt_share cts

write_stage
