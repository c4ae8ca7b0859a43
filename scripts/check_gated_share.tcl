# Share of core_clk flops behind the regional gates

# The top is linked with the lane's own netlist, so each lane instance
# carries its own copy of the lane's flops. The trace follows the clock
# from the core_clk port through buffers, inverters, muxes and ICG cells,
# and stops at every register clock pin and macro pin.
set limit_pct 95.0

proc fail {text} {
    puts "check_gated_share: ERROR $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top_netlist [setting GATED_TOP_NETLIST build/top/synth.v]
set lane_netlist [setting GATED_LANE_NETLIST build/lane/synth.v]
set gate_pattern [setting GATED_GATE_PATTERN {u_gate_ctrl?gen_lane_gate?[0-7]?.u_gate?u_icg u_gate_ctrl?u_engine_gate?u_icg}]
set gate_count 9
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the cells of the slow corner
set libraries [glob -nocomplain $liberty_dir/asap7sc7p5t_*_SS_nldm_*.lib*]
if {[llength $libraries] < 15} {
    fail "found [llength $libraries] slow kit libraries in $liberty_dir"
}
foreach file [concat $libraries [list $liberty_dir/fakeram_256x128.lib $liberty_dir/fakeram7_256x256.lib]] {
    if {[catch {read_liberty $file} message]} {
        fail "cannot read $file: $message"
    }
}

# Link the top with the lane's netlist
foreach file [list $lane_netlist $top_netlist] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    puts "check_gated_share: reading $file"
    if {[catch {read_verilog $file} message]} {
        fail "cannot read $file: $message"
    }
}
if {[catch {link_design columnar_agc} message]} {
    fail "cannot link columnar_agc: $message"
}
set lanes [get_cells -quiet -filter "ref_name == agc_lane" *]
puts "check_gated_share: [llength $lanes] lane instances linked to the lane netlist"
if {[llength $lanes] != 8} {
    fail "expected 8 lane instances, found [llength $lanes]"
}

# Trace the clock net by net
# Each entry of the work list is a net and the regional gate that it sits
# behind ("none" before any gate).
set visited [dict create]
set flops [dict create]
set macros 0
set gates_seen [dict create]
set other_gates 0
set muxes 0
set odd_sinks {}
set work {}

proc is_regional_gate {name} {
    set name [string map {\\ {}} $name]
    foreach pattern $::gate_pattern {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc push_net {net gate} {
    global work visited
    if {$net eq ""} {
        return
    }
    set name [get_full_name $net]
    if {[dict exists $visited $name]} {
        return
    }
    dict set visited $name $gate
    lappend work [list $net $gate]
}

# Every pin on a net, through the hierarchy: in a hierarchical netlist the
# pins of a net inside a module (the clock multiplexer's output) do not
# include the module's port, so the trace has to cross it this way
proc connected_pins {net} {
    set pins {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        lappend pins [$iterator next]
    }
    $iterator finish
    return $pins
}

push_net [get_nets core_clk] none
while {[llength $work]} {
    lassign [lindex $work 0] net gate
    set work [lrange $work 1 end]
    foreach pin [connected_pins $net] {
        set pin_name [get_full_name $pin]

        # The list holds the leaf pins of the whole net, through the
        # hierarchy, so its hierarchical pins lead nowhere new; the top's
        # own ports are no sinks
        if {[get_property $pin is_hierarchical] || [string first / $pin_name] < 0} {
            continue
        }
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        set reference [get_property $cell ref_name]
        set library_cell [get_lib_cells -quiet -of_objects $cell]
        if {$library_cell eq ""} {
            fail "$cell_name ($reference) has no Liberty cell"
        }
        set library_pin [get_lib_pins [get_property $library_cell name]/[get_property $pin lib_pin_name]]

        # Pass an ICG, noting the regional gates
        if {[string match ICG* $reference]} {
            if {[string match */CLK $pin_name]} {
                if {[is_regional_gate $cell_name]} {
                    dict set gates_seen $cell_name 1
                    set behind $cell_name
                } else {
                    incr other_gates
                    set other_gate $cell_name
                    set behind $gate
                }
                push_net [get_nets -of_objects [get_pins $cell_name/GCLK]] $behind
            } else {
                lappend odd_sinks $pin_name
            }
            continue
        }

        # Stop at register clocks and macros
        if {[string match fakeram* $reference]} {
            incr macros
            continue
        }
        if {[get_property $library_pin is_register_clock]} {
            dict incr flops $gate
            continue
        }
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[lsearch -regexp [lmap output $outputs {get_property $output lib_pin_name}] {^QN?$}] >= 0} {
            lappend odd_sinks $pin_name
            continue
        }

        # Pass buffers, inverters and muxes
        if {![$library_cell is_buffer] && ![$library_cell is_inverter]} {
            incr muxes
        }
        foreach output $outputs {
            push_net [get_nets -quiet -of_objects $output] $gate
        }
    }
}

# Report the trace
puts "check_gated_share: [dict size $visited] clock nets traced, $muxes mux or logic cells passed, $macros SRAM clock pins"
if {[llength $odd_sinks]} {
    puts "check_gated_share: core_clk reaches [llength $odd_sinks] data pins, first [lindex $odd_sinks 0]"
}
if {$other_gates} {
    puts "check_gated_share: $other_gates other ICG cells passed, such as $other_gate"
}
set total 0
set gated 0
foreach gate [lsort [dict keys $flops]] {
    set count [dict get $flops $gate]
    incr total $count
    if {$gate ne "none"} {
        incr gated $count
    }
    puts [format "check_gated_share: %-45s %6d flops" [expr {$gate eq "none" ? "ungated core_clk" : $gate}] $count]
}
if {[dict size $gates_seen] != $gate_count} {
    fail "found [dict size $gates_seen] regional gates on core_clk, expected $gate_count"
}
if {$total == 0} {
    fail "no core_clk flop found"
}
set share [expr {100.0 * $gated / $total}]
if {$share < $limit_pct} {
    puts [format "check_gated_share: MISS %d of %d core_clk flops behind the %d gates (%.2f%%), at least %.0f%%" $gated $total $gate_count $share $limit_pct]
    puts "check_gated_share: FAIL"
    exit 1
}
puts [format "check_gated_share: pass %d of %d core_clk flops behind the %d gates (%.2f%%), at least %.0f%%" $gated $total $gate_count $share $limit_pct]
puts "check_gated_share: PASS"
