# Stage session setup

set flow_common [file dirname [file normalize [info script]]]
foreach name {FLOW_SETTINGS FLOW_SDC INPUT_DB OUTPUT_DB DESIGN_NAME REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "open.tcl: $name is not set"
    }
}
source $flow_common/asap7.tcl
foreach file $::env(FLOW_SETTINGS) {
    source $file
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Read the libraries of both corners
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach file [concat [kit_liberty_files $corner $vts] [dict get $extra_liberty $corner]] {
        read_liberty -corner $corner $file
    }
}

# Read the previous stage
puts "open: reading $::env(INPUT_DB)"
read_db $::env(INPUT_DB)

# Read the constraints
# The SDC refers its port budgets to the built tree once clock_tree_built
# is set.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(FLOW_SDC)

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Write the stage's database
proc write_stage {} {
    puts "open: writing $::env(OUTPUT_DB)"
    write_db $::env(OUTPUT_DB)
}

# Report slack at the slow corner
proc report_stage_timing {stage} {
    global report_dir
    set path $report_dir/$stage.timing.rpt
    set worst [sta::worst_slack -max -scene slow]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
    puts [format "timing: %s slow setup WNS %.1f ps, TNS %.1f ps" $stage $worst $total]
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $path
    report_tns -digits 1 >> $path
    report_worst_slack -max -digits 1 >> $path
}

# Report the share of each threshold flavor
proc report_vt_share {stage} {
    set counts [dict create]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} continue
        dict incr counts $flavor
        incr total
    }
    set shares {}
    foreach flavor [lsort [dict keys $counts]] {
        lappend shares [format "%s %d (%.1f%%)" $flavor [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $total}]]
    }
    puts "cells: $stage $total kit cells, [join $shares {, }]"
}
