# Top placement report

source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] query.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
report_stage_timing report

# Report the worst path of each clock group at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 1 -format end > $report_dir/report.groups.rpt

# Report the strobe to gate path of each lane
file delete $report_dir/report.strobe.rpt $report_dir/report.strobe_planned.rpt
set worst ""
for {set k 0} {$k < 8} {incr k} {
    set enable "[[gate_of [instance u_lane$k] core_clk] getName]/ENA"
    set paths [find_timing_paths -from [get_ports re_sos$k] -to [get_pins $enable] -path_delay max -scenes slow]
    if {![llength $paths]} {
        error "report: no path from re_sos$k to $enable"
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    puts [format "strobe: re_sos%d to %s slack %.1f ps" $k $enable $slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    report_checks -from [get_ports re_sos$k] -to [get_pins $enable] -path_delay max -scenes slow \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_dir/report.strobe.rpt
}
puts [format "strobe: worst strobe to gate slack %.1f ps" $worst]

# Estimate the strobe paths at the planned clock arrivals
# Without a tree every clock is ideal, so the gate's early clock is missing
# from the slack above. The clock plan's arrivals stand in for the tree,
# with the 5% derate taken on them by hand: the launch reference at the
# 595 ps mean late, and each gate's clock at its planned 435 ps early.
if {!$::clock_tree_built} {
    set_clock_latency [expr {595 * 1.05}] [get_clocks core_clk]
    # Find each gate's clock pin by itself, because a list of escaped names
    # passed to get_pins at once matches nothing.
    set gate_clocks {}
    for {set k 0} {$k < 8} {incr k} {
        set pin [get_pins "[[gate_of [instance u_lane$k] core_clk] getName]/CLK"]
        if {![llength $pin]} {
            error "report: no clock pin on gate $k"
        }
        lappend gate_clocks $pin
    }
    set_clock_latency [expr {435 * 0.95}] $gate_clocks
    # The timer keeps its earlier arrivals after set_clock_latency, so they
    # are dropped by hand.
    sta::arrivals_invalid
    set worst ""
    for {set k 0} {$k < 8} {incr k} {
        set enable "[[gate_of [instance u_lane$k] core_clk] getName]/ENA"
        set path [lindex [find_timing_paths -from [get_ports re_sos$k] -to [get_pins $enable] -path_delay max -scenes slow] 0]
        set slack [sta::time_sta_ui [$path slack]]
        puts [format "strobe: re_sos%d at planned arrivals, slack %.1f ps" $k $slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        report_checks -from [get_ports re_sos$k] -to [get_pins $enable] -path_delay max -scenes slow \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_dir/report.strobe_planned.rpt
    }
    puts [format "strobe: worst strobe to gate slack at planned arrivals %.1f ps" $worst]
    unset_clock_latency $gate_clocks
    unset_clock_latency [get_clocks core_clk]
    sta::arrivals_invalid
}

# Count cells by threshold flavor
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
        dict incr counts $flavor
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavor count} $counts {
    puts [format "cells: %s %d of %d, %.1f%%" [dict get {SL SLVT L LVT R RVT} $flavor] $count $total [expr {100.0 * $count / $total}]]
}
report_design_area
