# Clock plan against the database

source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] clock_plan.tcl]

# Wire delays: extracted where the database is routed, else estimated
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF_FILE)
    }
    puts "clock plan: parasitics from $::env(SPEF_FILE)"
} elseif {$::clock_tree_built} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    estimate_parasitics -placement
    puts "clock plan: parasitics estimated from placement"
}

# Time the design before the arrivals are read
# Reading the parasitics leaves the arrivals to be found, and the pins'
# path queries below do not search for them.
if {$::clock_tree_built} {
    sta::worst_slack_cmd max
}

set plan $::env(CLOCK_PLAN)
set rows [clock_plan_read $plan]
puts "clock plan: [llength $rows] rows in $plan"

# Resolve every row, and judge arrivals once the tree is built
set failures 0
set judged 0
foreach row $rows {
    dict with row {
        if {[catch {clock_plan_pins $row} pins]} {
            puts "clock plan: FAIL $kind $name: $pins"
            incr failures
            continue
        }
        if {![llength $pins]} {
            puts "clock plan: FAIL $kind $name: no pin"
            incr failures
            continue
        }
        if {!$::clock_tree_built} {
            puts [format "clock plan: %-15s %-11s %3d pins, planned %s ps in %s to %s" $kind $name [llength $pins] $planned_ps $early_ps $late_ps]
            continue
        }
        foreach pin_name $pins {
            set pin [sta::find_pin $pin_name]
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $arrivals $clock slow]} {
                puts "clock plan: FAIL $kind $name: $pin_name has no $clock arrival at the slow corner"
                incr failures
                continue
            }
            set arrival [expr {[dict get $arrivals $clock slow] * 1e12}]
            incr judged
            if {$arrival < $early_ps || $arrival > $late_ps} {
                puts [format "clock plan: FAIL %s %s: %s at %.1f ps, outside %s to %s" $kind $name $pin_name $arrival $early_ps $late_ps]
                incr failures
            } elseif {$kind ne "port_registers"} {
                puts [format "clock plan: %-15s %-11s %s at %.1f ps, planned %s" $kind $name $pin_name $arrival $planned_ps]
            }
        }
    }
}

if {!$::clock_tree_built} {
    puts "clock plan: arrivals not judged, the database has no clock tree"
}
if {$failures} {
    puts "clock plan: $failures failures"
    exit 1
}
puts "clock plan: every row resolved, $judged arrivals judged"
