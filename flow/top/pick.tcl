# Top placement of the metric engine's request select
#
# The engine captures the granted lane's request (tag, real and imaginary
# words, 68 bits) through an AND-OR select of all eight lanes, each lane's
# bits gated by its grant. Global placement puts each lane's gating cells
# beside that lane's pins, since each of them has one wire to the pin and
# shares the grant's wide net with 67 others. The grant then crosses the
# lane row to the lane and the selected bit crosses it back to the
# capture register: on top runs 30 to 32 grant[6] into the captures
# (arbiter to the select between lanes 6 and 7 and back, about 450 um)
# was the worst path at sign-off, and ECO rounds did not close it. The request wires themselves cross the same distance from
# the lane to the capture register wherever the select stands.
#
# This stage moves every cell of the select, the cells between the lanes'
# request pins and the capture registers, onto the registers that it
# feeds (the mean of their positions where it feeds more than one). The
# grant's wires then stay at the engine, and the request wire runs from the
# lane pin to the capture register in one net, which the repair stage
# buffers like any other long wire. Legalization follows in the detail
# stage.
#
# Timing-driven global placement keeps the buffers that its own repair put
# in, and on the select's nets they stand where the select stood. With
# them left in place the grant still ran to the lane and back: on the
# first trial (top run 33) grant[1] reached the captures through ten
# buffers by way of lane 1, 36.2 ps of setup slack on the placement
# estimate. So the stage first takes out every buffer on the request
# wires, inside the select and between the select and the grant's last
# logic cell, and the repair stage buffers those nets again.

source [file join [file dirname [info script]] .. common open.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lane output pins of the metric requests
set lane_pins {}
for {set k 0} {$k < 8} {incr k} {
    set lane [$block findInst u_lane$k]
    if {$lane eq "NULL"} {
        error "pick: no instance u_lane$k"
    }
    foreach iterm [$lane getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[regexp {^mt_req_(re|im|tag)} $name] && [$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                lappend lane_pins $iterm
            }
        }
    }
}
# 8 lanes of 4 tag, 32 real and 32 imaginary bits
if {[llength $lane_pins] != 8 * 68} {
    error "pick: found [llength $lane_pins] connected request pins on the lanes, expected [expr {8 * 68}]"
}

# A buffer taken out, its loads back on its input net
# A buffer that drives a port stays.
proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}
proc remove_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
        return 0
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    return 1
}

# Forward through combinational cells to the registers
# Every cell reached is part of the select; every register reached must
# be one of the engine's capture registers. Buffers on the way are taken
# out, so the walk starts again until it meets none.
proc select_cone {} {
    global lane_pins
    set max_depth 64
    set cone [dict create]
    set frontier {}
    foreach iterm $lane_pins {
        lappend frontier [$iterm getNet]
    }
    set seen_nets [dict create]
    set removed 0
    for {set depth 0} {[llength $frontier] > 0} {incr depth} {
        if {$depth > $max_depth} {
            error "pick: the select is deeper than $max_depth cells"
        }
        set next {}
        foreach net $frontier {
            if {[dict exists $seen_nets [$net getId]]} continue
            set again 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    error "pick: request net [$net getName] reaches block [$inst getName]"
                }
                if {[$master isSequential]} continue
                if {[is_buffer $inst]} {
                    if {![remove_buffer $inst]} {
                        error "pick: buffer [$inst getName] on the select drives a port"
                    }
                    incr removed
                    set again 1
                    continue
                }
                if {[dict exists $cone [$inst getName]]} continue
                dict set cone [$inst getName] $inst
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
            if {$again} {
                # The buffer's loads joined this net: walk it once more
                lappend next $net
            } else {
                dict set seen_nets [$net getId] 1
            }
        }
        set frontier $next
    }
    return [list $cone $removed]
}

lassign [select_cone] cone removed_request

# Buffers between the grant's last logic cell and the select
set removed_grant 0
dict for {name inst} $cone {
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        for {set step 0} {$step < 64} {incr step} {
            set driver [[$term getNet] getFirstOutput]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
            if {![remove_buffer [$driver getInst]]} break
            incr removed_grant
        }
    }
}
puts "pick: took out $removed_request buffers on the request wires and in the select, $removed_grant between the grant and the select"

# Registers that each cell of the select feeds, memoized
set feeds [dict create]
proc registers_fed {inst} {
    global feeds cone
    set name [$inst getName]
    if {[dict exists $feeds $name]} {
        return [dict get $feeds $name]
    }
    set found {}
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            if {[[$other getMaster] isSequential]} {
                lappend found [$other getName]
            } elseif {[dict exists $cone [$other getName]]} {
                lappend found {*}[registers_fed $other]
            } else {
                error "pick: select cell $name drives [$other getName], which is outside the select"
            }
        }
    }
    set found [lsort -unique $found]
    dict set feeds $name $found
    return $found
}

set registers {}
dict for {name inst} $cone {
    if {![string match u_engine/* $name]} {
        error "pick: select cell $name is outside the engine"
    }
    set fed [registers_fed $inst]
    if {[llength $fed] == 0} {
        error "pick: select cell $name feeds no register"
    }
    lappend registers {*}$fed
}
set registers [lsort -unique $registers]
foreach name $registers {
    if {![regexp {^u_engine/(capture_re|capture_im|stage_tag)} $name]} {
        error "pick: the select feeds $name, which is not a capture register"
    }
}
if {[llength $registers] != 68} {
    error "pick: the select feeds [llength $registers] registers, expected 68"
}

# Move each cell onto the registers that it feeds
set moved 0
set total_distance 0.0
set longest 0.0
dict for {name inst} $cone {
    set xs {}
    set ys {}
    foreach register [dict get $feeds $name] {
        set box [[$block findInst $register] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set from_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set from_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [expr {(abs($x - $from_x) + abs($y - $from_y)) / $dbu}]
    set total_distance [expr {$total_distance + $distance}]
    set longest [expr {max($longest, $distance)}]
    $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
    $inst setPlacementStatus PLACED
    incr moved
}
puts [format "pick: %d select cells moved onto the %d capture registers, mean %.1f um, longest %.1f um" \
    $moved [llength $registers] [expr {$moved ? $total_distance / $moved : 0}] $longest]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
report_stage_timing pick

write_stage
