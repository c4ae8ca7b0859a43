# Top timing ECO on the routed database

source [file join [file dirname [info script]] .. common asap7.tcl]
set report_dir $::env(REPORT_DIR)
# The stage runs twice: as eco, and as eco2 on the first round's routed
# database (settings/eco2.tcl). Each round reports under its own name.
set eco_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "eco"}]
set eco_dir $report_dir/$eco_stage

# Extract the routed layout
# Extraction drops the router's patches from the database, so the routed
# input is extracted in a session of its own and only its parasitics are
# read here. They go into each scene ahead of its SDC: the port budgets
# count from the register nearest the mean clock arrival, which the SDC
# picks as it is read, and picked without the routed wires, shift mode's
# reference put the coefficient outputs 107 to 141 ps off sign-off's hold
# on top run 15.
proc start_extraction {db file} {
    global platform_dir report_dir eco_dir
    set script $eco_dir/extract.tcl
    set channel [open $script w]
    puts $channel "read_db $db"
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
    puts $channel "write_spef $file"
    puts $channel "close \[open $file.done w\]"
    close $channel
    file delete -force $file $file.done
    return [exec openroad -no_init -exit -threads [ord::thread_count] $script > $eco_dir/extract.log 2>@1 &]
}

# Wait for the extraction session; a session that ends without its mark
# has failed
proc wait_extraction {pid file} {
    global report_dir eco_dir
    for {set waited 0} {$waited < 3600} {incr waited 5} {
        if {[file exists $file.done]} {
            return
        }
        set state ""
        if {[file exists /proc/$pid/stat]} {
            catch {
                set channel [open /proc/$pid/stat]
                set state [lindex [split [read $channel]] 2]
                close $channel
            }
        }
        if {$state eq "" || $state eq "Z"} {
            after 5000
            if {[file exists $file.done]} {
                return
            }
            error "eco: the extraction session ended without writing $file (see $eco_dir/extract.log)"
        }
        after 5000
    }
    error "eco: the extraction session did not finish within an hour"
}

file mkdir $eco_dir
set stage_parasitics $eco_dir/before.spef
wait_extraction [start_extraction $::env(INPUT_DB) $stage_parasitics] $stage_parasitics

# Time scan shift beside the functional mode
# Shift holds scan_en high and clocks every flop from scan_clk, so its hold
# paths (scan hops, port inputs into the register file) differ from the
# functional ones, and sign-off times both.
set stage_modes [list func $::env(FLOW_SDC) shift [file join [file dirname $::env(FLOW_SDC)] columnar_agc.shift.sdc]]
source [file join [file dirname [info script]] .. common open.tcl]
# Global and detailed routing as in their own stages
source [file join [file dirname [info script]] settings groute.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] tree.tcl]
source [file join [file dirname [info script]] query.tcl]
source [file join [file dirname [info script]] strobe.tcl]
source [file join [file dirname [info script]] route_mend.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

if {![grt::have_routes]} {
    error "eco: the database has no global routes"
}

proc read_routed {file} {
    foreach scene [get_scenes] {
        read_spef -corner $scene $file
    }
}

# Read the extracted parasitics of the nets that the repair has not changed
# A net that a buffer splits keeps its extracted wire to the loads that it
# lost, and its new loads have no node in it. On top run 24's ECO the
# slew mend then saw the whole wire on the driver of each buffer that it
# put in, and added another in each round on the same two nets. Nets
# whose pins differ from the extracted ones are left out of the file that
# is read, and keep the placement estimate made before it.
proc filter_spef {in out skip} {
    set input [open $in]
    set output [open $out w]
    fconfigure $input -buffersize 1048576
    fconfigure $output -buffersize 1048576
    set names [dict create]
    set in_map 0
    set in_net 0
    set dropping 0
    set dropped 0
    while {[gets $input line] >= 0} {
        if {$in_net && [string match {\*END*} $line]} {
            set in_net 0
            if {$dropping} {
                set dropping 0
                continue
            }
        }
        if {$dropping} continue
        if {$line eq "*NAME_MAP"} {
            set in_map 1
        } elseif {$in_map && [regexp {^(\*[0-9]+) (\S+)$} $line -> id name]} {
            # The file escapes the hierarchy's dots as well as the brackets
            # (gen_carrier\[2\]\.u_power_sync/_095_), the database only
            # the brackets, so names are compared without escapes
            dict set names $id [string map {\\ {}} $name]
        } elseif {[string match {\**} $line]} {
            set in_map 0
        }
        if {[string match {\*D_NET *} $line]} {
            set in_net 1
            set id [lindex [split $line] 1]
            if {![dict exists $names $id]} {
                error "eco: net $id of $in is not in its name map"
            }
            if {[dict exists $skip [dict get $names $id]]} {
                set dropping 1
                incr dropped
                continue
            }
        }
        puts $output $line
    }
    close $input
    close $output
    if {$in_net} {
        error "eco: $in ends inside a net"
    }
    if {![dict size $names]} {
        error "eco: $in has no name map"
    }
    return $dropped
}

proc read_routed_current {file} {
    global block signal_pins_before clock_pins_before eco_dir eco_estimate_changed
    if {!$eco_estimate_changed} {
        read_routed $file
        return
    }
    set skip [dict create]
    dict for {name pins} [dict merge $signal_pins_before $clock_pins_before] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [lsort [lmap iterm [$net getITerms] {iterm_name $iterm}]] ne $pins} {
            dict set skip [string map {\\ {}} $name] 1
        }
    }
    if {![dict size $skip]} {
        read_routed $file
        return
    }
    set current $eco_dir/current.spef
    set dropped [filter_spef $file $current $skip]
    read_routed $current
    puts "eco: [dict size $skip] nets changed, $dropped of them left out of the extracted parasitics and estimated from placement"
}

proc report_eco_timing {stage} {
    global report_dir eco_dir
    sta::worst_slack_cmd max
    foreach scene [get_scenes] {
        puts [format "timing: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $stage $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
    report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $report_dir/$stage.setup.rpt
    report_checks -path_delay min -scenes [get_scenes] -group_path_count 5 -digits 1 > $report_dir/$stage.hold.rpt
    report_tns -digits 1 >> $report_dir/$stage.setup.rpt
}

# Registers other than clock gates and macros
proc register_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Slow-corner clock arrivals at the clock plan's groups
# The register means sample every few registers in name order, which is
# enough to show a shift of the whole tree.
proc report_clock_groups {stage} {
    global block eco_clock_sample_step clock_groups_before
    set pins [dict create]
    for {set k 0} {$k < 8} {incr k} {
        dict set pins "gate $k" "[[gate_of [instance u_lane$k] core_clk] getName]/CLK"
    }
    foreach table [lsort -command compare_names [instances_of fakeram7_256x256]] {
        dict set pins "gate tables" "[[gate_of $table clk] getName]/CLK"
    }
    for {set k 0} {$k < 8} {incr k} {
        dict set pins "lane $k" u_lane$k/core_clk
    }
    set times [dict create]
    dict for {label pin} $pins {
        dict set times $label [arrival $pin core_clk]
    }

    set sums [dict create core_clk 0.0 axi_clk 0.0]
    set counts [dict create core_clk 0 axi_clk 0]
    set registers [lsort -command compare_names [lmap inst [$block getInsts] {expr {[register_cell $inst] ? $inst : [continue]}}]]
    for {set k 0} {$k < [llength $registers]} {incr k $eco_clock_sample_step} {
        set inst [lindex $registers $k]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        dict for {clock arrival} [slow_arrivals "[$inst getName]/CLK"] {
            if {[dict exists $sums $clock]} {
                dict set sums $clock [expr {[dict get $sums $clock] + $arrival}]
                dict incr counts $clock
            }
        }
    }
    dict for {clock count} $counts {
        if {!$count} {
            error "eco: no sampled register has a $clock arrival"
        }
        dict set pins "$clock registers" "$count of [llength $registers] registers"
        dict set times "$clock registers" [expr {[dict get $sums $clock] / $count}]
    }

    dict for {label time} $times {
        set line [format "clock: %s %-20s %8.1f ps  %s" $stage $label $time [dict get $pins $label]]
        if {[info exists clock_groups_before]} {
            append line [format ", %+.1f ps from before" [expr {$time - [dict get $clock_groups_before $label]}]]
        }
        puts $line
    }
    return $times
}

# Nets of the clock network, by name
# STA's clock network holds every net that a functional clock reaches.
# The scan clock is held low in this mode, and the divider only becomes
# axi_clk at its root mux, so the tree is also walked from the clock ports
# through every cell but registers and macros, and the divider's output
# net is taken from the generated clock's root cell.
proc clock_network_nets {} {
    global block
    set found [dict create]
    foreach net [sta::find_all_clk_nets] {
        dict set found [$net getName] 1
    }
    set timed [dict size $found]

    # Start from the clock ports, those of the scan clock included: a port
    # that STA times as a clock, or whose port buffer drives a clock net
    set nets {}
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {[$term getIoType] ne "INPUT" || $net eq "NULL"} continue
        if {[dict exists $found [$net getName]]} {
            lappend nets $net
            continue
        }
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
            set output [$inst getFirstOutput]
            if {[llength $inputs] == 1 && $output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                lappend nets $net
                break
            }
        }
    }
    set walked [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $walked [$net getName]]} continue
            dict set walked [$net getName] 1
            foreach iterm [loads_of $net] {
                set inst [$iterm getInst]
                if {[register_cell $inst] || [[$inst getMaster] isBlock]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }

    set divided 0
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} continue
        foreach source [get_property $clock sources] {
            set root [sta::sta_to_db_pin $source]
            if {$root eq "NULL" || $root eq ""} continue
            foreach input [[$root getInst] getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                lassign [register_behind [$input getNet] 4] register chain
                if {$register eq ""} continue
                foreach net $chain {
                    dict set walked [$net getName] 1
                    incr divided
                }
            }
        }
    }
    set walked_only [llength [lmap name [dict keys $walked] {expr {[dict exists $found $name] ? [continue] : $name}}]]
    set found [dict merge $found $walked]
    puts "eco: [dict size $found] clock nets, $timed in STA's clock network, $walked_only more on the tree's walk ($divided from the divider)"
    return $found
}

# Location, orientation and master of every instance
proc instance_states {} {
    global block
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $states
}

# Pins of each net, by name
proc net_pins {names} {
    global block
    set pins [dict create]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        dict set pins $name [lsort [lmap iterm [$net getITerms] {iterm_name $iterm}]]
    }
    return $pins
}

# Route globally again
# Repair re-estimates each net that it changes from the global routes, and
# those kept in the routed database miss pins of some nets (RSZ-0074 on top
# run 9), so fresh ones are made. Every signal net is routed again in
# detail from them below, so the worst nets go to the upper layers by
# their wire resistance, as in the global routing stage. Top run 24's ECO
# routed without that, and lane
# 0's response level, 363 um on M6 before, came back on M2 and M3 behind
# three new wire buffers (-16.9 ps before the ECO, -109.0 ps at sign-off).
global_route -congestion_iterations $groute_iterations -allow_congestion \
    -resistance_aware -critical_nets_percentage $critical_nets_percentage

report_eco_timing ${eco_stage}_before
set clock_groups_before [report_clock_groups ${eco_stage}_before]

# Balance the clock at the port registers
# Sign-off wants every register at a port within 5% of the period of its
# clock's mean arrival there. The routed tree left the output bank's two
# groups apart (top run 9: core_clk's DFE registers at 752 ps mean, the
# coefficient registers at 838 ps, 784 to 899), so each leaf buffer that
# drives port registers of the clocks that the settings name is padded
# towards the latest leaf's mean. The pads are reckoned once, on the
# extracted parasitics, at their nominal delay. On top run 10 they left
# sign-off's port registers further apart, so the settings name no clock
# for now (settings/eco.tcl).
proc port_registers {} {
    global eco_port_exclude
    set found [dict create]
    set inputs [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] in $eco_port_exclude ? [continue] : $port}}]
    set pins [concat [get_fanout -from $inputs -endpoints_only -flat -trace_arcs timing] \
        [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs timing]]
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {[register_cell $inst]} {
            dict set found [$inst getName] $inst
        }
    }
    return [dict values $found]
}

