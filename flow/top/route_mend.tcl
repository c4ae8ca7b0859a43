# Routing violations that the detailed router leaves
# The router's repair iterations stop at their bound with a violation they
# keep moving about: top runs 34 and 35 each ended their last ECO round
# with one M2 spacing violation at a pin of lane 2 (lane_cfg[545], then
# lane_cfg[536]) that sign-off's routing check also found. The nets that a
# violation names lose their wires and are routed again from their global
# routes, in a pass of the router of their own, as often as the passes
# allow. Power nets and nets with no global route are left to the report.
# The router keeps the other nets' wires: on lane run 18's routed database
# two nets named in a written report were routed again, with no violation
# left, and a report with a line of an unknown kind stopped the parser.

# Nets named by the violations of a router report, by name, with the
# number of violations that name each; a line that the parser does not
# know is an error
proc route_report_nets {file} {
    set nets [dict create]
    set count 0
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[string match "violation type:*" $line]} {
            incr count
            continue
        }
        if {[string match "srcs:*" $line]} {
            foreach token [lrange [split [regsub -all {\s+} $line " "] " "] 1 end] {
                if {$token eq ""} continue
                if {[string match net:* $token]} {
                    dict incr nets [string range $token 4 end]
                }
            }
            continue
        }
        if {[regexp {^(bbox|congestion information|comment)} $line]} continue
        close $channel
        error "route mend: unknown line in $file: $line"
    }
    close $channel
    return [list $count $nets]
}

# Violations in a router report
proc route_report_count {file} {
    if {![file exists $file]} {
        return 0
    }
    return [lindex [route_report_nets $file] 0]
}

# Route again the signal nets that the violations name, up to passes times;
# returns the violations left. The router takes the same bound on its
# iterations as the pass before.
proc mend_route_markers {file passes end_iteration label} {
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        if {![file exists $file]} {
            return 0
        }
        # A report that the parser cannot read leaves the violations to
        # sign-off, counted as the stage counts them
        if {[catch {route_report_nets $file} parsed]} {
            puts "$label: route mend pass $pass: $parsed; no net routed again"
            set channel [open $file]
            set count [regexp -all -line {^\s*violation type:} [read $channel]]
            close $channel
            return $count
        }
        lassign $parsed count nets
        if {$count == 0} {
            return 0
        }
        set unrouted {}
        set left {}
        dict for {name times} $nets {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                lappend left $name
                continue
            }
            if {![llength [$net getGuides]]} {
                lappend left $name
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend unrouted $name
        }
        puts "$label: route mend pass $pass: $count violations; routed again: [join $unrouted {, }]; left: [join $left {, }]"
        if {![llength $unrouted]} {
            return $count
        }
        file rename -force $file $file.pass$pass
        detailed_route -output_drc $file -droute_end_iter $end_iteration -verbose 1
    }
    return [route_report_count $file]
}
