# Regional gate placement

source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] query.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free spot in the first row at or above a height, nearest to x
proc place_in_row {inst x y} {
    global block dbu
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < round($y * $dbu) || [$box xMin] > $x * $dbu || [$box xMax] < $x * $dbu} continue
        if {$best eq "" || [$box yMin] < [[$best getBBox] yMin]} {
            set best $row
        }
    }
    if {$best eq ""} {
        error "gates: no row above y $y um for [$inst getName]"
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set taken {}
    foreach other [$block getInsts] {
        if {![$other isPlaced]} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            lappend taken [list [$other_box xMin] [$other_box xMax]]
        }
    }
    set wanted [expr {round(($x * $dbu - $width / 2.0 - [$box xMin]) / $site) * $site + [$box xMin]}]
    set offsets {0}
    for {set n 1} {$n <= 200} {incr n} {
        lappend offsets [expr {$n * $site}] [expr {-$n * $site}]
    }
    foreach offset $offsets {
        set left [expr {$wanted + $offset}]
        set right [expr {$left + $width}]
        if {$left < [$box xMin] || $right > [$box xMax]} continue
        set clear 1
        foreach span $taken {
            if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            $inst setOrient [$best getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "gates: no free site near x $x um for [$inst getName]"
}

# Find the gates
# Gate k drives lane k's clock pin, the ninth gate the filter tables.
set gates {}
for {set k 0} {$k < 8} {incr k} {
    lappend gates [gate_of [instance u_lane$k] core_clk]
}
set tables [lsort -command compare_names [instances_of fakeram7_256x256]]
lappend gates [gate_of [lindex $tables 0] clk]
if {[llength [lsort -unique [lmap gate $gates {$gate getName}]]] != 9} {
    error "gates: the nine regional gates are not distinct"
}

# Place each lane gate in the north strip, above the lane's clock pin
for {set k 0} {$k < 8} {incr k} {
    set lane [instance u_lane$k]
    lassign [pin_centre $lane core_clk] x y
    place_in_row [lindex $gates $k] $x [expr {$y + $macro_halo}]
}

# Place the ninth gate in the channel under the lanes
# It stands midway over the span of lanes 2 to 7, between the metric engine
# under lanes 2 to 5 and the tables under lanes 6 and 7.
set west [[[instance u_lane2] getBBox] xMin]
set east [[[instance u_lane7] getBBox] xMax]
set channel_top [[[instance u_lane2] getBBox] yMin]
place_in_row [lindex $gates 8] [expr {($west + $east) / 2.0 / $dbu}] [expr {$channel_top / double($dbu) - $macro_channel / 2.0}]

# Report the distances to the lane pins
for {set k 0} {$k < 9} {incr k} {
    set gate [lindex $gates $k]
    set box [$gate getBBox]
    set gx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set gy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$k < 8} {
        set lane [instance u_lane$k]
        lassign [pin_centre $lane core_clk] cx cy
        lassign [pin_centre $lane re_sos] sx sy
        puts [format "gates: gate %d %s at (%.2f, %.2f) um, %.2f um from u_lane%d/core_clk, %.2f um from re_sos" \
            $k [$gate getName] $gx $gy [expr {abs($gx - $cx) + abs($gy - $cy)}] $k [expr {abs($gx - $sx) + abs($gy - $sy)}]]
    } else {
        puts [format "gates: gate 8 %s at (%.2f, %.2f) um" [$gate getName] $gx $gy]
    }
}

# Keep the divider's output out of repair
# Timing-driven placement aborts in OpenROAD's rebuffering (RequiredCmp
# assertion) on the nets that carry the source of the generated axi_clk, so
# the nets from the divider flop to the axi_clk mux are left untouched.
set mux [[[$block findNet axi_clk] getFirstOutput] getInst]
foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set chain {}
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        lappend chain $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set owner [$driver getInst]
        if {[[$owner getMaster] isSequential]} {
            foreach kept $chain {
                $kept setDoNotTouch 1
                puts "gates: [$kept getName] from divider [$owner getName] kept out of repair"
            }
            break
        }
        set inputs [lmap term [$owner getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
}

write_stage