proc balance_port_clocks {} {
    global block eco_port_clocks eco_clock_pad_buffer eco_clock_pad_step eco_port_spread_share report_dir eco_dir
    set registers [port_registers]
    # Reading the parasitics left the arrivals to be found
    sta::worst_slack_cmd max
    set report [open $eco_dir/port_clocks.rpt w]
    set line "eco: [llength $registers] port registers"
    puts $line
    puts $report $line
    foreach clock $eco_port_clocks {
        # Port registers of this clock by the buffer that drives their clock pin
        set leaves [dict create]
        set arrivals {}
        foreach inst $registers {
            # The kit's registers take their clock on CLK
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL"} {
                error "eco: port register [$inst getName] has no CLK pin"
            }
            set times [slow_arrivals "[$inst getName]/[[$clock_pin getMTerm] getName]"]
            if {![dict exists $times $clock]} continue
            set arrival [dict get $times $clock]
            lappend arrivals $arrival
            set driver [[$clock_pin getNet] getFirstOutput]
            dict lappend leaves [[$driver getInst] getName] $arrival
        }
        if {![llength $arrivals]} {
            error "eco: $clock reaches no port register"
        }
        set means [dict map {leaf times} $leaves {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
        # Sign-off allows 5% of the period either side of the mean, so the
        # leaves need to lie within a share of twice that below the latest
        set period [get_property [get_clocks $clock] period]
        if {![string is double -strict $period] || $period < 100} {
            error "eco: $clock has a period of '$period', not one in ps"
        }
        set target [expr {[tcl::mathfunc::max {*}[dict values $means]] - $eco_port_spread_share * 0.1 * $period}]
        set line [format "eco: %s %d port registers on %d leaves, %.1f to %.1f ps, mean %.1f ps; leaves padded up to %.1f ps" \
            $clock [llength $arrivals] [dict size $leaves] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $target]
        puts $line
        puts $report $line
        dict for {leaf mean} $means {
            set count [expr {int(($target - $mean) / $eco_clock_pad_step + 0.5)}]
            if {$count <= 0} continue
            set inst [$block findInst $leaf]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master]} {
                set line [format "eco: %s leaf %s (%s) at %.1f ps is no buffer and is left" $clock $leaf $master $mean]
                puts $line
                puts $report $line
                continue
            }
            pad_pin [$inst findITerm A] $count eco_clk_pad_$leaf {*}[location_of $inst]
            set sinks [llength [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
            set line [format "eco: %s leaf %s at %.1f ps, %d of its %d sinks at ports, %d pads" \
                $clock $leaf $mean [llength [dict get $leaves $leaf]] $sinks $count]
            puts $line
            puts $report $line
        }
    }
    close $report
}

# Pad buffers in front of a pin, at a point in um, of the clock pad buffer
# or the master given
# A name in use takes the next free number: a later round may pad a pin
# that an earlier round padded (top run 27's fourth round stopped on the name of
# a skew pad that the third round had put at u_regs/tbl_data[212]).
proc pad_pin {iterm count prefix x y {master ""}} {
    global block eco_clock_pad_buffer
    if {$master eq ""} {
        set master $eco_clock_pad_buffer
    }
    set k 1
    for {set made 0} {$made < $count} {incr made} {
        while {[$block findInst ${prefix}_$k] ne "NULL" || [$block findNet ${prefix}_${k}_out] ne "NULL"} {
            incr k
        }
        set pad [add_buffer $master ${prefix}_$k [$iterm getNet] $x $y]
        move_pins [list $iterm] [[$pad findITerm Y] getNet]
    }
}

# Strobe nets, and the nets of the strobe ports ahead of their port buffers
proc strobe_net {net} {
    if {[odb::dbBoolProperty_find $net strobe_path] ne "NULL"} {
        return 1
    }
    foreach term [$net getBTerms] {
        if {[string match re_sos* [$term getName]]} {
            return 1
        }
    }
    return 0
}

# Give each strobe's other loads a buffer beside its gate
# The port buffer drives the wire across the lane to the enable logic
# beside the gate. Its other loads, the lane's strobe pin and the gate
# control's armed logic, hung on the same wire: on top run 24 lane 1's
# strobe net ran 240 um on M6 and M7 to its three loads, and the strobe
# met its gate by -6.8 ps at sign-off against +30 ps. They move to a
# buffer that stands beside the path's first cell after the port buffer,
# so the port buffer drives the wire to the gate alone. The new net is
# no strobe net, so hold repair may delay it.
proc split_strobe_loads {} {
    global block eco_strobe_side_buffer
    set master [[ord::get_db] findMaster $eco_strobe_side_buffer]
    if {$master eq "NULL"} {
        error "eco: no master $eco_strobe_side_buffer"
    }
    set split 0
    for {set k 0} {$k < 8} {incr k} {
        set gate [gate_of [instance u_lane$k] core_clk]
        lassign [strobe_path_cells $k $gate eco] port_cell next
        set port_net [[$port_cell findITerm Y] getNet]
        set others [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] && [$iterm getInst] ne $next ? $iterm : [continue]}}]
        set sides [lmap iterm $others {expr {[string match eco_strobe_side_* [[$iterm getInst] getName]] ? $iterm : [continue]}}]
        if {[llength $sides] && [llength $sides] == [llength $others]} {
            puts "eco: re_sos$k port buffer [$port_cell getName] drives [$next getName] and the side buffer of an earlier round"
            continue
        }
        if {[llength $sides]} {
            # Loads that came back onto the port net go behind the side buffer
            set rest [lmap iterm $others {expr {[lsearch -exact $sides $iterm] >= 0 ? [continue] : $iterm}}]
            move_pins $rest [[[[lindex $sides 0] getInst] findITerm Y] getNet]
            puts "eco: re_sos$k [llength $rest] loads of [$port_net getName] moved behind the side buffer of an earlier round"
            continue
        }
        if {![llength $others]} {
            puts "eco: re_sos$k port buffer [$port_cell getName] drives [$next getName] alone"
            continue
        }
        set name eco_strobe_side_$k
        set inst [odb::dbInst_create $block $master $name]
        if {$inst eq "NULL"} {
            error "eco: cannot create $name"
        }
        set output [odb::dbNet_create $block ${name}_out]
        [$inst findITerm A] connect $port_net
        [$inst findITerm Y] connect $output
        move_pins $others $output
        lassign [$next getLocation] x y
        $inst setLocation [expr {$x - [$master getWidth]}] $y
        $inst setPlacementStatus PLACED
        incr split
        puts "eco: re_sos$k [llength $others] loads of [$port_net getName] moved to $name beside [$next getName]"
    }
    return $split
}

# Take the buffers that hold repair put on strobe nets off again
# Hold repair works with the strobe nets freed (repair_timing stops on
# held nets, see query.tcl). On top run 24 it put a BUFx2 between re_sos5
# and its port buffer, and a second one, 70 um from the loads, on the
# wire across the lane, and the armed register missed setup by -185.7 ps
# at sign-off. Each new buffer whose input or output is a strobe net goes;
# its loads return to its input net. The armed registers' hold is then
# left to the mend at their own pins below, and the lane's strobe pin
# hangs behind the side buffer.
proc strip_strobe_buffers {before} {
    global block
    set removed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] || [string match eco_strobe_side_* $name]} continue
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL"} continue
        if {![strobe_net $input] && ![strobe_net $output]} continue
        if {[llength [$output getBTerms]]} {
            error "eco: buffer $name drives a port"
        }
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[odb::dbBoolProperty_find $output strobe_path] ne "NULL" && [odb::dbBoolProperty_find $input strobe_path] eq "NULL"
            && ![llength [$input getBTerms]]} {
            odb::dbBoolProperty_create $input strobe_path 1
        }
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        move_pins $loads $input
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        lappend removed $name
    }
    puts "eco: [llength $removed] buffers taken off strobe nets: [join $removed {, }]"
    return [llength $removed]
}

# Record the clock nets and the placement before repair
set clock_nets [clock_network_nets]
set clock_pins_before [net_pins [dict keys $clock_nets]]
# Pins of the signal nets as extracted: a net whose pins change takes its
# parasitics from placement (read_routed_current)
set signal_pins_before [net_pins [lmap net [$block getNets] {expr {[$net isSpecial] || [dict exists $clock_nets [$net getName]] ? [continue] : [$net getName]}}]]
set states_before [instance_states]

# Bring core_clk's port registers within reach of the clock's mean
# Sign-off wants every port register within 5% of the period of its
# clock's mean arrival over all its registers. On top run 24 the output
# bank's DFE words hung on the tree of gate 7's ungated flops, whose leaf
# balancing had put two pad buffers in front of each of their leaves, and
# 93 of 606 port registers lay over the limit at SS (DFE words up to
# 47 ps late, armed[7] 71 ps late, the axi_phase flop 54 ps early). A
# late register's leaf loses pad buffers, nearest the leaf first, until
# the register lies eco_port_guard inside the limit; an early register's
# leaf buffer takes pad buffers in front of it, where the leaf drives
# port registers only. A leaf is changed only where every register on it
# keeps the setup (late) or hold (early) slack that the change costs, with
# the repair margin.
proc clock_mean {clock} {
    global block
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![register_cell $inst] || [$inst findITerm CLK] eq "NULL"} continue
        set times [slow_arrivals "[$inst getName]/CLK"]
        if {[dict exists $times $clock]} {
            set sum [expr {$sum + [dict get $times $clock]}]
            incr count
        }
    }
    if {!$count} {
        error "eco: no register has a $clock arrival"
    }
    return [list [expr {$sum / $count}] $count]
}

proc pads_before {leaf} {
    set pads {}
    set net [[$leaf findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clk_pad_* [[$driver getInst] getName]]} break
        set pad [$driver getInst]
        if {[llength [loads_of $net]] != 1} break
        lappend pads $pad
        set net [[$pad findITerm A] getNet]
    }
    return $pads
}

