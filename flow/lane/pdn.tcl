# Lane power grid

source [file join [file dirname [info script]] .. common open.tcl]

# Connect every cell's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5
# The lane stops at M5, so its M5 straps are its supply pins, and the
# top's M6 straps land on them.
define_pdn_grid -name lane -pins M5 -starts_with POWER
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
pdngen

# Report the straps
set block [ord::get_db_block]
foreach net {VDD VSS} {
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                incr straps
            }
        }
    }
    puts "pdn: $net has $straps M5 straps"
    if {!$straps} {
        error "pdn: $net has no M5 strap"
    }
}

write_stage
