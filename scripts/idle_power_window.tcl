# Standard-cell power of the load and idle windows

proc fail {text} {
    puts "idle_power: ERROR $text"
    exit 1
}

proc setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

foreach name {IDLE_TOP_NETLIST IDLE_LANE_NETLIST IDLE_LANE_SPEF IDLE_LOAD_ACTIVITY IDLE_IDLE_ACTIVITY FLOW_HOME} {
    if {[setting $name] eq ""} {
        fail "$name is not set"
    }
}
set top_spef [setting IDLE_TOP_SPEF]
foreach file [list [setting IDLE_TOP_NETLIST] [setting IDLE_LANE_NETLIST] [setting IDLE_LANE_SPEF] $top_spef] {
    if {$file ne "" && ![file readable $file]} {
        fail "cannot read $file"
    }
}

# Read the typical corner
source [file join [file dirname [file normalize [info script]]] .. flow common asap7.tcl]
set liberty_files [concat [kit_liberty_files typical {LVT RVT SLVT}] \
    [list $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram7_256x256.lib]]
foreach file $liberty_files {
    if {[catch {read_liberty $file} message]} {
        fail "cannot read $file: $message"
    }
}

# Link the top over the lane
puts "idle_power: reading [setting IDLE_LANE_NETLIST] and [setting IDLE_TOP_NETLIST]"
read_verilog [setting IDLE_LANE_NETLIST]
read_verilog [setting IDLE_TOP_NETLIST]
set result [sta::with_output_to_variable link_log {link_design columnar_agc}]
if {$result ne "1"} {
    fail "cannot link columnar_agc: $result"
}

# Accept black boxes only for fill and tap cells
set black_boxes 0
foreach line [split $link_log "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {module (\S+) not found} $line -> module]} {
        fail "link: $line"
    }
    if {![regexp {^(FILLER|TAPCELL|DECAP)} $module]} {
        fail "link made a black box of $module"
    }
    incr black_boxes
}
puts "idle_power: $black_boxes kinds of fill and tap cell have no timing model, as expected"

# Annotate the lane parasitics on every lane
# Any message from the reader means a net that the SPEF and the netlist do
# not share, so the SPEF belongs to another netlist.
proc annotate_parasitics {file path} {
    set command [list read_spef $file]
    if {$path ne ""} {
        set command [list read_spef -path $path $file]
    }
    set result [sta::with_output_to_variable messages $command]
    if {$result ni {"" 1}} {
        fail "cannot read $file: $result"
    }
    if {[string trim $messages] ne ""} {
        fail "$file does not fit the netlist: [lindex [split [string trim $messages] "\n"] 0]"
    }
}

set lanes [get_cells -filter "ref_name == agc_lane" *]
if {[llength $lanes] != 8} {
    fail "found [llength $lanes] agc_lane instances, expected 8"
}
foreach lane $lanes {
    annotate_parasitics [setting IDLE_LANE_SPEF] [get_full_name $lane]
}
if {$top_spef ne ""} {
    annotate_parasitics $top_spef ""
}
puts "idle_power: lane parasitics read on 8 lanes, top parasitics [expr {$top_spef eq {} ? {none} : $top_spef}]"

# Read one window's toggle counts and high times
proc read_window {window} {
    global activity duration_ps
    array unset activity
    set file [setting IDLE_[string toupper $window]_ACTIVITY]
    set handle [open $file]
    gets $handle line
    if {![regexp {^duration_ps (\d+)$} $line -> duration_ps]} {
        fail "no duration in $file"
    }
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+) (\d+) (\d+)$} $line -> name count high_ps]} {
            fail "cannot parse '$line' in $file"
        }
        set activity($name) [list $count $high_ps]
    }
    close $handle
    puts [format "idle_power: %s window %.1f ns, %d nets" $window [expr {$duration_ps / 1000.0}] [array size activity]]
}

# Define the clocks at the periods that the load window measured
read_window load
set clock_ports {core_clk smp_clk0 smp_clk1 smp_clk2 smp_clk3 smp_clk4 smp_clk5 smp_clk6 smp_clk7}
foreach port $clock_ports {
    if {![info exists activity($port)] || [lindex $activity($port) 0] < 2} {
        fail "$port does not run in the load window"
    }
    create_clock -name $port -period [expr {2.0 * $duration_ps / [lindex $activity($port) 0]}] [get_ports $port]
}
set core_period [get_property [get_clocks core_clk] period]
puts [format "idle_power: core_clk period %.1f ps" $core_period]