proc worst_slack {iterms kind} {
    set worst ""
    foreach iterm $iterms {
        set inst [$iterm getInst]
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [[$term getMTerm] getName] eq "CLK" || [$term getNet] eq "NULL"} continue
            set slack [get_property [sta::find_pin [iterm_name $term]] [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
            if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    return [expr {$worst eq "" ? 1e9 : $worst}]
}

# A cell's master swapped, and a buffer put between a driver and its loads,
# in the database itself. The resizer's replace_cell and insert_buffer
# stopped on EST-0104 (inconsistent parasitics state) once a placement
# estimate had been made in the session, in trials on top run 25's second
# round, and insert_buffer again at the first lane reset pad of top run
# 37's third round (the cause inside the resizer was not traced); the
# database's own calls reach the timer as well, and the round estimates
# the changed nets afterwards. No buffer of the script goes in by
# insert_buffer.
proc swap_master {inst master} {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL" || ![$inst swapMaster $found]} {
        error "eco: cannot make [$inst getName] a $master"
    }
}

# The tree's add_buffer places the buffer and names its output net; the
# net carries data here.
proc buffer_loads {net loads master prefix x y} {
    global block eco_buffer_count
    if {![info exists eco_buffer_count]} {
        set eco_buffer_count 0
    }
    while {[$block findInst ${prefix}_$eco_buffer_count] ne "NULL" || [$block findNet ${prefix}_${eco_buffer_count}_out] ne "NULL"} {
        incr eco_buffer_count
    }
    set inst [add_buffer $master ${prefix}_$eco_buffer_count $net $x $y]
    set output [[$inst findITerm Y] getNet]
    $output setSigType SIGNAL
    move_pins $loads $output
    return $inst
}

proc cell_flavour {master flavour} {
    if {![regexp {^(.*)_ASAP7_75t_[A-Z]+$} $master -> base]} {
        return ""
    }
    return ${base}_ASAP7_75t_$flavour
}

proc usable_master {name} {
    global dont_use_cells
    if {$name eq "" || [[ord::get_db] findMaster $name] eq "NULL"} {
        return 0
    }
    foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

# Pads of a late leaf in a faster flavour
# On top run 26 the DFE words' leaves lay 1 to 8 ps past the aim behind one
# pad buffer of 26 to 27 ps whose removal their 20 to 32 ps of setup slack
# could not pay; sign-off then read them up to 4.4 ps over the limit. The
# pads take eco_port_pad_flavour, nearest the leaf first, while the gain,
# timed after each swap, stays within the sinks' setup slack less the
# margin. Returns 1 where the gain covers the excess; swaps that leave it
# short are undone.
proc quicken_pads {clock leaf pads excess slack report} {
    global eco_port_pad_flavour eco_setup_margin
    set name [$leaf getName]
    set before [arrival "$name/A" $clock]
    set done {}
    foreach pad $pads {
        set master [[$pad getMaster] getName]
        set fast [cell_flavour $master $eco_port_pad_flavour]
        if {$fast eq $master || ![usable_master $fast]} continue
        swap_master $pad $fast
        lappend done [list $pad $master]
        sta::worst_slack_cmd max
        set gain [expr {$before - [arrival "$name/A" $clock]}]
        if {$gain >= $excess} break
    }
    set gain [expr {[llength $done] ? $before - [arrival "$name/A" $clock] : 0.0}]
    if {![llength $done] || $gain < $excess || $slack < $gain + $eco_setup_margin} {
        foreach entry $done {
            swap_master {*}$entry
        }
        sta::worst_slack_cmd max
        set line [format "eco: %s leaf %s: %d pads in %s worth %.1f ps of %.1f ps, setup slack %.1f ps: left" \
            $clock $name [llength $done] $eco_port_pad_flavour $gain $excess $slack]
        puts $line
        puts $report $line
        return 0
    }
    set line [format "eco: %s leaf %s: %d pads in %s, %.1f ps earlier" $clock $name [llength $done] $eco_port_pad_flavour $gain]
    puts $line
    puts $report $line
    return 1
}

# A buffer taken out, its loads back on its input net
proc remove_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads [loads_of $output]
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    move_pins $loads $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Buffers that drive nothing once their last load has moved, up the chain;
# a net that reaches a port is kept
proc prune_unloaded {net} {
    set count 0
    while {$net ne "NULL" && ![llength [loads_of $net]] && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} break
        set input [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr count
        set net $input
    }
    return $count
}

# A late port register hung higher up its tree
# On top run 26 armed[7] read 74.8 ps after core_clk's mean at sign-off
# (the limit is 40.7 ps) on a leaf with no pad in front. Its clock pin
# moves up the chain of buffers that feeds it, never past a cell that is
# no buffer (a gate or the clock's source), to the first net whose arrival
# lies eco_port_wire before the aim; pad buffers at the register then bring
# it back towards the aim, each reckoned at eco_port_pad_delay. A register
# more than eco_port_rehang_near from the buffer that it hangs beside gets
# a driver there: on top run 27 armed[7] hung 141 um from it on a bare
# wire, which read 61.5 ps and 185 ps of slew at its clock pin at FF.
# Where the register lies further than eco_port_rehang_span from the tap,
# drivers of the same master stand at equal steps along the line between
# them, no step longer than the span: on top run 35 re_ready[7] hung 138 um
# from its tap behind one driver read 183.8 ps of slew at its clock pin at
# TT. The register's setup slack pays for the move; the unmend and the path
# mend after this step take it back where hold allows.
proc rehang_register {clock inst excess upper lower report} {
    global eco_port_wire eco_port_pad_delay eco_port_rehang_depth eco_port_rehang_near eco_port_rehang_span \
        eco_port_driver eco_port_driver_delay dbu
    set pin [$inst findITerm CLK]
    set name [$inst getName]
    set now [arrival "$name/CLK" $clock]
    set net [$pin getNet]
    set found ""
    for {set depth 1} {$depth <= $eco_port_rehang_depth} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} break
        set input [$buffer findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set at [arrival "[$buffer getName]/A" $clock]
        if {$at + $eco_port_wire <= $upper} {
            set found [list [$input getNet] $at $buffer]
            break
        }
        set net [$input getNet]
    }
    if {$found eq ""} {
        set line [format "eco: %s register %s %.1f ps late at %.1f ps: no buffer up its tree within %d levels reaches %.1f ps, left" \
            $clock $name $excess $now $eco_port_rehang_depth $upper]
        puts $line
        puts $report $line
        return 0
    }
    lassign $found up at buffer
    lassign [location_of $inst] x y
    lassign [location_of $buffer] bx by
    # A register far from the tap gets a driver there for the wire to it
    set distance [expr {abs($x - $bx) + abs($y - $by)}]
    set far [expr {$distance > $eco_port_rehang_near}]
    set repeaters 0
    if {$far && $eco_port_rehang_span > 0} {
        set repeaters [expr {max(0, int(ceil($distance / $eco_port_rehang_span)) - 1)}]
    }
    set base [expr {$at + $eco_port_wire + ($far ? $eco_port_driver_delay * (1 + $repeaters) : 0.0)}]
    set count [expr {max(0, int(($upper - $base) / $eco_port_pad_delay))}]
    if {$base + $count * $eco_port_pad_delay < $lower} {
        incr count
    }
    set setup [worst_slack [list $pin] setup]
    # The buffer may be among those pruned below, so its name is read first
    set buffer_name [$buffer getName]
    set old [$pin getNet]
    move_pins [list $pin] $up
    set pruned [prune_unloaded $old]
    set tag [string map {/ _ \\ {} [ {} ] {} $ _ . _} $name]
    if {$far} {
        pad_pin $pin 1 eco_clk_rehang_driver_$tag $bx $by $eco_port_driver
        # Each later pad goes between the last one and the clock pin
        for {set step 1} {$step <= $repeaters} {incr step} {
            set share [expr {double($step) / ($repeaters + 1)}]
            pad_pin $pin 1 eco_clk_rehang_driver_$tag [expr {$bx + $share * ($x - $bx)}] [expr {$by + $share * ($y - $by)}] $eco_port_driver
        }
    }
    if {$count} {
        pad_pin $pin $count eco_clk_rehang_$tag $x $y
    }
    set line [format "eco: %s register %s %.1f ps late at %.1f ps, setup slack %.1f ps: hung on %s (%.1f ps at %s/A, %.0f um away) with %s%d pads, reckoned %.1f ps; %d buffers left without loads removed" \
        $clock $name $excess $now $setup [$up getName] $at $buffer_name $distance \
        [expr {$far ? "a driver at the tap, $repeaters on the way and " : ""}] $count [expr {$base + $count * $eco_port_pad_delay}] $pruned]
    puts $line
    puts $report $line
    return 1
}

# A hung register on the estimated wires: one pad more where it lies
# before the window, one less where it lies after it
proc settle_rehung {clock inst upper lower report} {
    global eco_clock_pad_buffer
    set name [$inst getName]
    set pin [$inst findITerm CLK]
    set at [arrival "$name/CLK" $clock]
    set action "kept"
    if {$at > $upper} {
        set driver [[[$pin getNet] getFirstOutput] getInst]
        # The driver at the tap stays: without it the wire is bare again
        if {[string match eco_clk_rehang_* [$driver getName]] && ![string match eco_clk_rehang_driver_* [$driver getName]]} {
            remove_buffer $driver
            set action "one pad removed"
        }
    } elseif {$at < $lower} {
        pad_pin $pin 1 eco_clk_rehang_extra_[string map {/ _ \\ {} [ {} ] {} $ _ . _} $name] {*}[location_of $inst]
        set action "one pad added"
    }
    set line [format "eco: %s register %s hung: %.1f ps on estimated wires against %.1f to %.1f ps, %s" $clock $name $at $lower $upper $action]
    puts $line
    puts $report $line
}

proc mend_port_clocks {pass} {
    global block eco_port_clock eco_port_guard eco_setup_margin eco_hold_margin eco_clock_pad_buffer eco_clock_pad_step eco_dir \
        eco_port_pad_flavour eco_port_rehang eco_port_rehang_excess
    set clock $eco_port_clock
    sta::worst_slack_cmd max
    lassign [clock_mean $clock] mean count
    set period [get_property [get_clocks $clock] period]
    set limit [expr {0.05 * $period}]
    set report [open $eco_dir/port_clock_mend.rpt [expr {$pass == 1 ? "w" : "a"}]]
    puts $report "pass $pass"
    set ports [dict create]
    set port_list [port_registers]
    foreach inst $port_list {
        dict set ports [$inst getName] 1
    }
    set line [format "eco: %s mean %.1f ps over %d registers, port registers within %.1f ps, aimed %.1f ps inside" $clock $mean $count $limit $eco_port_guard]
    puts $line
    puts $report $line
    # Port registers off the mean, by leaf buffer
    set late [dict create]
    set early [dict create]
    set early_registers [dict create]
    set late_registers [dict create]
    foreach inst $port_list {
        set pin [$inst findITerm CLK]
        set times [slow_arrivals "[$inst getName]/CLK"]
        if {![dict exists $times $clock]} continue
        set offset [expr {[dict get $times $clock] - $mean}]
        set leaf [[[$pin getNet] getFirstOutput] getInst]
        if {$offset > $limit - $eco_port_guard} {
            dict set late [$leaf getName] [expr {max($offset - $limit + $eco_port_guard, [expr {[dict exists $late [$leaf getName]] ? [dict get $late [$leaf getName]] : 0}])}]
            dict set late_registers $inst [expr {$offset - $limit + $eco_port_guard}]
        } elseif {$offset < -$limit + $eco_port_guard} {
            set shortfall [expr {-$limit + $eco_port_guard - $offset}]
            dict set early [$leaf getName] [expr {max($shortfall, [expr {[dict exists $early [$leaf getName]] ? [dict get $early [$leaf getName]] : 0}])}]
            dict set early_registers $inst $shortfall
        }
    }
    set removed 0
    set added 0
    set quickened 0
    set rehung {}
    dict for {name excess} $late {
        set leaf [$block findInst $name]
        set sinks [loads_of [[$leaf findITerm Y] getNet]]
        set pads [pads_before $leaf]
        set cut {}
        set gain 0.0
        foreach pad $pads {
            if {$gain >= $excess} break
            set delay [expr {[arrival "[$pad getName]/Y" $clock] - [arrival "[$pad getName]/A" $clock]}]
            lappend cut $pad
            set gain [expr {$gain + $delay}]
        }
        set slack [worst_slack $sinks setup]
        if {![llength $cut] || $gain < $excess || $slack < $gain + $eco_setup_margin} {
            set line [format "eco: %s leaf %s %.1f ps late, %d pad buffers in front worth %.1f ps, setup slack %.1f ps" \
                $clock $name $excess [llength $pads] $gain $slack]
            puts $line
            puts $report $line
            # Faster pads where they cover the excess, else the late
            # registers hang higher up the tree
            if {$eco_port_pad_flavour ne "" && [llength $pads]
                && [quicken_pads $clock $leaf $pads $excess $slack $report]} {
                incr quickened
                continue
            }
            if {$eco_port_rehang} {
                foreach iterm $sinks {
                    set inst [$iterm getInst]
                    if {![dict exists $late_registers $inst] || [dict get $late_registers $inst] <= $eco_port_rehang_excess} continue
                    if {[rehang_register $clock $inst [dict get $late_registers $inst] [expr {$mean + $limit - $eco_port_guard}] \
                             [expr {$mean - $limit + $eco_port_guard}] $report]} {
                        lappend rehung $inst
                    }
                }
            }
            continue
        }
        foreach pad $cut {
            remove_buffer $pad
            incr removed
        }
        set line [format "eco: %s leaf %s %.1f ps late, %d of its pad buffers removed (%.1f ps), setup slack %.1f ps" \
            $clock $name $excess [llength $cut] $gain $slack]
        puts $line
        puts $report $line
    }
    dict for {name shortfall} $early {
        set leaf [$block findInst $name]
        set sinks [loads_of [[$leaf findITerm Y] getNet]]
        set others [llength [lmap iterm $sinks {expr {[dict exists $ports [[$iterm getInst] getName]] ? [continue] : 1}}]]
        set slack [worst_slack $sinks hold]
        set count [expr {int(ceil($shortfall / $eco_clock_pad_step))}]
        if {$others} {
            # The leaf's other sinks keep their clock: each early port
            # register on it takes pad buffers at its own clock pin.
            foreach iterm $sinks {
                set inst [$iterm getInst]
                if {![dict exists $early_registers $inst]} continue
                set own [expr {int(ceil([dict get $early_registers $inst] / $eco_clock_pad_step))}]
                set own_slack [worst_slack [list $iterm] hold]
                if {$own_slack < $eco_clock_pad_step * $own + $eco_hold_margin} {
                    set line [format "eco: %s register %s %.1f ps early, hold slack %.1f ps: left" $clock [$inst getName] [dict get $early_registers $inst] $own_slack]
                    puts $line
                    puts $report $line
                    continue
                }
                pad_pin $iterm $own eco_clk_pad_[string map {/ _ \\ {} [ {} ] {} $ _ . _} [$inst getName]] {*}[location_of $inst]
                incr added $own
                set line [format "eco: %s register %s %.1f ps early on leaf %s with %d other sinks, %d pad buffers at its clock pin, hold slack %.1f ps" \
                    $clock [$inst getName] [dict get $early_registers $inst] $name $others $own $own_slack]
                puts $line
                puts $report $line
            }
            continue
        }
        if {$slack < $eco_clock_pad_step * $count + $eco_hold_margin} {
            set line [format "eco: %s leaf %s %.1f ps early, hold slack %.1f ps: left" $clock $name $shortfall $slack]
            puts $line
            puts $report $line
            continue
        }
        pad_pin [$leaf findITerm A] $count eco_clk_pad_$name {*}[location_of $leaf]
        incr added $count
        set line [format "eco: %s leaf %s %.1f ps early, %d pad buffers added, hold slack %.1f ps" $clock $name $shortfall $count $slack]
        puts $line
        puts $report $line
    }
    # The moved clock pins on placement estimates: a register that the
    # estimate puts outside its window takes a pad more or one less
    if {[llength $rehung]} {
        estimate_parasitics -placement
        read_routed_current $eco_dir/before.spef
        sta::worst_slack_cmd max
        foreach inst $rehung {
            settle_rehung $clock $inst [expr {$mean + $limit - $eco_port_guard}] [expr {$mean - $limit + $eco_port_guard}] $report
        }
    }
    close $report
    puts "eco: $clock port registers, pass $pass: $removed pad buffers removed, $added added, $quickened leaves with faster pads, [llength $rehung] registers hung higher"
    return [expr {$removed + $added + $quickened + [llength $rehung]}]
}

# Repair on the extracted parasitics
# Setup first, then hold with the setup margin kept; both stop after a
# bounded number of passes, since the routed top has thousands of
# endpoints near zero and each pass retimes the whole design.
global_route -start_incremental
hold_strobe_nets 0
split_strobe_loads
hold_strobe_nets 1

# Centre of an instance, in um
proc centre_of {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Mean of the centres of the instances of some pins, in um
proc centre_of_loads {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [centre_of [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Distance in um from a point to the segment between two others
proc segment_distance {x y x0 y0 x1 y1} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {$dx * $dx + $dy * $dy}]
    set t [expr {$length > 0 ? max(0.0, min(1.0, (($x - $x0) * $dx + ($y - $y0) * $dy) / $length)) : 0.0}]
    return [expr {hypot($x - $x0 - $t * $dx, $y - $y0 - $t * $dy)}]
}

# A point near the middle of the line between two points where a cell can
# stand: inside the core and clear of every block by eco_wire_halo, tried
# from the middle outwards to a third of the way from either end; "" where
# there is none
# On top run 28 seven of the fifth round's eleven half-way points fell
# inside a lane (a driver in one channel, its loads in the next), and
# legalization moved the buffers 14 to 30 um off the line, under the lane
# row.
proc free_point {x0 y0 x1 y1} {
    global block dbu eco_wire_halo eco_block_boxes
    if {![info exists eco_block_boxes]} {
        set eco_block_boxes {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend eco_block_boxes [list [expr {[$box xMin] / double($dbu) - $eco_wire_halo}] [expr {[$box yMin] / double($dbu) - $eco_wire_halo}] \
                [expr {[$box xMax] / double($dbu) + $eco_wire_halo}] [expr {[$box yMax] / double($dbu) + $eco_wire_halo}]]
        }
    }
    set core [$block getCoreArea]
    set left [expr {[$core xMin] / double($dbu) + $eco_wire_halo}]
    set bottom [expr {[$core yMin] / double($dbu) + $eco_wire_halo}]
    set right [expr {[$core xMax] / double($dbu) - $eco_wire_halo}]
    set top [expr {[$core yMax] / double($dbu) - $eco_wire_halo}]
    foreach t {0.5 0.45 0.55 0.4 0.6 0.35 0.65} {
        set x [expr {$x0 + $t * ($x1 - $x0)}]
        set y [expr {$y0 + $t * ($y1 - $y0)}]
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
        set clear 1
        foreach box $eco_block_boxes {
            lassign $box a b c d
            if {$x >= $a && $x <= $c && $y >= $b && $y <= $d} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return [list $x $y]
        }
    }
    return {}
}

# Half-way buffers that stand off their line
# Top run 28's fifth round aimed seven of its eleven half-way buffers at
# points inside a lane (free_point now keeps them out), and legalization
# moved them 14 to 30 um off the line between driver and loads, under the
# lane row. Three of them stood on the worst path at sign-off (grant[6]
# into the engine's captures, -52.6 ps at SS). A half-way buffer further
# than eco_wire_stray from the line between its driver and the centre of
# its loads is taken out, its loads back on its input net.
proc strip_stray_wire_buffers {} {
    global block eco_wire_stray eco_dir
    set report [open $eco_dir/stray_wire_buffers.rpt w]
    set removed 0
    set kept 0
    foreach inst [$block getInsts] {
        if {![string match eco_wire_mend_* [$inst getName]]} continue
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        set loads [loads_of [[$inst findITerm Y] getNet]]
        if {$driver eq "NULL" || ![llength $loads]} {
            error "eco: half-way buffer [$inst getName] has no driver or no loads"
        }
        lassign [centre_of [$driver getInst]] dx dy
        lassign [centre_of_loads $loads] lx ly
        lassign [centre_of $inst] x y
        set off [segment_distance $x $y $dx $dy $lx $ly]
        set line [format "eco: half-way buffer %s at %.1f %.1f, %.1f um off the line from %.1f %.1f to %.1f %.1f" \
            [$inst getName] $x $y $off $dx $dy $lx $ly]
        if {$off > $eco_wire_stray} {
            remove_buffer $inst
            incr removed
            set line "$line: taken out"
        } else {
            incr kept
            set line "$line: kept"
        }
        puts $line
        puts $report $line
    }
    close $report
    puts "eco: $removed half-way buffers off their line taken out, $kept kept"
    return $removed
}
if {$eco_wire_stray > 0 && [strip_stray_wire_buffers]} {
    estimate_parasitics -placement
    read_routed_current $eco_dir/before.spef
    sta::worst_slack_cmd max
    puts "eco: after the stray half-way buffers, slow setup WNS [format %.1f [sta::worst_slack -max -scene slow]] ps"
}

# Gates that the routed tree clocks before their plan
# On top run 26 the engine's gate (gate 8 of the clock plan, planned at
# 355 ps in 330 to 380) read 339.5 ps routed at SS, and its own enable
# missed setup by 41.4 ps at SS, with engine captures behind it short by
# up to 23.9 ps. Each gate in eco_gate_aims whose enable misses setup
# takes one eco_gate_pad_buffer at its clock pin, and keeps it where the
# gate then lies no more than eco_gate_tolerance past its planned arrival;
# the aims are the plan's (flow/clock_plan.csv). The pad goes in before
# the port mend, which reads the clock's mean with it.
# On top run 27 the stage stopped with signal 11 in the timer's
# required-time search at the first path search after the unmend, in five
# attempts and one trial: with the gate pad after the unmend (with and
# without master swaps, with 8 threads and with 1, and with the wires
# estimated again after it) and without any gate pad. A trial with the pad
# first and a path search right after it passed that point. The cause is
# not known; the same steps in sessions of their own (4 and 8 threads,
# with and without incremental global routing) passed.
proc pad_gates_to_plan {} {
    global block eco_gate_aims eco_gate_tolerance eco_gate_pad_buffer eco_dir
    set report [open $eco_dir/gate_pads.rpt w]
    sta::worst_slack_cmd max
    foreach {name aim} $eco_gate_aims {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no gate $name"
        }
        set pin [$inst findITerm CLK]
        set before [arrival "$name/CLK" core_clk]
        set enable [get_property [sta::find_pin "$name/ENA"] slack_max]
        set line [format "eco: gate %s at %.1f ps against %.1f ps planned, enable setup slack %s ps" $name $before $aim $enable]
        if {$before >= $aim || ![string is double -strict $enable] || $enable >= 0} {
            puts "$line: left"
            puts $report "$line: left"
            continue
        }
        pad_pin $pin 1 eco_gate_pad_[string map {/ _ \\ {} [ {} ] {} $ _ . _} $name] {*}[location_of $inst] $eco_gate_pad_buffer
        sta::worst_slack_cmd max
        set at [arrival "$name/CLK" core_clk]
        if {$at > $aim + $eco_gate_tolerance} {
            remove_buffer [[[$pin getNet] getFirstOutput] getInst]
            set line [format "%s: a %s would put it at %.1f ps, left" $line $eco_gate_pad_buffer $at]
        } else {
            set line [format "%s: a %s at its clock pin, now %.1f ps, enable setup slack %.1f ps" $line $eco_gate_pad_buffer \
                $at [get_property [sta::find_pin "$name/ENA"] slack_max]]
        }
        puts $line
        puts $report $line
    }
    close $report
}
# Pins over the slew limit in any scene
proc slew_violators {} {
    global report_dir eco_dir
    set file $eco_dir/slew_violators.rpt
    report_check_types -max_slew -violators -no_line_splits > $file
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set pins [dict create]
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line] || [string match "-*" $line]
            || [string match "Scene*" $line] || [string match "Corner*" $line] || [string match "Mode*" $line]} continue
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
            error "eco: cannot read the slew report line '$line' ($file)"
        }
        dict set pins $pin 1
    }
    return [dict keys $pins]
}

