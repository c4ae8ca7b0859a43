# Top scan clock distribution
#
# In shift mode scan_clk enters every clock root through the test input of
# its root mux: core_clk and axi_clk beside the port in the south-west
# corner, and the eight sample clocks at their ports along the north edge.
# Functional mode holds scan_clk at 0, so neither the tree nor repair sees
# the net, and without this stage one port buffer drives all ten muxes
# across the die (top run 9: 5.5 ns of slew, the sample roots 1.7 ns late,
# shift hold misses of up to -1.49 ns).
#
# The stage builds a buffered tree from the port buffer to the eight sample
# muxes, through the channel between two lanes and then halving along the
# north edge, and pads each root's test input so that in shift every
# root's registers see scan_clk with the offsets that the functional trees
# give them: the sample and core_clk registers at one mean arrival, and the
# axi_clk registers behind them by the divider's delay, as in functional
# mode, whose hold repair then holds for shift too. The muxes' select,
# scan_mode, is buffered by the fanout stage's repair.

source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] query.tcl]
source [file join [file dirname [info script]] tree.tcl]
# The clock wire estimate of the tree stage
source [file join [file dirname [info script]] settings cts.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
# The tree's nets are clock nets, routed on the clock layers. The probe
# below may time them as signal nets, so both take the tree stage's clock
# wire estimate here; the stage times nothing else on signal wires.
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
set_wire_rc -signal -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The ten root muxes, by the cell that takes scan_clk
# Returns {root {iterm output_pin_name clock}}, the output pin being the
# mux's AO21 output.
proc root_muxes {} {
    global block
    set buffer ""
    foreach inst [$block getInsts] {
        if {[string match scan_clk_port_buffer* [$inst getName]]} {
            lappend buffer $inst
        }
    }
    if {[llength $buffer] != 1} {
        error "scan_clock: expected one scan_clk port buffer, found [llength $buffer]"
    }
    set roots [dict create]
    foreach iterm [[[[lindex $buffer 0] findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]
        if {[regexp {^u_clock_reset/u_core_clk_mux/} $name]} {
            set root core
            set clock core_clk
            set group u_clock_reset/u_core_clk_mux
        } elseif {[regexp {^u_clock_reset/u_axi_clk_mux/} $name]} {
            set root axi
            set clock axi_clk
            set group u_clock_reset/u_axi_clk_mux
        } elseif {[regexp {^u_clock_reset/gen_smp_root\\?\[(\d)\\?\]\.u_smp_clk_mux/} $name -> k]} {
            set root smp$k
            set clock smp_clk$k
            set group "u_clock_reset/gen_smp_root\[$k\].u_smp_clk_mux"
        } else {
            error "scan_clock: scan_clk reaches $name, which is no root mux"
        }
        set outputs {}
        foreach inst [$block getInsts] {
            set inst_name [$inst getName]
            if {[string first "$group/" [string map {\\ {}} $inst_name]] == 0 && [string match AO21* [[$inst getMaster] getName]]} {
                lappend outputs "$inst_name/Y"
            }
        }
        if {[llength $outputs] != 1} {
            error "scan_clock: $group has [llength $outputs] AO21 outputs"
        }
        dict set roots $root [list $iterm [lindex $outputs 0] $clock]
    }
    if {[dict size $roots] != 10} {
        error "scan_clock: scan_clk reaches [dict size $roots] root muxes, not 10"
    }
    return [list [lindex $buffer 0] $roots]
}

lassign [root_muxes] port_buffer roots

# Functional offsets at the slow corner
# The tree part of each root is its registers' mean arrival less the
# arrival at its mux output. The target shift arrival at each test input
# is a common constant less that tree part, with axi_clk later by its mux
# output's functional lag behind core_clk's.
sta::worst_slack_cmd max
set tree_part [dict create]
set mux_out [dict create]
dict for {root entry} $roots {
    lassign $entry iterm output clock
    # mean_clock_arrival gives the session's unit, ps with these libraries
    set mean [mean_clock_arrival $clock slow]
    if {$mean <= 0} {
        error "scan_clock: $clock has no mean arrival; the stage needs the built tree"
    }
    dict set mux_out $root [arrival $output $clock]
    dict set tree_part $root [expr {$mean - [dict get $mux_out $root]}]
    puts [format "scan_clock: %-5s %s mean %.1f ps, mux output %.1f ps, tree %.1f ps" $root $clock $mean [dict get $mux_out $root] [dict get $tree_part $root]]
}
set offset [dict create]
dict for {root entry} $roots {
    dict set offset $root [expr {-[dict get $tree_part $root]}]
}
dict set offset axi [expr {-[dict get $tree_part core] + [dict get $mux_out axi] - [dict get $mux_out core]}]

# Build the sample roots' tree
# The trunk leaves the port buffer along the south edge, turns north in the
# lane channel nearest the sample muxes' middle and ends below them; from
# there each node halves its muxes by x and sits at their middle.
set samples {}
dict for {root entry} $roots {
    if {[string match smp* $root]} {
        lappend samples [list [lindex [location_of [[lindex $entry 0] getInst]] 0] $root]
    }
}
set samples [lsort -real -index 0 $samples]
set mux_y 0.0
foreach sample $samples {
    set mux_y [expr {$mux_y + [lindex [location_of [[lindex [dict get $roots [lindex $sample 1]] 0] getInst]] 1]}]
}
set mux_y [expr {$mux_y / [llength $samples]}]
set middle [expr {([lindex $samples 0 0] + [lindex $samples end 0]) / 2}]
set lanes [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "agc_lane"} continue
    set box [$inst getBBox]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}]]