# Find the nets whose activity the simulation gives
# Each standard-cell output takes the activity of the net that it drives.
set cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_* && ref_name !~ FILLER* && ref_name !~ TAPCELL*" *]
set targets {}
set unconnected 0
foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        incr unconnected
        continue
    }
    lappend targets $pin [get_full_name $net]
}

# Cut the SRAM outputs from their nets
# The timer carries no activity past a macro output, so an annotation there
# or on a buffer behind it would be lost. Every load of an SRAM output takes
# the net's activity instead. The net's own switching belongs to the SRAM,
# which is left out anyway.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set cut 0
foreach pin [get_pins -of_objects $macros -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    set name [get_full_name $net]
    foreach load [get_fanout -from $pin -flat -levels 1] {
        if {[get_property $load direction] eq "input"} {
            lappend targets $load $name
        }
    }
    disconnect_pin $net $pin
    incr cut
}
puts "idle_power: [llength $cells] standard cells, [expr {[llength $targets] / 2}] pins to annotate,\
    $cut SRAM outputs cut, $unconnected outputs unconnected"

# Give the unrouted top the routed lane's slews
# The synthesized top has no clock tree and no buffering, so its nets show
# slews of a nanosecond and more. The timer caps a pin's activity at one
# transition per slew, which would hold the top's clocks to a third of their
# rate, so every top pin takes the median slew of the same kind of pin in
# the routed lane.
if {$top_spef eq ""} {
    set lane_clock_slews {}
    set lane_data_slews {}
    foreach cell [all_registers -cells] {
        if {![string match "[get_full_name [lindex $lanes 0]]/*" [get_full_name $cell]]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                lappend lane_clock_slews [get_property $pin slew_max]
            } else {
                lappend lane_data_slews [get_property $pin slew_max]
            }
        }
    }
    if {[llength $lane_clock_slews] == 0 || [llength $lane_data_slews] == 0} {
        fail "no lane register pins to take slews from"
    }
    set clock_slew [lindex [lsort -real $lane_clock_slews] [expr {[llength $lane_clock_slews] / 2}]]
    set data_slew [lindex [lsort -real $lane_data_slews] [expr {[llength $lane_data_slews] / 2}]]
    set top_cells {}
    foreach cell $cells {
        if {![string match u_lane* [get_full_name $cell]]} {
            lappend top_cells $cell
        }
    }
    set clock_pins {}
    set data_pins {}
    foreach pin [get_pins -of_objects $top_cells -filter "direction == input || direction == output"] {
        if {[sta::is_clock $pin]} {
            lappend clock_pins $pin
        } else {
            lappend data_pins $pin
        }
    }
    set_assigned_transition $clock_slew $clock_pins
    set_assigned_transition $data_slew $data_pins
    puts [format "idle_power: top has no parasitics, %d clock pins take %.1f ps and %d other pins %.1f ps from %s" \
        [llength $clock_pins] $clock_slew [llength $data_pins] $data_slew [get_full_name [lindex $lanes 0]]]
}

# Annotate one window
# Every driver takes the toggle count of the net that it drives, so the
# timer propagates nothing but wires. A clock port keeps its clock's
# activity, so the window must run core_clk at the same rate as the load
# window.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates] != 9} {
    fail "found [llength $gates] regional gates, expected 9"
}

