# Top floorplan

source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] query.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the lanes
set lanes {}
for {set k 0} {$k < 8} {incr k} {
    lappend lanes [instance u_lane$k]
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
puts [format "floorplan: lane %s is %.3f x %.3f um" [$lane_master getName] $lane_width $lane_height]

# Find the stores and tables
# Store k is clocked by lane k's regional gate.
set stores [lmap lane $lanes {store_of $lane}]
set tables [lsort -command compare_names [instances_of fakeram7_256x256]]
if {[llength $tables] != 2} {
    error "floorplan: [llength $tables] filter tables, expected 2"
}
set sram_height [expr {[[[lindex $stores 0] getMaster] getHeight] / double($dbu)}]
set table_width [expr {[[[lindex $tables 0] getMaster] getWidth] / double($dbu)}]

# Size the die
# The width follows from the lane row and the east output bank, the height
# from the 2.5:1 outline. A lane taller than planned widens the die.
set row_width [expr {2 * $core_margin + $west_channel + 8 * $lane_width + 7 * $lane_channel + $bank_width}]
set stack_height [expr {2 * $core_margin + $strip_height + $lane_height + $macro_channel + $sram_height + $south_band_min}]
set die_width [expr {max($row_width, $aspect_ratio * $stack_height)}]
set die_width [expr {ceil($die_width / 0.432) * 0.432}]
set core_height [expr {round(($die_width / $aspect_ratio - 2 * $core_margin) / (2 * $row_height)) * 2 * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
set bank_actual [expr {$core_right - $core_margin - $west_channel - 8 * $lane_width - 7 * $lane_channel}]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), east output bank %.2f um wide" \
    $die_width $die_height [expr {$die_width / $die_height}] $bank_actual]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Spread tie cells to their loads
foreach tie [list TIELOx1_ASAP7_75t_$primary_suffix/L TIEHIx1_ASAP7_75t_$primary_suffix/H] {
    set library [get_name [get_property [lindex [get_lib_cell [lindex [split $tie /] 0]] 0] library]]
    repair_tie_fanout -separation 0 $library/$tie
}

# Place the lanes under the north strip, west to east
# Origins on a 0.432 um grid keep the lanes' M4 and M5 pins on the top's
# tracks; heights on 2.16 um also keep them on whole rows. Each origin is
# rounded towards the strip or column that it bounds, so that no strip,
# column or channel grows past its planned width.
set lane_y [expr {ceil(($core_top - $strip_height - $lane_height) / 2.16) * 2.16}]
set lane_pitch [expr {floor(($lane_width + $lane_channel) / 0.432) * 0.432}]
set lane_x {}
for {set k 0} {$k < 8} {incr k} {
    set x [expr {floor(($core_margin + $west_channel) / 0.432) * 0.432 + $k * $lane_pitch}]
    lappend lane_x $x
    place_macro -macro_name [[lindex $lanes $k] getName] -location [list $x $lane_y] -orientation R0
}

# Place each store under its lane, mirrored so its pins face east into the column
set sram_y [expr {ceil(($lane_y - $macro_channel - $sram_height) / 2.16) * 2.16}]
for {set k 0} {$k < 8} {incr k} {
    set store [lindex $stores $k]
    place_macro -macro_name [$store getName] -location [list [lindex $lane_x $k] $sram_y] -orientation MY
    puts [format "floorplan: store %d %s at x %.2f um" $k [$store getName] [lindex $lane_x $k]]
}

# Place the tables at the east end of the columns of lanes 6 and 7
# They are mirrored too, so their pins face east towards the coefficient
# outputs in the output bank.
for {set t 0} {$t < 2} {incr t} {
    set table [lindex $tables $t]
    set x [expr {floor(([lindex $lane_x [expr {6 + $t}]] + $lane_width - $table_width) / 0.432) * 0.432}]
    place_macro -macro_name [$table getName] -location [list $x $sram_y] -orientation MY
    puts [format "floorplan: table %d %s at x %.2f um" $t [$table getName] $x]
}
puts [format "floorplan: macro row at y %.2f to %.2f um, channel above it %.2f um, south band %.2f um" \
    $sram_y [expr {$sram_y + $sram_height}] [expr {$lane_y - $sram_y - $sram_height}] [expr {$sram_y - $core_margin}]]

# Report the strips and channels as placed
# place_macro can move a macro by a few nm to put its pins on tracks, so the
# widths are measured on the placed boxes.
proc box_um {inst} {
    global dbu
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
set widths [dict create]
lassign [box_um [lindex $lanes 0]] west_x
dict set widths "west column" [expr {$west_x - $core_margin}]
lassign [box_um [lindex $lanes 0]] - lane_bottom - lane_top
dict set widths "north strip" [expr {$core_top - $lane_top}]
for {set k 1} {$k < 8} {incr k} {
    lassign [box_um [lindex $lanes [expr {$k - 1}]]] - - previous_east
    lassign [box_um [lindex $lanes $k]] this_west - - this_top
    dict set widths "channel [expr {$k - 1}]-$k" [expr {$this_west - $previous_east}]
    set lane_top [expr {min($lane_top, $this_top)}]
}
set macro_top 0
foreach inst [concat $stores $tables] {
    lassign [box_um $inst] - - - top
    set macro_top [expr {max($macro_top, $top)}]
}
dict set widths "channel under the lanes" [expr {$lane_bottom - $macro_top}]
lassign [box_um [lindex $lanes 7]] - - east_x
puts [format "floorplan: east output bank %.3f um wide" [expr {$core_right - $east_x}]]
set too_wide {}
dict for {name width} $widths {
    puts [format "floorplan: %s %.3f um" $name $width]
    if {$width > $lane_channel + 1e-3} {
        lappend too_wide $name
    }
}
if {[llength $too_wide]} {
    error "floorplan: wider than $lane_channel um: [join $too_wide {, }]"
}

# Fix the macros and clear rows around them
foreach inst [concat $lanes $stores $tables] {
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_stage