set channel ""
for {set k 1} {$k < [llength $lanes]} {incr k} {
    set x [expr {([lindex $lanes [expr {$k - 1}] 1] + [lindex $lanes $k 0]) / 2}]
    if {$channel eq "" || abs($x - $middle) < abs($channel - $middle)} {
        set channel $x
    }
}
if {$channel eq ""} {
    error "scan_clock: no channel between lanes"
}
set top_y [expr {$mux_y - $scan_clock_below}]
lassign [location_of $port_buffer] start_x start_y
set source_net [[$port_buffer findITerm Y] getNet]
$source_net setSigType CLOCK
set trunk [buffer_path $source_net [list $start_x $start_y] [list [list $channel $start_y] [list $channel $top_y]] \
    $scan_clock_buffer scan_clk_trunk $scan_clock_spacing]
puts [format "scan_clock: trunk from (%.1f, %.1f) up the channel at x %.1f to y %.1f" $start_x $start_y $channel $top_y]

proc build_node {net from samples prefix} {
    global roots top_y scan_clock_buffer scan_clock_spacing
    if {[llength $samples] == 1} {
        set iterm [lindex [dict get $roots [lindex $samples 0 1]] 0]
        set point [location_of [$iterm getInst]]
        move_pins [list $iterm] [buffer_path $net $from [list [list [lindex $point 0] $top_y]] \
            $scan_clock_buffer ${prefix}_leaf $scan_clock_spacing]
        return
    }
    set half [expr {[llength $samples] / 2}]
    foreach part [list [lrange $samples 0 [expr {$half - 1}]] [lrange $samples $half end]] side {w e} {
        set here [list [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2}] $top_y]
        set output [buffer_path $net $from [list $here] $scan_clock_buffer ${prefix}_$side $scan_clock_spacing]
        build_node $output $here $part ${prefix}_$side
    }
}
build_node $trunk [list $channel $top_y] $samples scan_clk_tree

# Time scan_clk to the test inputs
# A probe clock on the port, with the functional case on scan_clk lifted;
# the stage writes only the database, so the next stage reads the SDC anew.
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
proc probe_arrivals {} {
    global roots
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set found [dict create]
    dict for {root entry} $roots {
        dict set found $root [arrival [iterm_name [lindex $entry 0]] scan_probe]
    }
    return $found
}

# Pad each test input to its target
# The constant is set by the root that is latest against its offset, so
# that root takes no pad in the first round (a root that overshoots sets it
# in later rounds); each pad buffer stands before one test input.
set pad_count [dict create]
for {set round 0} {$round < 8} {incr round} {
    set arrivals [probe_arrivals]
    set constant [tcl::mathfunc::max {*}[lmap root [dict keys $roots] {expr {[dict get $arrivals $root] - [dict get $offset $root]}}]]
    set short 0
    dict for {root entry} $roots {
        set need [expr {$constant + [dict get $offset $root] - [dict get $arrivals $root]}]
        if {$need <= $scan_pad_tolerance} continue
        set short 1
        set iterm [lindex $entry 0]
        lassign [location_of [$iterm getInst]] x y
        set count [expr {max(1, int(0.8 * $need / $scan_pad_step))}]
        for {set k 0} {$k < $count} {incr k} {
            dict incr pad_count $root
            set inst [add_buffer $scan_pad_buffer scan_clk_pad_${root}_[dict get $pad_count $root] [$iterm getNet] $x $y]
            move_pins [list $iterm] [[$inst findITerm Y] getNet]
        }
    }
    if {!$short} break
}
set arrivals [probe_arrivals]
set constant [tcl::mathfunc::max {*}[lmap root [dict keys $roots] {expr {[dict get $arrivals $root] - [dict get $offset $root]}}]]
set report [open $report_dir/scan_clock.rpt w]
set worst 0.0
dict for {root entry} $roots {
    set target [expr {$constant + [dict get $offset $root]}]
    set error [expr {[dict get $arrivals $root] - $target}]
    set worst [expr {max($worst, abs($error))}]
    set pads [expr {[dict exists $pad_count $root] ? [dict get $pad_count $root] : 0}]
    set line [format "scan_clock: %-5s test input %.1f ps, target %.1f ps, %d pad buffers" $root [dict get $arrivals $root] $target $pads]
    puts $line
    puts $report $line
}
close $report
if {$worst > 2 * $scan_pad_tolerance + $scan_pad_step} {
    error [format "scan_clock: a test input is %.1f ps off its target" $worst]
}

detailed_placement
check_placement

# Space the scan clock's nets like the functional tree's
puts "scan_clock: [space_clock_nets {scan_clk_*} $clock_ndr $clock_ndr_min_span] nets on rule $clock_ndr"

write_stage
