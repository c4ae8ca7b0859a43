# Floorplan from the synthesized cell area

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area, with each flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_master [[ord::get_db] findMaster $scan_flop]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isSequential] && $scan_master ne "NULL"} {
        incr flops
        set area [expr {max($area, [$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu))}]
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: %d cells, %d flops, %.1f um2 with scan flops, %.1f um2 of macros" \
    [llength [$block getInsts]] $flops $cell_area $macro_area]

# Size the core for the final utilization and aspect ratio
set core_area [expr {$cell_area * $growth / $utilization + $macro_area}]
set row_pair [expr {2 * $row_height}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {ceil($core_width / (4 * $site_width)) * 4 * $site_width}]
set core_height [expr {ceil($core_width * $aspect_ratio / $row_pair) * $row_pair}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2, aspect %.3f), die %.3f x %.3f um" \
    $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_height / $core_width}] \
    $die_width $die_height]
puts [format "floorplan: synthesized utilization %.1f%%, %.1f%% expected after growth of %.2f" \
    [expr {100 * $cell_area / ($core_width * $core_height)}] \
    [expr {100 * $cell_area * $growth / ($core_width * $core_height)}] $growth]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Create routing tracks
source $platform_dir/openRoad/make_tracks.tcl

# Spread tie cells to their loads
foreach tie [list TIELOx1_ASAP7_75t_$primary_suffix/L TIEHIx1_ASAP7_75t_$primary_suffix/H] {
    set cell [lindex [split $tie /] 0]
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$tie
}

write_stage