# The same pins as timer pins and database pins, in pairs
proc slew_violator_pins {} {
    set pairs {}
    foreach name [slew_violators] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "eco: no pin $name in the slew report"
        }
        lappend pairs $pin [sta::sta_to_db_pin $pin]
    }
    return $pairs
}

# Mend clock nets over the slew limit
# The tree stage hangs each sink far from its leaf buffer on a path of its
# own from the leaf's net, so a leaf whose sinks lie in two far groups
# drives all their paths as one star: on top run 34 a BUFx16f drove 22
# far buffers, 8 of them about 130 um away, whose inputs read up to
# 0.369 ns of slew at sign-off, and the 8 registers behind them came 0.14
# ns late at FF and missed shift hold by up to 35.7 ps. The loads over the
# limit on such a net move to a buffer of the driver's master half way
# between the driver and their centre; the other loads keep the net. The
# new net joins the clock network, so that repair leaves its buffer alone.
proc mend_clock_slew {} {
    global clock_nets block eco_dir
    set nets [dict create]
    foreach {pin iterm} [slew_violator_pins] {
        if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]]} continue
        dict lappend nets [$net getName] $iterm
    }
    set added 0
    dict for {name loads} $nets {
        set loads [lsort -unique $loads]
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            puts "eco: clock net $name over the slew limit has no driver, left"
            continue
        }
        lassign [centre_of [$driver getInst]] dx dy
        lassign [centre_of_loads $loads] lx ly
        set master [[[$driver getInst] getMaster] getName]
        set k 1
        while {[$block findInst eco_clock_slew_$k] ne "NULL" || [$block findNet eco_clock_slew_${k}_out] ne "NULL"} {
            incr k
        }
        set buffer [add_buffer $master eco_clock_slew_$k $net [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]]
        set output [[$buffer findITerm Y] getNet]
        move_pins $loads $output
        dict set clock_nets [$output getName] 1
        incr added
        puts [format "eco: clock net %s: %d of its %d loads over the slew limit moved to %s (%s) at %.1f, %.1f um" \
            $name [llength $loads] [expr {[llength [loads_of $net]] + [llength $loads]}] [$buffer getName] $master \
            [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]]
    }
    puts "eco: $added clock buffers for slew"
    return $added
}
if {$eco_clock_slew && [mend_clock_slew]} {
    estimate_parasitics -placement
    read_routed_current $eco_dir/before.spef
}

# Take pad buffers off a clock's shared path
# The tree stage pads a clock's root ahead of a whole tree; where the tree
# below came out later than planned, taking pads off moves every sink of
# the tree by the same amount. eco_clock_unpad lists pairs of a pad name
# prefix and the number of pads to take off, the highest numbers first.
proc unpad_clock_roots {} {
    global block eco_clock_unpad
    set removed 0
    foreach {prefix count} $eco_clock_unpad {
        set pads {}
        foreach inst [$block getInsts] {
            if {[regexp "^[string map {. \\.} $prefix](\\d+)\$" [$inst getName] -> number]} {
                lappend pads [list $number $inst]
            }
        }
        if {[llength $pads] < $count} {
            error "eco: [llength $pads] pad buffers named ${prefix}N, fewer than the $count to take off"
        }
        set names {}
        foreach entry [lrange [lsort -integer -decreasing -index 0 $pads] 0 [expr {$count - 1}]] {
            set inst [lindex $entry 1]
            lappend names [$inst getName]
            remove_buffer $inst
            incr removed
        }
        puts "eco: [llength $pads] pad buffers named ${prefix}N, $count taken off: [join $names {, }]"
    }
    return $removed
}
if {[llength $eco_clock_unpad] && [unpad_clock_roots]} {
    estimate_parasitics -placement
    read_routed_current $eco_dir/before.spef
}

if {[llength $eco_gate_aims]} {
    pad_gates_to_plan
    puts "eco: after the gate pads, [llength [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $eco_setup_margin]] endpoints within the setup margin, slow setup WNS [format %.1f [sta::worst_slack -max -scene slow]] ps"
}
if {$eco_port_mend} {
    for {set pass 1} {$pass <= $eco_port_passes} {incr pass} {
        if {![mend_port_clocks $pass]} break
        # The changed clock nets on placement estimates for the next pass
        estimate_parasitics -placement
        read_routed_current $eco_dir/before.spef
    }
}

# Take delay buffers off endpoints that miss setup
# The first round's mend put up to six delay buffers in front of a
# register on placement estimates: on top run 25, armed[4] took six
# (173 ps at SS) and missed setup by 51.6 ps once routed. Where an endpoint
# misses setup behind a chain of the mend's buffers, they go one by one,
# nearest the pin first, while its hold slack keeps one buffer's worth
# over the margin.
proc unmend_setup {} {
    global eco_setup_margin eco_hold_margin eco_mend_setup_gain eco_mend_hold_cost unmended
    set removed 0
    set endpoints 0
    # The endpoints are taken before any change: a path end read after
    # a buffer is gone refers to deleted timing arcs
    set pins [lmap path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {$path_end pin}]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL"} continue
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
        set setup_before $setup
        set hold_before $hold
        set taken 0
        while {$setup < $eco_setup_margin && $hold - $eco_mend_hold_cost >= $eco_hold_margin} {
            set net [$iterm getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match *eco_hold_mend* [[$driver getInst] getName]] || [llength [loads_of $net]] != 1} break
            set buffer [$driver getInst]
            set input [[$buffer findITerm A] getNet]
            [$buffer findITerm A] disconnect
            [$buffer findITerm Y] disconnect
            move_pins [list $iterm] $input
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            set setup [expr {$setup + $eco_mend_setup_gain}]
            set hold [expr {$hold - $eco_mend_hold_cost}]
            incr taken
        }
        if {$taken} {
            dict set unmended [get_full_name $pin] 1
            incr endpoints
            incr removed $taken
            puts [format "eco: %s: %d delay buffers taken off, setup %.1f ps and hold %.1f ps before" \
                [get_full_name $pin] $taken $setup_before $hold_before]
        }
    }
    puts "eco: $removed delay buffers taken off $endpoints endpoints short of setup"
}
# Endpoints whose delay buffers the unmend took off; with
# eco_mend_spare_unmended the hold mend below puts none back there while
# their hold keeps eco_hold_margin (top run
# 32's eighth round: the unmend took two off capture_im[4] at -60.4 ps of
# setup, and the mend, on an estimate that read its setup well inside,
# put two back, -64.7 ps routed)
set unmended [dict create]
if {$eco_unmend} {
    unmend_setup
}

# Useful skew at registers that miss setup
# On top run 25 the engine's capture registers behind the arbiter's grant
# were clocked 67.6 ps before the grant register, with 17 to 47 ps of hold
# at FF and over 48 ps of setup on the paths that they launch. A register
# that misses setup takes pad buffers at its own clock pin, each worth
# eco_skew_pad_gain of setup at SS and costing eco_skew_pad_cost of hold at
# FF, as many as its hold slack (to the hold margin), the setup slack of
# the paths that it launches (to the setup margin) and eco_skew_max_pads
# allow. Port registers are left alone: their clock is held near the mean.

proc output_slack {inst} {
    set worst 1e9
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set slack [get_property [sta::find_pin [iterm_name $term]] slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc skew_setup {} {
    global eco_setup_margin eco_skew_hold_margin eco_skew_pad_gain eco_skew_pad_cost eco_skew_max_pads eco_dir
    set ports [dict create]
    foreach inst [port_registers] {
        dict set ports [$inst getName] 1
    }
    # Endpoints first, as in the unmend: the pads change the timing graph
    set pins [lmap path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {$path_end pin}]
    set report [open $eco_dir/skew_setup.rpt w]
    set seen [dict create]
    set padded 0
    set added 0
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $seen $name] || ![register_cell $inst] || [$inst findITerm CLK] eq "NULL"} continue
        dict set seen $name 1
        set clk [$inst findITerm CLK]
        set setup [worst_slack [list $clk] setup]
        set hold [worst_slack [list $clk] hold]
        set out [output_slack $inst]
        if {[dict exists $ports $name]} {
            set line [format "eco: skew %s setup %.1f ps: port register, left" $name $setup]
        } else {
            set need [expr {int(ceil(($eco_setup_margin - $setup) / $eco_skew_pad_gain))}]
            set by_hold [expr {int(floor(($hold - $eco_skew_hold_margin) / $eco_skew_pad_cost))}]
            set by_launch [expr {int(floor(($out - $eco_setup_margin) / $eco_skew_pad_gain))}]
            set count [expr {max(0, min($need, $by_hold, $by_launch, $eco_skew_max_pads))}]
            if {$count > 0} {
                pad_pin $clk $count eco_skew_pad_[string map {/ _ \\ {} [ {} ] {} $ _ . _} $name] {*}[location_of $inst]
                incr padded
                incr added $count
            }
            set line [format "eco: skew %s setup %.1f ps, hold %.1f ps, launched setup %.1f ps: %d pad buffers at its clock pin" \
                $name $setup $hold $out $count]
        }
        puts $line
        puts $report $line
    }
    close $report
    puts "eco: skew: $added pad buffers at $padded registers short of setup"
}
if {$eco_skew} {
    skew_setup
}