proc annotate {window} {
    global activity duration_ps targets clock_ports core_period gates
    set cycles [expr {0.5 * [lindex $activity(core_clk) 0]}]
    if {abs($duration_ps / $cycles - $core_period) > 0.01 * $core_period} {
        fail [format "%s: core_clk runs at %.1f ps, not %.1f ps" $window [expr {$duration_ps / $cycles}] $core_period]
    }
    set open {}
    foreach cell $gates {
        set name [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]]]
        if {![info exists activity($name)]} {
            fail "$window: no activity for the gated clock $name"
        }
        lappend open [format "%s %.0f%%" [regsub -all {^u_gate_ctrl/|\.u_gate|/u_icg$} [get_full_name $cell] {}] \
            [expr {50.0 * [lindex $activity($name) 0] / $cycles}]]
    }
    puts "idle_power: $window gates open [join $open {, }] of the window"
    set ports 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne "input" || $name in $clock_ports} {
            continue
        }
        if {![info exists activity($name)]} {
            fail "$window: no activity for input port $name"
        }
        lassign $activity($name) count high_ps
        set_power_activity -input_ports $port -density [expr {double($count) / $duration_ps}] \
            -duty [expr {double($high_ps) / $duration_ps}]
        incr ports
    }
    set missing {}
    foreach {pin name} $targets {
        if {![info exists activity($name)]} {
            lappend missing $name
            continue
        }
        lassign $activity($name) count high_ps
        set_power_activity -pins $pin -density [expr {double($count) / $duration_ps}] \
            -duty [expr {double($high_ps) / $duration_ps}]
    }
    if {[llength $missing] > 0} {
        fail "$window: [llength $missing] nets have no activity, such as [join [lrange $missing 0 4] {, }]"
    }
    puts "idle_power: $window $ports input ports and [expr {[llength $targets] / 2}] pins annotated"
}

# Check that the timer kept every annotation
# It caps a pin's activity at one transition per slew, so a pin with a slow
# slew would lose activity without notice.
proc check_annotation {window} {
    global activity duration_ps targets
    set changed {}
    foreach {pin name} $targets {
        set density [expr {double([lindex $activity($name) 0]) / $duration_ps}]
        set used [expr {1e-12 * [lindex [get_property $pin activity] 0]}]
        if {abs($used - $density) > 0.01 * $density + 1e-9} {
            lappend changed [format "%s (%.3g per ns, %.3g annotated)" [get_full_name $pin] [expr {1e3 * $used}] \
                [expr {1e3 * $density}]]
        }
    }
    if {[llength $changed] > 0} {
        fail "$window: the timer changed the activity of [llength $changed] pins, such as [join [lrange $changed 0 2] {, }]"
    }
    puts "idle_power: $window every annotated activity was kept"
}

# Report standard-cell power, all and per lane
proc measure {window} {
    global lanes
    sta::with_output_to_variable report {report_power -digits 6}
    set found [dict create]
    foreach line [split $report "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
                 -> group internal switching leakage total]} {
            dict set found $group [list $total $leakage]
        }
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $found $group]} {
            puts $report
            fail "report_power gave no $group line"
        }
        foreach value [dict get $found $group] {
            if {![string is double -strict $value]} {
                fail "report_power gave '$value' for $group"
            }
        }
    }
    sta::with_output_to_variable report [list report_power -instances $lanes -digits 6]
    set lane_total 0.0
    set lane_count 0
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(u_lane\d)\s*$} $line -> internal switching leakage total name]} {
            set lane_total [expr {$lane_total + $total}]
            incr lane_count
        }
    }
    if {$lane_count != 8} {
        puts $report
        fail "report_power -instances gave $lane_count lanes"
    }
    set total [dict get $found Total]
    set macro [dict get $found Macro]
    set pad [dict get $found Pad]
    set cells [expr {[lindex $total 0] - [lindex $macro 0] - [lindex $pad 0]}]
    set leakage [expr {[lindex $total 1] - [lindex $macro 1] - [lindex $pad 1]}]
    set mw [lmap value [list $cells $lane_total [expr {$cells - $lane_total}] [lindex [dict get $found Clock] 0] \
                            $leakage [lindex $macro 0]] {expr {1e3 * $value}}]
    puts [format "idle_power: %s standard cells %.3f mW (lanes %.3f mW, top %.3f mW), clock network %.3f mW,\
        leakage %.3f mW, SRAMs %.3f mW left out" $window {*}$mw]
    puts [format "idle_power: RESULT %s %.6f %.6f %.6f" $window [lindex $mw 0] [lindex $mw 1] [lindex $mw 4]]
}

# Measure the load window and its ceiling
# The ceiling gives every pin two transitions per core_clk cycle, the rate
# of the clock itself, which no net of this design reaches.
annotate load
measure load
check_annotation load
set_power_activity -global -density [expr {2.0 / $core_period}] -duty 0.5
measure ceiling
unset_power_activity -global

# Measure the idle window
read_window idle
annotate idle
measure idle
check_annotation idle
