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
# A stage that sets stage_modes before this file, a list of mode names
# and SDC files, gets a scene for each mode and corner below, and reads
# each view only once here. It can also set stage_parasitics, a SPEF that
# each scene reads ahead of its SDC.
source $platform_dir/liberty_suppressions.tcl
set corner_liberty [dict create]
foreach corner {slow fast} {
    dict set corner_liberty $corner [concat [kit_liberty_files $corner $vts] [dict get $extra_liberty $corner]]
}
if {[info exists stage_modes]} {
    set read_files {}
    dict for {corner files} $corner_liberty {
        foreach file $files {
            if {$file ni $read_files} {
                read_liberty $file
                lappend read_files $file
            }
        }
    }
} else {
    define_corners slow fast
    dict for {corner files} $corner_liberty {
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
}

# Read the previous stage
puts "open: reading $::env(INPUT_DB)"
read_db $::env(INPUT_DB)

# Read the constraints
# The SDC refers its port budgets to the built tree once clock_tree_built
# is set.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
if {[info exists stage_modes]} {
    # Give each corner of each mode a mode of its own
    # Where two corners share a mode, OpenSTA gives a generated clock the
    # slow corner's source latency at the fast one too (top run 15: axi_clk
    # 142 ps late at the fast corner, hold -185.4 ps against sign-off's
    # -56.6 ps). The functional scenes keep the names slow and fast.
    # Once scenes exist, read_sdc -mode and set_mode leave commands in the
    # current scene's mode, so each scene is made current before its SDC.
    # The port budget procedures look up the clock of every arrival by name in
    # the current mode and stop on another mode's clock, so such a clock
    # gets a stand-in with its edges at 0 for the whole session. Its
    # arrivals carry the other scene's name and are not read. Restored after
    # the SDCs, the lookup stopped top run 17's ECO at its first clock
    # report. Their record of referenced ports holds within one mode
    # only, so it is cleared before each SDC.
    rename ::sta::find_clock ::flow_find_clock
    proc ::sta::find_clock {name} {
        set clock [::flow_find_clock $name]
        return [expr {$clock eq "NULL" ? "::flow_other_mode_clock" : $clock}]
    }
    proc ::flow_other_mode_clock {args} {
        return 0.0
    }
    foreach {mode sdc} $stage_modes {
        foreach corner {slow fast} {
            set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
            set_mode $scene
            define_scene $scene -mode $scene -liberty [dict get $corner_liberty $corner]
            sta::set_cmd_scene [sta::find_scene $scene]
            if {[info exists stage_parasitics]} {
                read_spef -corner $scene $stage_parasitics
            }
            if {[namespace exists ::clock_arrival]} {
                set ::clock_arrival::referenced {}
            }
            read_sdc -mode $scene $sdc
        }
    }
    sta::set_cmd_scene [sta::find_scene slow]
} else {
    read_sdc $::env(FLOW_SDC)
}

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