# Launch registers of paths short of setup, earlier by the pads before them
# On top run 27 the enables of gates 4 and 6 missed setup by 5.6 and 2.6
# ps at sign-off (run 29: 6.1 and 3.9 ps on the flow's routed timing).
# Each is launched on the falling edge by its gate's reset copy
# (reset_open[k]), whose own clock root hangs behind five BUFx2 pad
# buffers of about 21 ps each. A register that launches a path short of
# setup, is no port register, and is the only sink of a leaf with pad
# buffers (clk_pad_*) in front sheds those pads one at a time, nearest the
# leaf first, until the path keeps the margin; the gain stays within the
# setup slack at the register's own inputs and the hold slack of the
# paths that it launches, each less its margin.
# Worst slack in ps over every scene of the paths that a register launches,
# min (hold) or max (setup)
proc launch_slack {clock_pin delay} {
    set worst 1e9
    foreach scene [get_scenes] {
        foreach path_end [find_timing_paths -from [sta::find_pin $clock_pin] -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [$path_end slack] * 1e12)}]
        }
    }
    return $worst
}

# Launch registers of the endpoints short of setup margin, among the worst
# so many: clock pin name to its worst endpoint slack in ps and the number
# of those endpoints that it launches
proc short_launches {limit} {
    global eco_setup_margin
    set found [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max $eco_setup_margin] {
        # The startpoint is the register's output pin
        set iterm [sta::sta_to_db_pin [get_property $path_end startpoint]]
        if {$iterm eq "" || $iterm eq "NULL"} continue
        set iterm [[$iterm getInst] findITerm CLK]
        if {$iterm eq "NULL"} continue
        set start [iterm_name $iterm]
        set slack [expr {[$path_end slack] * 1e12}]
        if {[dict exists $found $start]} {
            lassign [dict get $found $start] worst count
            dict set found $start [list [expr {min($worst, $slack)}] [incr count]]
        } else {
            dict set found $start [list $slack 1]
        }
    }
    return $found
}

proc unpad_launch {} {
    global eco_setup_margin eco_hold_margin eco_dir
    set ports [dict create]
    foreach inst [port_registers] {
        dict set ports [$inst getName] 1
    }
    set report [open $eco_dir/unpad_launch.rpt w]
    # Worst endpoint slack of each launch register, before any change
    # (the database's names, whose brackets are escaped, find the pins)
    set starts [dict map {start entry} [short_launches 2000] {lindex $entry 0}]
    set removed 0
    set registers 0
    dict for {start slack} $starts {
        set iterm [sta::sta_to_db_pin [sta::find_pin $start]]
        set inst [$iterm getInst]
        if {![register_cell $inst] || [dict exists $ports [$inst getName]]} continue
        set leaf [[[$iterm getNet] getFirstOutput] getInst]
        set pads [expr {[llength [loads_of [$iterm getNet]]] == 1 ? [pads_before $leaf] : {}}]
        if {![llength $pads]} {
            puts $report [format "eco: launch %s at %.1f ps of setup: no leaf of its own with pads in front, left" $start $slack]
            continue
        }
        set clock [lindex [dict keys [slow_arrivals $start]] 0]
        set setup_in [worst_slack [list $iterm] setup]
        set hold_out [launch_slack $start min]
        set need [expr {$eco_setup_margin - $slack}]
        set room [expr {min($setup_in - $eco_setup_margin, $hold_out - $eco_hold_margin)}]
        set gain 0.0
        set cut {}
        foreach pad $pads {
            if {$gain >= $need} break
            set delay [expr {[arrival "[$pad getName]/Y" $clock] - [arrival "[$pad getName]/A" $clock]}]
            if {$gain + $delay > $room} break
            lappend cut $pad
            set gain [expr {$gain + $delay}]
        }
        foreach pad $cut {
            remove_buffer $pad
        }
        if {[llength $cut]} {
            incr registers
            incr removed [llength $cut]
        }
        set line [format "eco: launch %s at %.1f ps of setup, %d pads before its leaf: %d taken out (%.1f ps), input setup %.1f ps, launched hold %.1f ps" \
            $start $slack [llength $pads] [llength $cut] $gain $setup_in $hold_out]
        puts $line
        puts $report $line
    }
    close $report
    puts "eco: launch: $removed pad buffers taken out before $registers registers that launch paths short of setup"
    return $removed
}
if {$eco_unpad_launch && [unpad_launch]} {
    estimate_parasitics -placement
    read_routed_current $eco_dir/before.spef
    sta::worst_slack_cmd max
}

# Launch registers that start many paths short of setup, hung earlier
# A register that launches at least eco_launch_rehang_endpoints endpoints
# short of setup, and is no port register, hangs higher up its own chain
# of clock buffers (rehang_register) by what its worst path lacks to the
# setup margin, or less: its own inputs keep the setup margin, and the
# paths that it launches lose at most eco_launch_rehang_hold_debt of hold
# below zero, which the round's hold repair and mend, later in the round,
# take back on paths whose setup the move has eased. The move must gain
# at least 10 ps. On top run 36 the core logic's reset flop
# (core_logic_rst_n), clocked at 637.0 ps at SS where core_clk's mean over
# its sinks was 573.3 ps before the ECO (make check-insertion), launched
# the worst paths after the first ECO round: -80.9 ps at SS into carrier
# 7's power-word receivers.
proc rehang_launch {} {
    global eco_setup_margin eco_hold_margin eco_dir eco_port_pad_delay eco_launch_rehang_endpoints eco_launch_rehang_count \
        eco_launch_rehang_hold_debt
    set ports [dict create]
    foreach inst [port_registers] {
        dict set ports [$inst getName] 1
    }
    set report [open $eco_dir/rehang_launch.rpt w]
    set starts [dict create]
    set counts [dict create]
    dict for {start entry} [short_launches 5000] {
        dict set starts $start [lindex $entry 0]
        dict set counts $start [lindex $entry 1]
    }
    set hung 0
    foreach entry [lsort -real -index 1 [lmap {start slack} $starts {list $start $slack}]] {
        if {$hung >= $eco_launch_rehang_count} break
        lassign $entry start slack
        if {[dict get $counts $start] < $eco_launch_rehang_endpoints} continue
        set iterm [sta::sta_to_db_pin [sta::find_pin $start]]
        set inst [$iterm getInst]
        if {![register_cell $inst] || [dict exists $ports [$inst getName]]} continue
        set clock [lindex [dict keys [slow_arrivals $start]] 0]
        set now [arrival $start $clock]
        set need [expr {$eco_setup_margin - $slack}]
        set setup_in [worst_slack [list $iterm] setup]
        set hold_out [launch_slack $start min]
        set line [format "eco: launch %s: %d endpoints short of setup, worst %.1f ps, clock at %.1f ps; input setup %.1f ps, launched hold %.1f ps" \
            $start [dict get $counts $start] $slack $now $setup_in $hold_out]
        set gain [expr {min($need, $setup_in - $eco_setup_margin, $hold_out + $eco_launch_rehang_hold_debt)}]
        if {$gain < 10} {
            puts "$line: left"
            puts $report "$line: left"
            continue
        }
        set line [format "%s: hung earlier by %.1f ps" $line $gain]
        puts $line
        puts $report $line
        if {[rehang_register $clock $inst $gain [expr {$now - $gain}] [expr {$now - $gain - $eco_port_pad_delay}] $report]} {
            incr hung
        }
    }
    close $report
    puts "eco: launch rehang: $hung registers hung earlier"
    return $hung
}
# The step is new to the flow: an error in it is reported, and the round
# goes on from what the step changed before the error.
if {$eco_launch_rehang_count} {
    if {[catch {rehang_launch} hung]} {
        puts "eco: launch rehang stopped with an error: $hung"
        set hung 1
    }
    if {$hung} {
        estimate_parasitics -placement
        read_routed_current $eco_dir/before.spef
        sta::worst_slack_cmd max
    }
}

# Reset removal into the lanes in shift mode
# In shift mode scan_clk clocks both roots of every lane, and core_rst_n
# clears the first stage of the lane's power-meter reset synchronizer
# (u_power_meter/u_reset_sync/catch_n, an smp_clk flop) under a removal
# check against that clock. In func mode the clear is asynchronous to
# smp_clk and has no removal relation (constraints/agc_lane.func.sdc), so
# the lane's timing views, written in func mode, carry no check for it, and
# neither this stage's timer nor sign-off sees it. Flat timing of top run
# 30 with lane run 16 (make check-flat-timing) read it at -97.9 ps at SS
# and -62.6 ps at FF on lane 0, and on five lanes in all.
# eco_lane_reset_removal gives the lane's own part of the check by corner:
# how much later than the clock's late rise at the lane's smp_clk pin the
# reset's early rise must reach its core_rst_n pin. Each lane's core_rst_n pin
# takes delay buffers beside the driver of its net until the reset comes
# that much plus eco_lane_reset_margin later in both shift scenes, as long
# as the pin's functional setup slack keeps eco_setup_margin and the
# buffers' delay.
proc scene_arrival {pin_name scene clock side} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "eco: no pin $pin_name"
    }
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [split [$path tag]]
        if {[lindex $tag 1] ne $scene || [lindex $tag 3] ne $clock} continue
        set time [expr {[$path arrival] * 1e12}]
        set found [expr {$found eq "" ? $time : ($side eq "min" ? min($found, $time) : max($found, $time))}]
    }
    $paths finish
    if {$found eq ""} {
        error "eco: $pin_name has no $side arrival of $clock in scene $scene"
    }
    return $found
}

# How much later the reset must come at a lane's pin, in ps, by corner
proc lane_reset_need {lane} {
    global eco_lane_reset_removal eco_lane_reset_margin
    set need [dict create]
    dict for {corner part} $eco_lane_reset_removal {
        set scene shift_$corner
        set clock [scene_arrival $lane/smp_clk $scene scan_clk max]
        set reset [scene_arrival $lane/core_rst_n $scene scan_clk min]
        dict set need $corner [expr {$clock + $part + $eco_lane_reset_margin - $reset}]
    }
    return $need
}

proc pad_lane_resets {} {
    global block eco_lane_reset_removal eco_lane_reset_rounds eco_mend_buffer eco_setup_margin eco_dir
    set report [open $eco_dir/lane_resets.rpt w]
    set lanes [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] && [$inst findITerm core_rst_n] ne "NULL" ? [$inst getName] : [continue]}
    }]]
    if {![llength $lanes]} {
        error "eco: no lane with a core_rst_n pin"
    }
    # Delay of one buffer by corner, in ps: a first guess for BUFx2 beside
    # its driver, then what the buffers of the rounds so far gave
    set unit [dict create slow 15.0 fast 8.0]
    set added 0
    for {set round 1} {$round <= $eco_lane_reset_rounds} {incr round} {
        set padded [dict create]
        foreach lane $lanes {
            set pin $lane/core_rst_n
            set need [lane_reset_need $lane]
            set setup [get_property [sta::find_pin $pin] slack_max]
            set line [format "eco: lane reset %s round %d: %s, setup slack %.1f ps" $pin $round \
                [join [lmap {corner time} $need {format "%s %.1f ps short" $corner $time}] ", "] $setup]
            set count 0
            dict for {corner time} $need {
                if {$time > 0} {
                    set count [expr {max($count, int(ceil($time / [dict get $unit $corner])))}]
                }
            }
            if {!$count} {
                puts $report "$line: inside"
                continue
            }
            set room [expr {max(0, int(floor(($setup - $eco_setup_margin) / (1.05 * [dict get $unit slow]))))}]
            if {$room < $count} {
                set line "$line, room for $room of $count buffers"
                set count $room
            }
            puts $report "$line: $count delay buffers"
            puts "$line: $count delay buffers"
            if {!$count} continue
            set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
            lassign [centre_of [[[$iterm getNet] getFirstOutput] getInst]] x y
            for {set k 0} {$k < $count} {incr k} {
                buffer_loads [$iterm getNet] [list $iterm] $eco_mend_buffer eco_lane_reset $x $y
            }
            dict set padded $lane [list $count $need]
            incr added $count
        }
        if {![dict size $padded]} break
        # Time the new buffers and measure their delay
        estimate_parasitics -placement
        read_routed_current $eco_dir/before.spef
        sta::worst_slack_cmd max
        set gains [dict create]
        set count 0
        dict for {lane entry} $padded {
            lassign $entry number before
            incr count $number
            dict for {corner time} [lane_reset_need $lane] {
                set sum [expr {[dict exists $gains $corner] ? [dict get $gains $corner] : 0.0}]
                dict set gains $corner [expr {$sum + [dict get $before $corner] - $time}]
            }
        }
        dict for {corner gain} $gains {
            dict set unit $corner [expr {max(1.0, $gain / $count)}]
        }
        puts "eco: lane resets round $round: $count delay buffers before [dict size $padded] lanes, [join [lmap {corner time} $unit {format "%s %.1f ps" $corner $time}] ", "] a buffer"
    }
    foreach lane $lanes {
        set line [format "eco: lane reset %s/core_rst_n: %s, setup slack %.1f ps" $lane \
            [join [lmap {corner time} [lane_reset_need $lane] {format "%s %.1f ps short" $corner $time}] ", "] \
            [get_property [sta::find_pin $lane/core_rst_n] slack_max]]
        puts $line
        puts $report $line
    }
    close $report
    puts "eco: $added delay buffers in front of the lanes' core_rst_n pins"
    return $added
}
if {[dict size $eco_lane_reset_removal]} {
    pad_lane_resets
}

