# Top global placement

source [file join [file dirname [info script]] .. common open.tcl]

# Keep the channel under the lanes for routing
# The lanes' east pins (metric requests, DFE words) drop into this 11 um
# channel and run along it to the engine. In top run 6 the placer filled it
# with the engine's cells and global routing overflowed there. A hard
# placement blockage from the first lane's west edge to the last lane's
# east edge, between the top of the macro row's halo and the lanes'
# bottom, keeps it for wires during global placement. The cells that the
# gate stage placed there (engine gate, core reset synchronizer) are FIRM
# and stay.
set block [ord::get_db_block]
set lane_boxes {}
set macro_top 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] eq "agc_lane"} {
        lappend lane_boxes $box
    } else {
        set macro_top [expr {max($macro_top, [$box yMax])}]
    }
}
if {[llength $lane_boxes] != 8 || $macro_top == 0} {
    error "place: expected 8 lanes and a macro row, found [llength $lane_boxes] lanes"
}
set west [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box xMin}]]
set east [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box xMax}]]
set lane_bottom [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box yMin}]]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set channel [odb::dbBlockage_create $block $west [expr {$macro_top + $halo}] $east $lane_bottom]
puts [format "place: channel blockage (%.2f, %.2f) to (%.2f, %.2f) um" [expr {$west / double($dbu)}] \
    [expr {($macro_top + $halo) / double($dbu)}] [expr {$east / double($dbu)}] [expr {$lane_bottom / double($dbu)}]]

# Place timing-driven
# The top's own cells fill about a tenth of the core, so routability-driven
# placement only adds iterations. Congestion is left to global routing.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding -timing_driven

# Lift the blockage once the cells are spread
# It must not outlive global placement: the tap cells and the FIRM cells in
# the channel would then fail the placement check, and later buffers on
# the channel's own nets need the rows there.
odb::dbBlockage_destroy $channel

estimate_parasitics -placement
report_stage_timing place

write_stage
