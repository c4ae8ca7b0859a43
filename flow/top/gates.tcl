# Regional gate placement

source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] query.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free spot in the first row at or above a height, or at or below it, nearest to x
proc place_in_row {inst x y {side above}} {
    global block dbu
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x * $dbu || [$box xMax] < $x * $dbu} continue
        if {$side eq "above"} {
            if {[$box yMin] < round($y * $dbu)} continue
            if {$best eq "" || [$box yMin] < [[$best getBBox] yMin]} {
                set best $row
            }
        } else {
            if {[$box yMax] > round($y * $dbu)} continue
            if {$best eq "" || [$box yMax] > [[$best getBBox] yMax]} {
                set best $row
            }
        }
    }
    if {$best eq ""} {
        error "gates: no row $side y $y um for [$inst getName]"
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    if {![info exists ::placed_boxes]} {
        set ::placed_boxes {}
        foreach other [$block getInsts] {
            if {![$other isPlaced]} continue
            set other_box [$other getBBox]
            lappend ::placed_boxes [list [$other_box xMin] [$other_box xMax] [$other_box yMin] [$other_box yMax]]
        }
    }
    set taken {}
    foreach other_box $::placed_boxes {
        lassign $other_box other_left other_right other_bottom other_top
        if {$other_bottom < [$box yMax] && $other_top > [$box yMin]} {
            lappend taken [list $other_left $other_right]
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
            lappend ::placed_boxes [list $left $right [$box yMin] [expr {[$box yMin] + $height}]]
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

# Place each lane gate in the channel under the lanes, below the lane's clock pin
for {set k 0} {$k < 8} {incr k} {
    set lane [instance u_lane$k]
    lassign [pin_centre $lane core_clk] x y
    place_in_row [lindex $gates $k] $x [expr {$y - $macro_halo}] below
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

# Place each gate's reset copy beside the gate
# The copy is found behind the enable pin, through the enable's OR tree.
proc reset_copy_of {gate} {
    set frontier [list [$gate findITerm ENA]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set owner [$driver getInst]
            if {[[$owner getMaster] isSequential]} {
                if {[string match *reset_open* [$owner getName]]} {
                    return $owner
                }
                continue
            }
            foreach term [$owner getITerms] {
                if {[$term isInputSignal]} {
                    lappend next $term
                }
            }
        }
        set frontier $next
    }
    error "gates: no reset copy behind [$gate getName]/ENA"
}

for {set k 0} {$k < 9} {incr k} {
    set gate [lindex $gates $k]
    set copy [reset_copy_of $gate]
    set box [$gate getBBox]
    place_in_row $copy [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMin] / double($dbu)}]
    set copy_box [$copy getBBox]
    puts [format "gates: reset copy %s at (%.2f, %.2f) um beside gate %d" [$copy getName] \
        [expr {[$copy_box xMin] / double($dbu)}] [expr {[$copy_box yMin] / double($dbu)}] $k]
}

# Place the DFE output registers at their east pins
# Placed freely, the bank sat about 300 um inside the east edge, and the
# output budget does not cover that wire.
set east_x [expr {[[$block getCoreArea] xMax] / double($dbu) - 2.0}]
set bank_count 0
foreach bterm [$block getBTerms] {
    if {![string match dfe_* [$bterm getName]]} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu - $row_height}]
    # Take the register and the inverter behind its QN along
    set net [$bterm getNet]
    set register ""
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set owner [$driver getInst]
        place_in_row $owner $east_x $pin_y
        if {[[$owner getMaster] isSequential]} {
            set register $owner
            break
        }
        set inputs [lmap term [$owner getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    if {$register eq ""} {
        error "gates: port [$bterm getName] is not driven by a register"
    }
    incr bank_count
}
puts "gates: $bank_count DFE output registers placed at the east edge"

# Place the DFE relay registers halfway to the bank
# A relay register has one wire from its lane and one to the bank, so the
# placer has no reason to prefer any point between them. Each one stands in
# the channel under the lanes, halfway from its lane's pin to the east edge,
# with the reset gate in front of a valid bit beside it (top run 17: lane
# 0's word took 711 ps to cross about 700 um).
proc relay_cells {net} {
    set cells {}
    set frontier [list $net]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
        set next {}
        foreach item $frontier {
            foreach load [$item getITerms] {
                if {![$load isInputSignal]} continue
                set owner [$load getInst]
                set master [$owner getMaster]
                if {[$master isBlock]} continue
                lappend cells $owner
                if {[$master isSequential]} {
                    return $cells
                }
                set outputs [lmap term [$owner getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
                if {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                    lappend next [[lindex $outputs 0] getNet]
                }
            }
        }
        set frontier $next
    }
    return {}
}
set relay_bottom [expr {[[[instance u_lane0] getBBox] yMin] / double($dbu) - $macro_channel + 1.0}]
set relay_count 0
for {set k 0} {$k < 8} {incr k} {
    set lane [instance u_lane$k]
    set bit 0
    foreach iterm [$lane getITerms] {
        if {![string match dfe_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set cells [relay_cells [$iterm getNet]]
        if {![llength $cells]} {
            error "gates: no relay register behind u_lane$k/[[$iterm getMTerm] getName]"
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        # Stack each lane's bits over 16 rows of the channel
        set relay_y [expr {$relay_bottom + ($bit % 16) * $row_height}]
        foreach cell $cells {
            place_in_row $cell [expr {($pin_x + $east_x) / 2.0}] $relay_y
        }
        incr bit
        incr relay_count
    }
}
if {$relay_count != 328} {
    error "gates: $relay_count DFE relay registers, expected 328"
}
puts "gates: $relay_count DFE relay registers placed halfway to the bank"

# Place each lane's reset register at the lane's core_rst_n pin
# Left free, the register of lane 7 stayed with the reset pipeline in the
# middle of the die, about 320 um from its pin.
for {set k 0} {$k < 8} {incr k} {
    set lane [instance u_lane$k]
    set register [lindex [register_behind [[$lane findITerm core_rst_n] getNet] 3] 0]
    if {$register eq ""} {
        error "gates: no reset register behind u_lane$k/core_rst_n"
    }
    lassign [pin_centre $lane core_rst_n] x y
    place_in_row $register $x [expr {$y + $macro_halo}]
    set box [$register getBBox]
    puts [format "gates: lane %d reset register %s at (%.2f, %.2f) um" $k [$register getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Keep the divider's output out of repair
# Timing-driven placement aborts in OpenROAD's rebuffering (RequiredCmp
# assertion) on the nets that carry the source of the generated axi_clk, so
# the nets from the divider flop to the axi_clk mux are left untouched.
set mux [[[$block findNet axi_clk] getFirstOutput] getInst]
foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [register_behind [$iterm getNet] 4] owner chain
    if {$owner eq ""} continue
    set divider $owner
    foreach kept $chain {
        # axi_phase has a flop of its own, so a kept net on a port
        # would only take that port's buffer away.
        if {[llength [$kept getBTerms]]} {
            error "gates: kept net [$kept getName] reaches a port"
        }
        $kept setDoNotTouch 1
        puts "gates: [$kept getName] from divider [$owner getName] kept out of repair"
    }
}
if {![info exists divider]} {
    error "gates: no divider flop behind the axi_clk mux [$mux getName]"
}

# Find the register behind the axi_phase port
set phase_register [lindex [register_behind [[$block findBTerm axi_phase] getNet] 4] 0]
if {$phase_register eq ""} {
    error "gates: no register behind the axi_phase port"
}

# Place the phase register and the divider at the axi_phase pin
# The port leaves about 139 ps for the register, its inverter and the port
# buffer, and the reset logic that feeds both flops would otherwise pull
# them to the middle of the die.
set pin_box [[lindex [[$block findBTerm axi_phase] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set row_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
place_in_row $phase_register $pin_x $row_y
place_in_row $divider $pin_x [expr {$row_y + $row_height}]

# Place the core reset synchronizer in the channel under the lanes
# Its output reaches all nine gate enables and the register file in one
# cycle, so it stands midway along the lane row. The two flops at the
# axi_phase pin would otherwise pull it into the south-west corner.
set synchronizer [lsort -command compare_names [lmap inst [$block getInsts] {
    expr {[string match {u_clock_reset[./]u_core_reset_sync[./]*} [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
}]]
if {[llength $synchronizer] != 3} {
    error "gates: [llength $synchronizer] flops in the core reset synchronizer, expected 3"
}
# The divider's release detector samples the synchronizer's output and
# shares its early clock (cts.tcl), so it stands beside it
set release_seen [lmap inst [$block getInsts] {
    expr {[string match {u_clock_reset[./]core_release_seen*} [$inst getName]] ? $inst : [continue]}
}]
if {[llength $release_seen] != 1} {
    error "gates: [llength $release_seen] release detector flops, expected 1"
}
lappend synchronizer [lindex $release_seen 0]
set die_box [$block getDieArea]
set middle_x [expr {([$die_box xMin] + [$die_box xMax]) / 2.0 / $dbu}]
set channel_y [expr {[[[instance u_lane0] getBBox] yMin] / double($dbu) - $macro_channel / 2.0}]
foreach inst $synchronizer {
    place_in_row $inst $middle_x $channel_y
    set channel_y [expr {$channel_y + $row_height}]
}

foreach inst [concat [list $phase_register $divider] $synchronizer] {
    set box [$inst getBBox]
    puts [format "gates: %s at (%.2f, %.2f) um" \
        [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

write_stage