# Delay buffers of hold repair and of the mend, by name (eco_path_skip)
proc delay_buffer {inst} {
    global eco_path_skip
    set leaf [lindex [split [$inst getName] /] end]
    foreach pattern $eco_path_skip {
        if {[string match $pattern $leaf]} {
            return 1
        }
    }
    return 0
}

# Loads at the end of a chain of buffers, moved to the chain's head
# On top run 27 the engine gate's enable missed setup by 21.3 ps at SS
# (-31.0 ps on run 28): grant[7] reached the OR5 that makes the enable
# through four buffers of the grant's fan-out tree, at 414, 447, 394 and
# 365 um across the engine, 206 ps from the INVx6 at the register to the
# OR5's input, where the INVx6 stands 50 um from the OR5. A load pin on
# the data path of an endpoint short of setup, whose net hangs below a
# chain of at least eco_retap_chain buffers, moves to the net at the
# chain's head, where that net's driver is no clock cell or block and has
# fewer than eco_retap_fanout loads; one pin per path, the one below the
# longest chain. The moves are timed together on placement estimates. A
# move stays where its endpoint gains at least eco_retap_gain and the
# paths still on the chain's first buffer keep the setup margin or stay
# above the moved endpoint's new slack; buffers that are left without
# loads go.
proc chain_head {iterm} {
    global clock_nets eco_retap_depth
    set net [$iterm getNet]
    set count 0
    set first ""
    while {$count < $eco_retap_depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch] || [dict exists $clock_nets [$net getName]]} break
        # Delay buffers of hold repair and of the mend stay in the path
        if {[delay_buffer $inst]} break
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [dict exists $clock_nets [$input getName]] || [llength [$input getBTerms]]
            || [strobe_net $input] || [$input getFirstOutput] eq "NULL"} break
        set first $inst
        set net $input
        incr count
    }
    return [list $net $count $first]
}

proc retap_chain_loads {} {
    global block eco_setup_margin eco_retap_chain eco_retap_fanout eco_retap_gain eco_dir
    set report [open $eco_dir/retap.rpt w]
    set moves {}
    set taken [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
        set end [get_full_name [$path_end pin]]
        set best ""
        set best_count 0
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin is_port]} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK" || [$inst isDoNotTouch]} continue
            if {[dict exists $taken [iterm_name $iterm]]} continue
            lassign [chain_head $iterm] head count first
            if {$count < $eco_retap_chain || $count <= $best_count} continue
            set head_driver [[$head getFirstOutput] getInst]
            if {[[$head_driver getMaster] isBlock] || [llength [loads_of $head]] >= $eco_retap_fanout} continue
            set best [list $iterm [$iterm getNet] $head $first $end $count]
            set best_count $count
        }
        if {$best ne ""} {
            dict set taken [iterm_name [lindex $best 0]] 1
            lappend moves $best
        }
    }
    # Slacks before any move
    set before {}
    foreach move $moves {
        lassign $move iterm old head first end count
        set first_pin "[$first getName]/Y"
        lappend before [list [get_property [sta::find_pin $end] slack_max] [get_property [sta::find_pin $first_pin] slack_max]]
        move_pins [list $iterm] $head
    }
    if {![llength $moves]} {
        close $report
        puts "eco: retap: no load below a chain of $eco_retap_chain or more buffers on a path short of setup"
        return
    }
    estimate_parasitics -placement
    read_routed_current $eco_dir/before.spef
    sta::worst_slack_cmd max
    set kept {}
    set undone 0
    foreach move $moves slacks $before {
        lassign $move iterm old head first end count
        lassign $slacks end_before first_before
        set end_after [get_property [sta::find_pin $end] slack_max]
        set first_after [get_property [sta::find_pin "[$first getName]/Y"] slack_max]
        if {![string is double -strict $first_after]} {
            set first_after 1e9
        }
        set line [format "eco: retap %s below %d buffers from %s to %s: endpoint %s %.1f to %.1f ps, paths on %s %s to %s ps" \
            [iterm_name $iterm] $count [$old getName] [$head getName] $end $end_before $end_after [$first getName] $first_before $first_after]
        if {$end_after >= $end_before + $eco_retap_gain && ($first_after >= $eco_setup_margin || $first_after >= $end_after)} {
            lappend kept [$old getName]
            set line "$line: kept"
        } else {
            move_pins [list $iterm] $old
            incr undone
            set line "$line: undone"
        }
        puts $line
        puts $report $line
    }
    set pruned 0
    foreach name [lsort -unique $kept] {
        set old [$block findNet $name]
        if {$old ne "NULL"} {
            incr pruned [prune_unloaded $old]
        }
    }
    estimate_parasitics -placement
    read_routed_current $eco_dir/before.spef
    sta::worst_slack_cmd max
    set line [format "eco: retap: %d loads moved to the head of their buffer chain, %d undone, %d buffers left without loads removed; slow setup WNS %.1f ps" \
        [llength $kept] $undone $pruned [sta::worst_slack -max -scene slow]]
    puts $line
    puts $report $line
    close $report
}

# Loads that an earlier round moved to a chain's head, moved back
# The retap step judges a move on placement estimates, which read the
# changed nets far better than routed: on top run 31's sixth round, the
# move of eco_pin_mend_9/A to the head of mt_rsp_level[3]'s chain read
# +415.2 ps at lane 0's pin on the estimate and -128.9 ps routed, and the
# moves of two of the engine's capture selects onto grant[6]'s net to lane
# 6 left capture_im[4] at -73.4 ps routed, through the chain that the
# move had relieved (-11.6 ps before). The round named by eco_unretap
# reports its moves (retap.rpt in its report folder). On the routed
# timing that this stage starts from, each kept move whose moved pin, or
# the chain's first buffer, is short of eco_setup_margin and worse than
# before the move goes back to the net that it came from.
proc unretap_loads {} {
    global block report_dir eco_unretap eco_setup_margin eco_dir
    set file $report_dir/$eco_unretap/retap.rpt
    if {![file exists $file]} {
        error "eco: no retap report $file from round $eco_unretap"
    }
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set report [open $eco_dir/unretap.rpt w]
    set moves 0
    set undone 0
    foreach line $lines {
        if {$line eq "" || [string match "eco: retap: *" $line]} continue
        if {![regexp {^eco: retap (\S+) below \d+ buffers from (\S+) to (\S+): endpoint (\S+) (\S+) to \S+ ps, paths on (\S+) (\S+) to \S+ ps: (kept|undone)$} \
                  $line -> pin_name old_name head_name end end_before first_name first_before verdict]} {
            error "eco: unparsed line in $file: $line"
        }
        if {$verdict ne "kept"} continue
        incr moves
        set iterm [$block findITerm $pin_name]
        set old [$block findNet $old_name]
        set head [$block findNet $head_name]
        # A later step may have put a buffer between the head and the pin
        # (top run 31's seventh round: a slew mend buffer on grant[0]'s
        # net to lane 0, in front of the moved rebuffer33423)
        set between ""
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne $head_name} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set input [[[$driver getInst] findITerm A] getNet]
                if {$input ne "NULL" && [$input getName] eq $head_name} {
                    set between [$iterm getNet]
                }
            }
        }
        if {$iterm eq "NULL" || $old eq "NULL" || $head eq "NULL" || [$iterm getNet] eq "NULL" ||
            ([[$iterm getNet] getName] ne $head_name && $between eq "")} {
            set text "eco: unretap $pin_name: no longer on $head_name below $old_name, left"
            puts $text
            puts $report $text
            continue
        }
        set pin_slack [get_property [sta::find_pin $pin_name] slack_max]
        set first_pin [sta::find_pin $first_name/Y]
        set first_slack [expr {$first_pin eq "" || $first_pin eq "NULL" ? 1e9 : [get_property $first_pin slack_max]}]
        if {![string is double -strict $first_slack]} {
            set first_slack 1e9
        }
        set text [format "eco: unretap %s from %s back to %s: pin %.1f ps (endpoint %s %.1f ps before the move), chain %s %.1f ps (%.1f ps before)" \
            $pin_name $head_name $old_name $pin_slack $end $end_before $first_name $first_slack $first_before]
        if {($pin_slack < $eco_setup_margin && $pin_slack < $end_before) || ($first_slack < $eco_setup_margin && $first_slack < $first_before)} {
            move_pins [list $iterm] $old
            incr undone
            set text "$text: moved back"
            # The buffer between stays, without loads. (Top run 32's first
            # eighth-round attempt pruned it and stopped in the final
            # global routing; the second left it and stopped there too, so
            # the prune was not the cause.)
            if {$between ne ""} {
                set text "$text, the buffer between left in place without loads"
            }
        } else {
            set text "$text: kept"
        }
        puts $text
        puts $report $text
    }
    set text "eco: unretap: $undone of the $moves moves of round $eco_unretap moved back"
    puts $text
    puts $report $text
    close $report
    return $undone
}
if {$eco_unretap ne "" && [unretap_loads]} {
    estimate_parasitics -placement
    read_routed_current $eco_dir/before.spef
    sta::worst_slack_cmd max
}

if {$eco_retap_chain > 0} {
    retap_chain_loads
}

# The next stronger buffer or inverter, at least twice the drive, or ""
proc stronger_cell {master} {
    set sizes [dict create BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24} INV {1 2 3 4 5 6 8 11 13}]
    if {![regexp {^(BUF|INV)x([0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> kind size suffix]} {
        return ""
    }
    set list [dict get $sizes $kind]
    set now [string trimright $size f]
    foreach candidate [lrange $list [expr {[lsearch -exact $list $size] + 1}] end] {
        if {[string trimright $candidate f] >= 2 * $now || $candidate eq [lindex $list end]} {
            return ${kind}x${candidate}_$suffix
        }
    }
    return ""
}

# The next stronger drive of a cell's function in its flavour, or ""
# Buffers and inverters step as the slew mend does (stronger_cell); other
# cells take the next drive of the same name and flavour.
proc drive_of {whole part} {
    return [expr {$whole + ($part eq "" ? 0.0 : double("0.[string range $part 1 end]"))}]
}

proc stronger_drive {master} {
    global kit_drives
    set stronger [stronger_cell $master]
    if {$stronger ne ""} {
        return [expr {[usable_master $stronger] ? $stronger : ""}]
    }
    if {![info exists kit_drives]} {
        set kit_drives [dict create]
        foreach lib [[ord::get_db] getLibs] {
            foreach cell [$lib getMasters] {
                set name [$cell getName]
                if {[regexp {^(.+)x([0-9]+)(p[0-9]+)?f?_(ASAP7_75t_[A-Z]+)$} $name -> base whole part suffix]} {
                    dict lappend kit_drives $base/$suffix [list [drive_of $whole $part] $name]
                }
            }
        }
    }
    if {![regexp {^(.+)x([0-9]+)(p[0-9]+)?f?_(ASAP7_75t_[A-Z]+)$} $master -> base whole part suffix]
        || ![dict exists $kit_drives $base/$suffix]} {
        return ""
    }
    set drive [drive_of $whole $part]
    foreach entry [lsort -real -index 0 [dict get $kit_drives $base/$suffix]] {
        lassign $entry candidate name
        if {$candidate > $drive && [usable_master $name]} {
            return $name
        }
    }
    return ""
}

# Driver pins on the data path of a path end, launch register first
proc data_path_drivers {path_end} {
    set drivers {}
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_port]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[[$iterm getMTerm] getName] eq "CLK" && [register_cell $inst]} break
        if {[$iterm isOutputSignal]} {
            set drivers [linsert $drivers 0 $iterm]
        }
    }
    return $drivers
}

# Input pins on a path's data path at the far end of a long wire: over
# eco_path_wire_slew of slew where their driver's own output is under
# eco_path_slew, so that the wire, not the driver, makes the slew. On top
# run 27 the table data enables from tbl_done crossed 72 ps of wire from a
# BUFx16f into an INVx5 at 216 ps of slew (tbl_data[219], -22.1 ps); sizing
# the INVx5 up made the path slower.
proc far_path_loads {path_end} {
    global eco_path_slew eco_path_wire_slew clock_nets
    set found {}
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_port]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} continue
        set slew [get_property $pin slew_max]
        set drive [get_property [sta::find_pin [iterm_name $driver]] slew_max]
        if {![string is double -strict $slew] || ![string is double -strict $drive]} continue
        if {$slew > $eco_path_wire_slew && $drive < $eco_path_slew} {
            lappend found $iterm
        }
    }
    return $found
}

