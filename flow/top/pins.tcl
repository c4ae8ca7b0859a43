# Top pin placement

source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] query.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Ports matching a pattern, in bit order
proc ports {pattern} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {[string match $pattern $name]} {
            set bit 0
            regexp {\[(\d+)\]$} $name -> bit
            lappend found [list [regsub {\[\d+\]$} $name {}] $bit $name]
        }
    }
    if {![llength $found]} {
        error "pins: no port matches $pattern"
    }
    return [lmap entry [lsort -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
}

# Nearest track of a pin layer
proc on_track {layer position} {
    return [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
}

# Whether an M5 pin at x would sit on one of the top's M5 supply straps
proc on_strap {x} {
    global core_x m5_offset m5_pitch m5_width m5_spacing
    set phase [expr {fmod($x - $core_x - $m5_offset + 100 * $m5_pitch, $m5_pitch)}]
    return [expr {$phase > $m5_pitch - 0.1 || $phase < 2 * $m5_width + $m5_spacing + 0.1}]
}

# Place ports along an edge from a start in steps, and return the next free position
set placed [dict create]
proc place_row {edge names start step} {
    global die_width die_height pin_length placed
    set layer [expr {$edge in {north south} ? "M5" : "M4"}]
    set position $start
    foreach name $names {
        set position [on_track $layer $position]
        while {$layer eq "M5" && [on_strap $position]} {
            set position [on_track $layer [expr {$position + ($step < 0 ? -0.048 : 0.048)}]]
        }
        switch $edge {
            north { set location [list $position $die_height]; set size [list 0.024 $pin_length] }
            south { set location [list $position 0]; set size [list 0.024 $pin_length] }
            east { set location [list $die_width $position]; set size [list $pin_length 0.024] }
            west { set location [list 0 $position]; set size [list $pin_length 0.024] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        dict incr placed $name
        set position [expr {$position + $step}]
    }
    return $position
}

# Place a carrier's inputs over the lane pins that they feed
# A port takes the x of its lane pin, through the sample register for the
# samples, and ports keep the lane's pin order at least one pitch apart
# and east of any pin already on the edge.
proc place_over_lane {k start} {
    global pin_pitch
    set lane [instance u_lane$k]
    set wanted {}
    foreach {pattern lane_pin} {smp_clk$k smp_clk smp_data$k* smp_data re_sos$k re_sos re_valid$k re_valid re_data$k* re_data} {
        foreach name [ports [subst $pattern]] {
            set bit ""
            regexp {(\[\d+\])$} $name -> bit
            lassign [pin_centre $lane $lane_pin$bit] x y
            lappend wanted [list $x $name]
        }
    }
    set next $start
    foreach entry [lsort -real -index 0 $wanted] {
        lassign $entry x name
        set x [place_row north [list $name] [expr {max($x, $next)}] 0]
        set next [expr {$x + $pin_pitch}]
    }
    puts [format "pins: carrier %d, %d inputs over u_lane%d from x %.2f to %.2f um" \
        $k [llength $wanted] $k [lindex [lsort -real -index 0 $wanted] 0 0] [expr {$next - $pin_pitch}]]
    return $next
}

# Scan inputs at the west end of the north edge, over the west column
set position [place_row north [concat [ports scan_en] [ports scan_mode] [ports scan_in*]] 2.0 $pin_pitch]
puts [format "pins: north edge scan inputs from x 2.00 to %.2f um" [expr {$position - $pin_pitch}]]

# North edge, carrier inputs in carrier order
for {set k 0} {$k < 8} {incr k} {
    set position [place_over_lane $k $position]
}

# coef_ready at the east end of the north edge, over the output bank
place_row north [ports coef_ready] [expr {$die_width - 4.0}] 0

# East edge, outputs from the north down
# re_ready and the DFE words lie beside the lane row and the channel under
# it, the coefficients beside the tables.
set position [expr {$die_height - 4.0}]
for {set k 0} {$k < 8} {incr k} {
    set position [place_row east [ports re_ready$k] $position -$pin_pitch]
}
for {set k 0} {$k < 8} {incr k} {
    set position [place_row east [concat [ports dfe_valid$k] [ports dfe_word$k*]] $position -$pin_pitch]
}
set position [place_row east [concat [ports coef_valid] [ports coef_set] [ports coef_carrier*] [ports coef_data*]] $position -$pin_pitch]
puts [format "pins: east edge outputs from y %.2f down to %.2f um" [expr {$die_height - 4.0}] [expr {$position + $pin_pitch}]]

# South edge from the south-west corner, clocks and resets first, then AXI
set position 2.0
foreach pattern {core_clk scan_clk core_rst_n axi_rst_n axi_phase} {
    set position [place_row south [ports $pattern] $position $pin_pitch]
}
foreach channel {aw w b ar r} {
    foreach pattern [list s_axi_${channel}valid s_axi_${channel}ready s_axi_${channel}addr* s_axi_${channel}data* s_axi_${channel}strb* s_axi_${channel}resp*] {
        if {![catch {ports $pattern} names]} {
            set position [place_row south $names $position $pin_pitch]
        }
    }
}
puts [format "pins: south edge clocks, resets and AXI from x 2.00 to %.2f um" [expr {$position - $pin_pitch}]]

# Scan outputs at the south end of the east edge
set position [place_row east [ports scan_out*] 2.0 $pin_pitch]
puts [format "pins: east edge scan outputs from y 2.00 to %.2f um" [expr {$position - $pin_pitch}]]

# Every port has its place
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$term getName]]} {
        error "pins: port [$term getName] has no place"
    }
}
puts "pins: [dict size $placed] ports placed"

write_stage
