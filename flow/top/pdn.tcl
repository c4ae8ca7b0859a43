# Top power grid

source [file join [file dirname [info script]] .. common open.tcl]

# Connect every cell's and macro's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails, M5 straps over the cells, M6 and M7 over the whole die
# The top's M7 straps are its supply pins; the chip's M8 lands on them.
define_pdn_grid -name top -pins M7 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays between M6 and M7 break the V6 spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $via_cut_pitch

# Lanes, whose M5 straps meet the top's M6
define_pdn_grid -name lanes -macro -cells agc_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M6}

# SRAMs, whose M4 pins take M5 straps up to M6
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_256x256} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# Count the straps of each net by layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7_straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    set counts [dict create]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            dict incr counts $layer
            if {$layer eq "M7"} {
                dict lappend m7_straps $net [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    puts "pdn: $net shapes by layer: $counts"
    foreach layer {M5 M6 M7} {
        if {![dict exists $counts $layer]} {
            error "pdn: $net has no $layer strap"
        }
    }
}

# Write the feed points where the chip's M8 straps cross the M7 straps
set path [file join $report_dir power_sources.toml]
set channel [open $path w]
puts $channel "# Feed points of the top grid: M7 straps under the chip's M8 straps every $chip_m8_pitch um"
puts $channel "\[power.sources\]"
foreach net {VDD VSS} {
    set points {}
    foreach strap [dict get $m7_straps $net] {
        lassign $strap x bottom top
        for {set y [dict get $chip_m8_offset $net]} {$y < $top} {set y [expr {$y + $chip_m8_pitch}]} {
            if {$y > $bottom} {
                lappend points [format {["M7", %.3f, %.3f]} $x $y]
            }
        }
    }
    puts $channel "$net = \[[join $points {, }]\]"
    puts "pdn: $net fed at [llength $points] points on [llength [dict get $m7_straps $net]] M7 straps"
}
close $channel
puts "pdn: feed points in $path"

write_stage