# Sizing along the paths that miss setup
# The stage's setup repair (repair_timing without buffering, since its
# buffer moves crashed on routed databases) left top run 25's engine
# captures behind chains of L and R flavour cells at 80 to 150 ps of slew:
# a BUFx2 and an AO22x1 into a long wire, and an AO22x2 at its strongest
# size driving 141 um of M6 and M7 at 148 ps. A repair_timing with buffer
# moves on run 25's final database crashed at its first pin swap. Each
# round here walks the worst path of every endpoint short of setup, and
# on each cell of its data path takes the SL flavour, a stronger drive of
# the same function where the output slew is over eco_path_slew, and a
# buffer beside a gate without a stronger drive whose output slew is over
# twice that. Changed nets then take placement estimates in place of
# their extracted wires, and the round's worst slack is reported.
proc mend_setup_paths {} {
    global eco_setup_margin eco_hold_margin eco_path_rounds eco_path_slew eco_path_buffer eco_path_flavour eco_path_skip \
        eco_dir block dbu clock_nets eco_path_wire_slew
    set report [open $eco_dir/path_mend.rpt w]
    for {set round 1} {$round <= $eco_path_rounds} {incr round} {
        set path_ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $eco_setup_margin]
        # Each stage with the endpoints whose worst paths run through it,
        # and the endpoints at lane pins
        set stages [dict create]
        set ends [dict create]
        set lane_pins {}
        set far_loads [dict create]
        foreach path_end $path_ends {
            set end [get_full_name [$path_end pin]]
            set iterm [sta::sta_to_db_pin [$path_end pin]]
            if {$iterm ne "" && $iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
                lappend lane_pins $iterm
            }
            foreach iterm [data_path_drivers $path_end] {
                set name [iterm_name $iterm]
                dict set stages $name $iterm
                dict lappend ends $name $end
            }
            if {$eco_path_wire_slew > 0} {
                foreach load [far_path_loads $path_end] {
                    dict set far_loads [iterm_name $load] $load
                }
            }
        }
        set swapped 0
        set sized 0
        set buffered 0
        set kept_back 0
        set plans {}
        # Decide on the timing before any change, then change
        dict for {name iterm} $stages {
            set inst [$iterm getInst]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$inst isDoNotTouch] || [dict exists $clock_nets [$net getName]]} continue
            # Delay buffers of hold repair and of the mend keep their cells
            if {[delay_buffer $inst]} continue
            set master [[$inst getMaster] getName]
            set slew [get_property [sta::find_pin $name] slew_max]
            set slew [expr {[string is double -strict $slew] ? $slew : 0.0}]
            lappend plans [list $inst $iterm $master $slew [lsort -unique [dict get $ends $name]]]
        }
        foreach plan $plans {
            lassign $plan inst iterm master slew end_names
            set target $master
            if {![register_cell $inst] && $slew > $eco_path_slew} {
                set stronger [stronger_drive $master]
                if {$stronger ne ""} {
                    set target $stronger
                }
            }
            set fast [cell_flavour $target $eco_path_flavour]
            if {$fast ne $target && [usable_master $fast]} {
                set target $fast
            }
            if {$target ne $master} {
                # A swap stays only where the worst of its endpoints gains
                # and the hold slack through the cell keeps the margin (or
                # what it had, if that was less)
                set end_pins [lmap end $end_names {sta::find_pin $end}]
                set pin [sta::find_pin [iterm_name $iterm]]
                set setup_before [tcl::mathfunc::min {*}[lmap end $end_pins {get_property $end slack_max}]]
                set hold_before [get_property $pin slack_min]
                if {![string is double -strict $hold_before]} {
                    set hold_before 1e9
                }
                swap_master $inst $target
                set setup_after [tcl::mathfunc::min {*}[lmap end $end_pins {get_property $end slack_max}]]
                set hold_after [get_property $pin slack_min]
                if {$setup_after <= $setup_before || ([string is double -strict $hold_after] && $hold_after < min($eco_hold_margin, $hold_before))} {
                    swap_master $inst $master
                    incr kept_back
                    puts $report [format "round %d: %s %s -> %s kept back (setup %.1f to %.1f ps, hold %s to %s ps)" \
                        $round [$inst getName] $master $target $setup_before $setup_after $hold_before $hold_after]
                    continue
                }
                if {[cell_flavour $master $eco_path_flavour] eq $target} {
                    incr swapped
                } else {
                    incr sized
                }
                puts $report [format "round %d: %s %s -> %s (slew %.1f ps, setup %.1f to %.1f ps)" \
                    $round [$inst getName] $master $target $slew $setup_before $setup_after]
            } elseif {![register_cell $inst] && $slew > 2 * $eco_path_slew
                      && ![string match BUF* $master] && ![string match INV* $master]} {
                set loads [loads_of [$iterm getNet]]
                if {![llength $loads]} continue
                set box [$inst getBBox]
                buffer_loads [$iterm getNet] $loads $eco_path_buffer eco_path_mend \
                    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                incr buffered
                puts $report [format "round %d: %s %s drives %d loads at %.1f ps: buffer beside it" $round [$inst getName] $master [llength $loads] $slew]
            }
        }
        # Loads at the far end of a long wire from a strong driver take a
        # buffer half way, with the other such loads of their net
        set wire_buffers 0
        set far_nets [dict create]
        dict for {name load} $far_loads {
            set net [$load getNet]
            if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
            dict lappend far_nets [$net getName] $load
        }
        dict for {name loads} $far_nets {
            set net [$block findNet $name]
            lassign [centre_of [[$net getFirstOutput] getInst]] dx dy
            lassign [centre_of_loads $loads] lx ly
            set point [free_point $dx $dy $lx $ly]
            if {![llength $point]} {
                puts $report [format "round %d: %d loads of %s %.0f um from its driver: no free point near half way (%.1f %.1f to %.1f %.1f), left" \
                    $round [llength $loads] $name [expr {abs($dx - $lx) + abs($dy - $ly)}] $dx $dy $lx $ly]
                continue
            }
            buffer_loads $net $loads $eco_path_buffer eco_wire_mend {*}$point
            incr wire_buffers
            puts $report [format "round %d: %d loads of %s %.0f um from its driver take a buffer half way" \
                $round [llength $loads] $name [expr {abs($dx - $lx) + abs($dy - $ly)}]]
        }
        # Lane pins at the end of a long wire
        # On top run 25, rsp_level[3]'s last buffer drove lanes 0 to 2 over
        # 290 um of M2 and M3, and lane 0's pin read 755.8 ps of slew and
        # -50.1 ps of setup; the lane's timing view sets no slew limit on
        # its inputs. A lane input pin that ends a path short of setup with
        # over twice the slew bar takes a buffer, with the other such lane
        # pins of its net, at their centre.
        # The lane pins were taken with the endpoints, before any change;
        # their nets are taken now, since a buffer beside a gate moves them.
        set pin_nets [dict create]
        foreach iterm $lane_pins {
            if {[$iterm getNet] eq "NULL"} continue
            dict set pin_nets [[$iterm getNet] getName] [$iterm getNet]
        }
        set pin_buffers 0
        dict for {name net} $pin_nets {
            set far {}
            set sum_x 0.0
            set sum_y 0.0
            foreach load [loads_of $net] {
                if {![[[$load getInst] getMaster] isBlock]} continue
                set slew [get_property [sta::find_pin [iterm_name $load]] slew_max]
                if {![string is double -strict $slew] || $slew <= 2 * $eco_path_slew} continue
                lappend far $load
                set box [$load getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                puts $report [format "round %d: %s on %s at %.1f ps of slew" $round [iterm_name $load] $name $slew]
            }
            if {![llength $far]} continue
            buffer_loads $net $far $eco_path_buffer eco_pin_mend [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
            incr pin_buffers
            puts $report [format "round %d: %d lane pins of %s take a buffer at their centre" $round [llength $far] $name]
        }
        estimate_parasitics -placement
        read_routed_current $eco_dir/before.spef
        set buffered [expr {$buffered + $pin_buffers + $wire_buffers}]
        set line [format "eco: path mend round %d, %d endpoints, %d cells on their paths: %d flavour swaps, %d stronger drives, %d kept back, %d buffers (%d at lane pins); slow setup WNS %.1f ps" \
            $round [llength $path_ends] [dict size $stages] $swapped $sized $kept_back $buffered $pin_buffers [sta::worst_slack -max -scene slow]]
        puts $line
        puts $report $line
        if {$swapped + $sized + $buffered == 0} break
    }
    close $report
}
if {$eco_path_rounds > 0} {
    mend_setup_paths
}

# Keep repair off the clock's cells
# In top run 15 setup repair swapped the trunk's five pad buffers from LVT
# to SLVT, and every core_clk sink moved 16 ps earlier.
set held {}
foreach name [dict keys $clock_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
puts "eco: [llength $held] clock cells held from repair"
balance_port_clocks
# Setup repair sizes, swaps and clones but neither adds nor removes
# buffers. Buffer removal rates each move on a tree built from the net's
# global route, and one of the fresh routes of top run 11 reached 1 of a
# fan-out buffer's 16 pins (RSZ-0074). On the routes kept in the routed
# database it crashed.
hold_strobe_nets 0
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_repair_tns -max_passes $eco_max_passes \
    -skip_buffering -skip_buffer_removal
hold_strobe_nets 1

# Buffer long signal nets again
# The fan-out limit is a constraint, so every mode gets it. Setup repair
# above adds no buffers, so slew, capacitance and fan-out are repaired on
# their own before hold repair. Clock nets are left alone.
# On the global routes of top run 13's routed database it stopped on a
# placement buffer's net whose route reached 1 of its 2 pins (RSZ-0074),
# so it works on placement estimates, and the extracted parasitics are
# read again for hold repair. Those estimates are short of the routed
# wires: on run 13 it added 2 buffers and left 126 slew misses that the
# extracted parasitics show. A failure is reported and the stage goes on
# without it.
foreach scene [get_scenes] {
    sta::set_cmd_scene [sta::find_scene $scene]
    set_max_fanout $max_fanout [current_design]
}
sta::set_cmd_scene [sta::find_scene slow]
if {$eco_repair_design} {
    set instances_before_design [llength [$block getInsts]]
    estimate_parasitics -placement
    # No wire length limit: the nets are routed, and on top run 24 the
    # limit split 31 long nets whose routes ran on M6 and M7, and their new
    # segments were routed again on M2 and M3.
    if {[catch {repair_design} message]} {
        puts "eco: repair_design stopped: $message"
    }
    read_routed_current $eco_dir/before.spef
    puts [format "eco: repair_design added %d instances, %d slew, %d capacitance and %d fan-out violations left" \
        [expr {[llength [$block getInsts]] - $instances_before_design}] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
} else {
    puts "eco: repair_design skipped (eco_repair_design 0)"
}

# Mend the slew that the extracted parasitics show
# repair_design above sees placement estimates only: on top run 18 it
# added 116 instances and left 76 slew misses on the extracted parasitics,
# and sign-off found 62 pins over 0.32 ns at SS, most of them scan enables
# at the far end of fan-out buffers' long nets in the register file and
# the engine. Each net with a miss in any scene gets its driver one size
# up, at least twice its drive, where the driver is a buffer or inverter
# that is not a clock cell. Other drivers get a buffer beside them that
# drives their failing loads. The extracted parasitics of the unchanged wires
# stay, and new nets are estimated from placement. The nets of the
# clock network are left to the clock slew mend before the port mend.
proc mend_slew {label} {
    global eco_slew_rounds eco_slew_buffer eco_slew_strong_buffer clock_nets block dbu report_dir eco_dir
    set sized 0
    set buffered 0
    for {set round 1} {$round <= $eco_slew_rounds} {incr round} {
        set nets [dict create]
        foreach {pin iterm} [slew_violator_pins] {
            # Ports and pins on no net are left to the report
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
            if {[$iterm isOutputSignal]} {
                # A driver over the limit on its own output (top run 26:
                # u_engine/_2601_/Y at 334 ps) takes its whole net. The
                # mend read input pins only, and left it in every round.
                foreach load [loads_of $net] {
                    dict lappend nets [$net getName] [list $load [sta::find_pin [iterm_name $load]]]
                }
                continue
            }
            if {![$iterm isInputSignal]} continue
            dict lappend nets [$net getName] [list $iterm $pin]
        }
        set changed 0
        set left 0
        dict for {name loads} $nets {
            set loads [lsort -unique -index 0 $loads]
            set net [$block findNet $name]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                incr left
                continue
            }
            set inst [$driver getInst]
            if {[$inst isDoNotTouch]} {
                incr left
                continue
            }
            set stronger [stronger_cell [[$inst getMaster] getName]]
            if {$stronger ne ""} {
                swap_master $inst $stronger
                incr sized
                incr changed
                continue
            }
            # The buffer stands at the driver and drives the long wire. At
            # the centre of the loads (top run 22's ECO) each round added a
            # buffer to the same two nets without clearing them; at the
            # driver (top run 24's ECO) it did the same, which is open.
            # A buffer or inverter at its largest size gets a side buffer
            # of eco_slew_strong_buffer where that is set: on top run 31's
            # seventh round a BUFx4f beside grant[0]'s INVx13 drove the
            # long wire to lane 0, and the path read -45.3 ps.
            set side $eco_slew_buffer
            if {$eco_slew_strong_buffer ne "" && [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
                set side $eco_slew_strong_buffer
            }
            set box [$driver getBBox]
            buffer_loads $net [lmap load $loads {lindex $load 0}] $side eco_slew_mend \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            incr buffered
            incr changed
        }
        puts "eco: slew mend ($label) round $round, [dict size $nets] nets with slew misses, $changed changed, $left left"
        if {$changed == 0} break
        estimate_parasitics -placement
        read_routed_current $eco_dir/before.spef
    }
    puts "eco: slew mend ($label): $sized drivers sized up, $buffered buffers, [llength [slew_violators]] pins over the limit left"
}

if {$eco_slew_rounds > 0} {
    mend_slew "after repair_design"
} else {
    puts "eco: slew mend skipped (eco_slew_rounds 0)"
}

# Hold repair stops with an error at its buffer limit; the stage then goes
# on with the buffers placed so far, and the timing report at the end shows
# what is left.
hold_strobe_nets 0
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_passes $eco_max_passes \
    -max_buffer_percent $eco_max_buffer_percent} message]} {
    puts "eco: hold repair stopped: $message"
}
strip_strobe_buffers $states_before
hold_strobe_nets 1

