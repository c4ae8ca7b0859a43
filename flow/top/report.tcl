# Top placement report

source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] query.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
report_stage_timing report

# Report the worst path of each clock group at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 1 -format end > $report_dir/report.groups.rpt

# Report the strobe to gate path of each lane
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
