# Top timing ECO on the routed database

source [file join [file dirname [info script]] .. common open.tcl]
# Global and detailed routing as in their own stages
source [file join [file dirname [info script]] settings groute.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] tree.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

if {![grt::have_routes]} {
    error "eco: the database has no global routes"
}

# Extract the routed layout and read it at both corners
# Extraction drops the router's patches from the database, so the routed
# input is extracted in a session of its own and only its parasitics are
# read here.
proc start_extraction {db file} {
    global platform_dir report_dir
    set script $report_dir/eco/extract.tcl
    set channel [open $script w]
    puts $channel "read_db $db"
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
    puts $channel "write_spef $file"
    puts $channel "close \[open $file.done w\]"
    close $channel
    file delete -force $file $file.done
    return [exec openroad -no_init -exit -threads [ord::thread_count] $script > $report_dir/eco/extract.log 2>@1 &]
}

# Wait for the extraction session; a session that ends without its mark
# has failed
proc wait_extraction {pid file} {
    global report_dir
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
            error "eco: the extraction session ended without writing $file (see $report_dir/eco/extract.log)"
        }
        after 5000
    }
    error "eco: the extraction session did not finish within an hour"
}

proc read_routed {file} {
    foreach corner {slow fast} {
        read_spef -corner $corner $file
    }
}

proc report_eco_timing {stage} {
    global report_dir
    sta::worst_slack_cmd max
    foreach corner {slow fast} {
        puts [format "timing: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner \
            [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
    report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $report_dir/$stage.setup.rpt
    report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -digits 1 > $report_dir/$stage.hold.rpt
    report_tns -digits 1 >> $report_dir/$stage.setup.rpt
}

file mkdir $report_dir/eco
set extraction [start_extraction $::env(INPUT_DB) $report_dir/eco/before.spef]

# Route globally again
# Repair re-estimates each net that it changes from the global routes, and
# those kept in the routed database miss pins of some nets (RSZ-0074 on top
# run 9), so fresh ones are made while the extraction runs. They serve the
# changed nets alone: the detailed wires of every other net stay.
global_route -congestion_iterations $groute_iterations -allow_congestion

wait_extraction $extraction $report_dir/eco/before.spef
read_routed $report_dir/eco/before.spef
report_eco_timing eco_before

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
proc register_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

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
    global block eco_port_clocks eco_clock_pad_buffer eco_clock_pad_step eco_port_spread_share report_dir
    set registers [port_registers]
    # Reading the parasitics left the arrivals to be found
    sta::worst_slack_cmd max
    set report [open $report_dir/eco/port_clocks.rpt w]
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
            set input [$inst findITerm A]
            lassign [location_of $inst] x y
            for {set k 1} {$k <= $count} {incr k} {
                set pad [add_buffer $eco_clock_pad_buffer eco_clk_pad_${leaf}_$k [$input getNet] $x $y]
                move_pins [list $input] [[$pad findITerm Y] getNet]
            }
            set sinks [llength [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
            set line [format "eco: %s leaf %s at %.1f ps, %d of its %d sinks at ports, %d pads" \
                $clock $leaf $mean [llength [dict get $leaves $leaf]] $sinks $count]
            puts $line
            puts $report $line
        }
    }
    close $report
}

set instances_before [llength [$block getInsts]]

# Repair on the extracted parasitics
# Setup first, then hold with the setup margin kept; both stop after a
# bounded number of passes, since the routed top has thousands of
# endpoints near zero and each pass retimes the whole design.
global_route -start_incremental
balance_port_clocks
# Setup repair sizes, swaps and clones but neither adds nor removes
# buffers. Buffer removal rates each move on a tree built from the net's
# global route, and one of the fresh routes of top run 11 reached 1 of a
# fan-out buffer's 16 pins (RSZ-0074). On the routes kept in the routed
# database it crashed.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_repair_tns -max_passes $eco_max_passes \
    -skip_buffering -skip_buffer_removal
# Hold repair stops with an error at its buffer limit; the stage then goes
# on with the buffers placed so far, and the timing report at the end shows
# what is left.
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_passes $eco_max_passes \
    -max_buffer_percent $eco_max_buffer_percent} message]} {
    puts "eco: hold repair stopped: $message"
}
detailed_placement
check_placement

global_route -end_incremental -allow_congestion -congestion_iterations $groute_iterations

# Unroute every signal net
# Routing only the changed nets among the kept wires left a moved flop's
# scan enable without an access point on top run 11 (DRT-1231). The router
# walks the whole die either way, so every net is routed again from the
# global routes.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr unrouted
}
puts "eco: [expr {[llength [$block getInsts]] - $instances_before}] instances added, $unrouted nets unrouted"

# Route again
detailed_route -output_drc $report_dir/eco.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set markers 0
if {[file exists $report_dir/eco.drc.rpt]} {
    set channel [open $report_dir/eco.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "eco: $markers violations left"

# Write the database before extraction, which drops the router's patches,
# then time the result
write_stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/eco/after.spef
read_routed $report_dir/eco/after.spef
report_eco_timing eco_after