# A pad buffer at the clock pin of the register that launches an output
# short of hold
# Where the port's setup slack cannot keep a delay buffer after its driver
# but keeps a clock pad's delay, the register that launches the port's
# worst hold path takes one pad at its clock pin (eco_port_pad_delay at
# SS), so that it launches later. It must be a register whose launched
# paths keep that setup slack and its margin, whose inputs keep the pad's
# delay of hold slack over the hold margin, and whose clock arrival stays
# within the port register limit of the mean, eco_port_guard inside. On
# top run 35 axi_phase missed output hold in shift mode at FF by 6.5 ps at
# sign-off with 34 ps of func setup at SS; its register (phase_copy) has
# no other load than its own input.
# The worst hold path end at a pin over every scene, or "" for none
# A path end lives only until the timer's next search (a path end kept
# from an earlier scene's search stopped a trial with signal 11), so the
# worst scene is found first and searched again.
proc worst_hold_path_end {pin} {
    set worst_scene ""
    set worst_slack 0
    foreach scene [get_scenes] {
        foreach path_end [find_timing_paths -to $pin -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
            set slack [$path_end slack]
            if {$worst_scene eq "" || $slack < $worst_slack} {
                set worst_scene $scene
                set worst_slack $slack
            }
        }
    }
    if {$worst_scene eq ""} {
        return ""
    }
    return [lindex [find_timing_paths -to $pin -path_delay min -scenes $worst_scene -group_path_count 1 -endpoint_path_count 1] 0]
}

proc pad_output_launch {name pin setup round} {
    global eco_setup_margin eco_hold_margin eco_port_pad_delay eco_port_clock eco_port_guard
    set worst [worst_hold_path_end $pin]
    if {$worst eq ""} {
        return 0
    }
    # Read before the searches below end the path
    set hold [expr {[$worst slack] * 1e12}]
    # The startpoint is the register's output pin
    set iterm [sta::sta_to_db_pin [get_property $worst startpoint]]
    if {$iterm eq "" || $iterm eq "NULL" || ![register_cell [$iterm getInst]]} {
        puts "eco: hold mend round $round: the output $name starts at no register, left"
        return 0
    }
    set inst [$iterm getInst]
    set clock_pin [$inst findITerm CLK]
    set start [iterm_name $clock_pin]
    set launched [launch_slack $start max]
    set held [worst_slack [list $clock_pin] hold]
    set times [slow_arrivals $start]
    set clock [lindex [dict keys $times] 0]
    set offset 0.0
    if {[dict exists $times $eco_port_clock]} {
        set clock $eco_port_clock
        set period [get_property [get_clocks $clock] period]
        lassign [clock_mean $clock] mean count
        set offset [expr {[dict get $times $clock] + $eco_port_pad_delay - $mean - (0.05 * $period - $eco_port_guard)}]
    }
    set line [format "eco: hold mend round %d: output %s, hold slack %.1f ps, setup slack %.1f ps; launch %s: launched setup %.1f ps, input hold %.1f ps, %.1f ps inside the port limit after a pad" \
        $round $name $hold $setup $start $launched $held [expr {-$offset}]]
    if {$setup < $eco_setup_margin + $eco_port_pad_delay || $launched < $eco_setup_margin + $eco_port_pad_delay
        || $held < $eco_hold_margin + $eco_port_pad_delay || $offset > 0} {
        puts "$line: left"
        return 0
    }
    pad_pin $clock_pin 1 eco_clk_launch_[string map {/ _ \\ {} [ {} ] {} $ _ . _} [$inst getName]] {*}[location_of $inst]
    puts "$line: one pad at its clock pin"
    return 1
}

# A delay buffer between an output port and its driver
# The hold mend's buffer goes after the driver, which then drives the
# buffer alone, where the port is the net's only load and the port's setup
# slack keeps the buffer's cost. On top run 34 the axi_phase output missed
# hold in shift mode at FF by 6.0 ps at sign-off.
proc buffer_output_port {name pin round} {
    global block eco_mend_buffer eco_setup_margin eco_mend_setup_cost eco_mend_output_launch
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
        return 0
    }
    set net [$bterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    set setup [get_property $pin slack_max]
    if {$driver eq "NULL" || [llength [loads_of $net]] || ![string is double -strict $setup]
        || $setup < $eco_setup_margin + $eco_mend_setup_cost} {
        if {$eco_mend_output_launch && [string is double -strict $setup] && [pad_output_launch $name $pin $setup $round]} {
            return 1
        }
        if {$round == 1} {
            puts "eco: hold mend leaves the output $name, setup slack $setup ps, hold slack [get_property $pin slack_min] ps"
        }
        return 0
    }
    set k 1
    while {[$block findInst eco_hold_port_$k] ne "NULL" || [$block findNet eco_hold_port_${k}_in] ne "NULL"} {
        incr k
    }
    lassign [centre_of [$driver getInst]] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $eco_mend_buffer] eco_hold_port_$k]
    set input [odb::dbNet_create $block eco_hold_port_${k}_in]
    $driver disconnect
    $driver connect $input
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
    $inst setPlacementStatus PLACED
    puts [format "eco: hold mend round %d: %s after the driver of the output %s, setup slack %.1f ps, hold slack %.1f ps" \
        $round [$inst getName] $name $setup [get_property $pin slack_min]]
    return 1
}

# The input pin nearest an endpoint on its worst hold path whose setup
# slack keeps a delay buffer, or "" for none
# An endpoint short of setup can still take its hold delay further up its
# worst hold path, where the setup-critical paths do not pass: on top run
# 36, carrier 7's power-word receivers (held[14] and more) missed hold in
# shift mode at FF by 47.7 ps on the lane's power word and setup by 80.9
# ps at SS on the core logic's reset, which meet in the gate before the
# data pin. The walk stops at a lane's pin or a register.
proc upstream_mend_pin {pin} {
    global eco_setup_margin eco_mend_setup_cost
    set worst [worst_hold_path_end $pin]
    if {$worst eq ""} {
        return ""
    }
    set name [get_full_name $pin]
    # The path's pins run from the endpoint back to the startpoint
    foreach step [[$worst path] pins] {
        if {[get_property $step is_port]} break
        if {[get_full_name $step] eq $name} continue
        set iterm [sta::sta_to_db_pin $step]
        if {$iterm eq "" || $iterm eq "NULL"} break
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [register_cell $inst]} break
        if {![$iterm isInputSignal]} continue
        set setup [get_property $step slack_max]
        if {[string is double -strict $setup] && $setup >= $eco_setup_margin + $eco_mend_setup_cost} {
            return $step
        }
    }
    return ""
}

# Mend the hold endpoints that repair leaves
# Hold repair stops on a few scan hops and port inputs (RSZ-0064): in a
# trial on top run 15's routed database it left 54 ps on register-file
# scan inputs at the fast corner. Each endpoint under the mend margin in
# any scene takes a delay buffer at its own pin, round after round, as long
# as its setup slack keeps the buffer's delay and the margin. Output ports
# and macro pins are left to the report.
set mended 0
for {set round 1} {$round <= $eco_mend_rounds} {incr round} {
    set failing [dict create]
    foreach scene [get_scenes] {
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count $eco_mend_count \
                              -endpoint_path_count 1 -slack_max $eco_mend_margin] {
            dict set failing [get_full_name [$path_end pin]] [$path_end pin]
        }
    }
    set inserted 0
    set upstream 0
    set ports 0
    set tight 0
    set spared 0
    dict for {name pin} $failing {
        # Output ports whose net drives the port alone take a delay buffer
        # after their driver (eco_mend_outputs); other ports are left to the
        # report
        if {[string first / $name] < 0} {
            if {$eco_mend_outputs && [buffer_output_port $name $pin $round]} {
                incr inserted
            } else {
                incr ports
            }
            continue
        }
        if {$eco_mend_spare_unmended && [dict exists $unmended $name] && [get_property $pin slack_min] >= $eco_hold_margin} {
            incr spared
            continue
        }
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup] || $setup < $eco_setup_margin + $eco_mend_setup_cost} {
            # Further up the worst hold path where its setup allows
            if {$eco_mend_upstream} {
                set step [upstream_mend_pin $pin]
                if {$step ne ""} {
                    set iterm [sta::sta_to_db_pin $step]
                    set box [$iterm getBBox]
                    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
                    buffer_loads [$iterm getNet] [list $iterm] $eco_mend_buffer eco_hold_mend {*}$location
                    incr inserted
                    incr upstream
                    continue
                }
            }
            incr tight
            if {$round == 1 && $tight <= 10} {
                puts "eco: hold mend leaves $name, setup slack $setup ps, hold slack [get_property $pin slack_min] ps"
            }
            continue
        }
        # Macro pins are left to the report too, or with eco_mend_block_pins
        # a lane's input takes its buffer at the pin's own shapes
        # A buffer at a lane's input took its location from the lane's
        # corner, far from the pin, and cost setup 245.7 ps on top run 18.
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x y
            if {!$eco_mend_block_pins || !$found} {
                incr ports
                continue
            }
            set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        } else {
            set box [$iterm getBBox]
            set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
        buffer_loads [$iterm getNet] [list $iterm] $eco_mend_buffer eco_hold_mend {*}$location
        incr inserted
    }
    incr mended $inserted
    puts "eco: hold mend round $round, [dict size $failing] endpoints under the margin, $inserted delay buffers ($upstream up the path), $ports port and macro pins, $tight endpoints short of setup and $spared cleared by the unmend left"
    if {$inserted == 0} break
    estimate_parasitics -placement
    read_routed_current $eco_dir/before.spef
}
puts "eco: $mended delay buffers at hold endpoints"
if {$eco_slew_rounds > 0} {
    mend_slew "after hold repair"
}

foreach inst $held {
    $inst setDoNotTouch 0
}

# Legalize with the registers and clock cells locked
# Moved registers take their clock nets with them: top run 24's ECO
# routed 291 clock nets again, and register file hops that the stage had
# mended came out at -21.2 ps of hold at FF. With eco_lock_registers, every
# register and clock cell that the repair left in place and unchanged is
# locked while the new and resized cells are legalized, and placed again
# after.
set locked {}
if {$eco_lock_registers} {
    set held_names [dict create]
    foreach inst $held {
        dict set held_names [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $states_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[[$inst getMaster] getName] ne [lindex [dict get $states_before $name] 3]} continue
        if {![register_cell $inst] && ![string match ICG* [[$inst getMaster] getName]] && ![dict exists $held_names $name]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $locked] registers and clock cells locked for legalization"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

global_route -end_incremental -allow_congestion -congestion_iterations $groute_iterations

# Route every net globally again, the worst by their wire resistance
# The incremental routing above gives the nets that the round changed the
# layers that fit, not the upper layers that the stage's first global
# routing gave the critical nets. On top run 29 the sixth round took three
# half-way buffers out of the engine's capture paths, and the 80 um nets
# that they had split came back on M2 to M5 where run 27 had them on M6
# and M7 (u_engine/net17563: 86.6 um of M6 on run 27, 70.8 um of M4 and
# 23.7 um of M2 on run 29), and grant[6] into capture_im[4] read -114.5 ps
# routed against +5.2 ps on the estimate. Every signal net is routed
# again in detail below, so fresh global routes cost only their time.
if {$eco_final_groute} {
    global_route -congestion_iterations $groute_iterations -allow_congestion \
        -resistance_aware -critical_nets_percentage $critical_nets_percentage
    puts "eco: every net routed globally again, $critical_nets_percentage% of the nets by their wire resistance"
}

# Find the instances that the repair added, moved or resized
set added 0
set moved 0
set resized 0
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $states_before $name]} {
        incr added
        dict set changed $name 1
        continue
    }
    lassign [dict get $states_before $name] x y orient master
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
        incr moved
        dict set changed $name 1
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        dict set changed $name 1
    }
}
set removed [expr {[dict size $states_before] + $added - [llength [$block getInsts]]}]
puts "eco: $added instances added, $moved moved, $resized resized, $removed removed"

# Unroute every signal net and the clock nets that the repair touched
# Routing only the changed signal nets among the kept wires left a moved
# flop's scan enable without an access point on top run 11 (DRT-1231), and
# an untouched scan enable on top run 25's second round, whose routing of
# only the changed nets and those within 1 um of a changed instance
# stopped the same way; so both rounds route every signal net again from
# the global routes. Clock nets keep their wires, because routing them
# again moved axi_clk by about 100 ps on top run 13. A clock net is routed
# again where one of its pins belongs to a changed instance, its pins
# changed, or the settings list it.
set signal_nets 0
set clock_kept 0
set clock_rerouted 0
set clock_listed 0
set clock_dropped 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set wire [$net getWire]
    if {[dict exists $clock_nets $name]} {
        if {$wire eq "NULL"} {
            incr clock_rerouted
            incr clock_dropped
            continue
        }
        set touched [expr {$name in $eco_clock_reroute_nets}]
        if {$touched} {
            incr clock_listed
        } elseif {[lsort [lmap iterm [$net getITerms] {iterm_name $iterm}]] ne [dict get $clock_pins_before $name]} {
            set touched 1
        } else {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed [[$iterm getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {!$touched} {
            incr clock_kept
            continue
        }
        incr clock_rerouted
    } elseif {$wire eq "NULL"} {
        continue
    } else {
        incr signal_nets
    }
    odb::dbWire_destroy $wire
}
puts "eco: clock nets $clock_kept kept, $clock_rerouted rerouted ($clock_dropped without wires after the repair, $clock_listed listed in the settings); $signal_nets signal nets unrouted"

# Route again
file delete -force $report_dir/$eco_stage.drc.rpt
detailed_route -output_drc $report_dir/$eco_stage.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set markers 0
if {[file exists $report_dir/$eco_stage.drc.rpt]} {
    set channel [open $report_dir/$eco_stage.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "eco: $markers violations left"
if {$markers && $eco_route_mend_passes} {
    set markers [mend_route_markers $report_dir/$eco_stage.drc.rpt $eco_route_mend_passes $route_end_iteration eco]
    puts "eco: $markers violations left after the route mend"
}

# Write the database before extraction, which drops the router's patches,
# then time the result
write_stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/after.spef
read_routed $eco_dir/after.spef
report_eco_timing ${eco_stage}_after
report_clock_groups ${eco_stage}_after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${eco_stage}_after.electrical.rpt
puts [format "eco: after %d slew, %d capacitance and %d fan-out violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
