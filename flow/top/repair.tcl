# Top electrical and timing repair after placement

source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] query.tcl]
source [file join [file dirname [info script]] strobe.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
report_stage_timing before_repair

# Buffer every port that switches
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Buffer the test ports too
# buffer_ports passes over inputs under case analysis, and scan_mode,
# scan_en and scan_clk switch in test.
foreach name {scan_mode scan_en scan_clk} {
    set net [[$block findBTerm $name] getNet]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${name}_port_buffer
    puts "repair: buffered port $name"
}

# Check that axi_phase has its port buffer
set phase_driver [[[[$block findBTerm axi_phase] getNet] getFirstOutput] getInst]
if {![string match BUF* [[$phase_driver getMaster] getName]]} {
    error "repair: axi_phase is driven by [$phase_driver getName], not by a port buffer"
}
puts "repair: axi_phase driven by port buffer [$phase_driver getName]"

# Repair slew, capacitance and fanout
repair_design -max_wire_length $max_wire_length

# Repair setup at the planned arrivals
# The gate clocks are taken 70 ps earlier during repair. Sign-off derates the
# early gate clock by 5% and the strobe's late launch by 5%, which costs the
# strobe about 50 ps against the plan, and the strobe is to keep 30 ps.
estimate_parasitics -placement
set gate_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"]
set_clock_latency [expr {435 - 70}] $gate_clock_pins
sta::arrivals_invalid
# Without buffer removal: on placement estimates an unbuffered long wire
# reads faster than the repeaters that repair_design put on it. On top
# run 33's stitch.odb, repair_design left grant[0] and grant[6] 95 um from
# their last buffer to lanes 0 and 6's ready pins, and buffer removal
# alone then made that 169 and 177 um (a trial in a session of its own);
# in run 33 itself grant[0] into lane 0 read -109.8 ps on the global
# routes behind a 187 um last segment.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
set_clock_latency 435 $gate_clock_pins
set_clock_latency 355 [get_pins u_gate_ctrl/u_engine_gate/u_icg/CLK]
sta::arrivals_invalid

# Move the strobe to gate paths to SLVT
# Lane 7's strobe missed by about 30 ps against the gate's early clock with
# LVT and RVT cells on the path, so every cell between re_sos<k> and gate k's
# enable takes the SLVT master of the same size. The tree and routing
# stages repair long wires again with LVT and RVT buffers, which put three
# repeaters on each strobe in top run 17 and took 70 ps from it, so the
# path's nets are then marked and held from repair.
set swapped 0
set held_nets 0
for {set k 0} {$k < 8} {incr k} {
    set enable "[[gate_of [instance u_lane$k] core_clk] getName]/ENA"
    set path_end [lindex [find_timing_paths -from [get_ports re_sos$k] -to [get_pins $enable] -path_delay max -scenes slow] 0]
    if {$path_end eq ""} {
        error "repair: no path from re_sos$k to $enable"
    }
    set cells [dict create]
    foreach pin [[$path_end path] pins] {
        if {[string first / [get_full_name $pin]] < 0} continue
        dict set cells [get_full_name [get_cells -of_objects $pin]] [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
    foreach pin [[$path_end path] pins] {
        if {[string first / [get_full_name $pin]] < 0} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [odb::dbBoolProperty_find $net strobe_path] eq "NULL"} {
            odb::dbBoolProperty_create $net strobe_path 1
            $net setDoNotTouch 1
            incr held_nets
        }
    }
    foreach inst [dict values $cells] {
        set master [$inst getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]]} continue
        if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} fast_name]} continue
        set fast_master [[ord::get_db] findMaster $fast_name]
        if {$fast_master eq "NULL"} {
            error "repair: no SLVT master $fast_name for [$inst getName]"
        }
        $inst swapMaster $fast_master
        puts "repair: re_sos$k path [$inst getName] [$master getName] -> $fast_name"
        incr swapped
    }
}
puts "repair: $swapped strobe path cells moved to SLVT, $held_nets strobe nets held from later repair"

# Place each strobe path straight over its lane
# The lanes block M1 to M5 only, so the strobe can cross its lane on M6
# and M7 from the port on the north edge to the gate in the channel. In
# top run 18 the wire buffer that repair put on it stood in the channel
# between two lanes and the AND-OR 28 um from its gate, so re_sos4 took
# 82 ps in the wire buffer and 77 ps in the AND-OR, and missed the gate by
# 18.5 ps at sign-off against a target of +30 ps. The port buffer becomes
# a strong SLVT buffer that drives the wire across the lane, and every
# later cell of the path stands beside the gate.
set strobe_driver $strobe_port_buffer
set strobe_master [[ord::get_db] findMaster $strobe_driver]
if {$strobe_master eq "NULL"} {
    error "repair: no master $strobe_driver"
}
for {set k 0} {$k < 8} {incr k} {
    set gate [gate_of [instance u_lane$k] core_clk]
    set cells [strobe_path_cells $k $gate repair]
    set port_cell [lindex $cells 0]
    if {![string match BUF* [[$port_cell getMaster] getName]]} {
        error "repair: re_sos$k starts at [$port_cell getName] ([[$port_cell getMaster] getName]), not at a port buffer"
    }
    $port_cell swapMaster $strobe_master
    # Buffers between the port buffer and the enable logic drive the next
    # cell of the path only; their other loads move to the port buffer's
    # net, which carries the same signal.
    set port_net [[$port_cell findITerm Y] getNet]
    set moved 0
    for {set index 1} {$index < [llength $cells] - 1} {incr index} {
        set inst [lindex $cells $index]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set next [lindex $cells [expr {$index + 1}]]
        set net [[$inst findITerm Y] getNet]
        # Both nets are held as strobe nets; they are let go for the move
        $net setDoNotTouch 0
        $port_net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [$iterm getInst] eq $next} continue
            $iterm disconnect
            $iterm connect $port_net
            incr moved
        }
        $net setDoNotTouch 1
        $port_net setDoNotTouch 1
    }
    lassign [$gate getLocation] gate_x gate_y
    set offset 0
    foreach inst [lreverse [lrange $cells 1 end]] {
        incr offset [[$inst getMaster] getWidth]
        $inst setLocation [expr {$gate_x - $offset}] $gate_y
        $inst setPlacementStatus PLACED
    }
    puts [format "repair: re_sos%d port buffer %s as %s, %d cells beside %s, %d other loads on the port buffer" $k \
        [$port_cell getName] $strobe_driver [expr {[llength $cells] - 1}] [$gate getName] $moved]
}
estimate_parasitics -placement
report_stage_timing repair
puts "repair: [llength [$block getInsts]] instances"

# Hand the registers placed by query to the legalizer
# Repair resizes fixed cells in place, so they can overlap their neighbours.
# Left PLACED, they move only by the overlap. The gates stay fixed.
set released 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match ICG* [$master getName]]} continue
    $inst setPlacementStatus PLACED
    incr released
}
puts "repair: $released fixed cells released to the legalizer"

write_stage
