# Setup slack of the metric engine's capture registers and of the lanes'
# ready pins, on placement estimates at the slow corner
#
# A query for judging the select stage (flow/top/pick.tcl) on a placed
# top database; it checks nothing. Run from the project's root with the
# environment of a top stage, for example:
#
#   FLOW_HOME=/opt/orfs/flow FLOW_SETTINGS=flow/top/settings.tcl \
#   FLOW_SDC=constraints/columnar_agc.func.sdc DESIGN_NAME=columnar_agc \
#   INPUT_DB=build/top/repair.odb OUTPUT_DB=none REPORT_DIR=/tmp/query \
#   TOP_LANE_LIB_SLOW=$PWD/build/lane/views/agc_lane_slow.lib \
#   TOP_LANE_LIB_FAST=$PWD/build/lane/views/agc_lane_fast.lib \
#   openroad -exit -no_init -threads 4 scripts/query_select.tcl
#
# It prints the slow corner's worst and total negative slack, the ten
# capture registers (capture_re, capture_im, stage_tag bits 0 to 3) with the least
# setup slack and their mean, and each lane's mt_req_ready slack.

source [file join [file dirname [info script]] .. flow common open.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
puts [format "query_select: slow setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -scene slow] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]

set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    # stage_tag's stage 0 is its bits 0 to 3
    if {![regexp {^u_engine/(capture_re|capture_im)\\\[} $name]
        && ![regexp {^u_engine/stage_tag\\\[[0-3]\\\]\$} $name]} continue
    if {![[$inst getMaster] isSequential]} continue
    set pin [sta::find_pin $name/D]
    if {$pin eq "" || $pin eq "NULL"} {
        error "query_select: no D pin on $name"
    }
    lappend rows [list [get_property $pin slack_max] $name]
}
if {[llength $rows] != 68} {
    error "query_select: found [llength $rows] capture registers, expected 68"
}
set rows [lsort -real -index 0 $rows]
foreach row [lrange $rows 0 9] {
    puts [format "query_select: capture %7.1f ps %s" {*}$row]
}
set sum 0.0
foreach row $rows {
    set sum [expr {$sum + [lindex $row 0]}]
}
puts [format "query_select: capture mean %.1f ps over %d registers" [expr {$sum / [llength $rows]}] [llength $rows]]
for {set k 0} {$k < 8} {incr k} {
    set pin [sta::find_pin u_lane$k/mt_req_ready]
    if {$pin eq "" || $pin eq "NULL"} {
        error "query_select: no pin u_lane$k/mt_req_ready"
    }
    puts [format "query_select: lane %d mt_req_ready %.1f ps" $k [get_property $pin slack_max]]
}
