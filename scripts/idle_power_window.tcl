# Standard-cell power of one workload window

# The top's synthesized netlist is linked with the lane's, so every lane
# instance is its own netlist with its own activity. Register outputs and
# the regional gates' outputs take their toggle counts from the window's
# RTL simulation, by the register names that synthesis keeps in the
# instance names. The timer propagates activity through the logic between
# them. Power is taken at the typical corner without wire parasitics.

proc fail {text} {
    puts "idle_power: ERROR $text"
    exit 1
}

foreach name {IDLE_TOP_NETLIST IDLE_LANE_NETLIST IDLE_ACTIVITY IDLE_WINDOW FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set window $::env(IDLE_WINDOW)

# Read the typical corner
source [file join [file dirname [file normalize [info script]]] .. flow common asap7.tcl]
dict set corner_process typical TT
set liberty_files [concat [kit_liberty_files typical {LVT RVT SLVT}] \
    [list $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram7_256x256.lib]]
foreach file $liberty_files {
    if {[catch {read_liberty $file} message]} {
        fail "cannot read $file: $message"
    }
}
foreach file [list $::env(IDLE_LANE_NETLIST) $::env(IDLE_TOP_NETLIST)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    read_verilog $file
}
if {[catch {link_design columnar_agc} message]} {
    fail "cannot link columnar_agc: $message"
}

# Define the clocks at the bench's periods
create_clock -name core_clk -period 813.8 [get_ports core_clk]
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins -of_objects [get_nets axi_clk] -filter "direction == output"]
for {set k 0} {$k < 8} {incr k} {
    create_clock -name smp_clk$k -period 8138 [get_ports smp_clk$k]
}
set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]

# Read the window's toggle counts
set handle [open $::env(IDLE_ACTIVITY)]
gets $handle line
if {![regexp {^duration_ps (\d+)$} $line -> duration_ps]} {
    fail "no duration in $::env(IDLE_ACTIVITY)"
}
set toggles [dict create]
while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+) (\d+)$} $line -> name count]} {
        fail "cannot parse '$line' in $::env(IDLE_ACTIVITY)"
    }
    dict set toggles $name $count
}
close $handle
set cycles [expr {$duration_ps / 813.8}]
puts [format "idle_power: %s window %.1f ns, %.0f core_clk cycles, %d signals" $window [expr {$duration_ps / 1000.0}] $cycles [dict size $toggles]]

# A signal that never toggles is given one toggle in a million cycles,
# because the timer refuses an activity of 0.
proc rate {count} {
    global cycles
    return [expr {max($count / $cycles, 1e-6)}]
}

proc annotate {pin count} {
    set_power_activity -pins $pin -activity [rate $count] -duty 0.5
}

# Annotate the ports
set ports 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input"} {
        continue
    }
    if {[dict exists $toggles $name]} {
        if {[regexp {^(core_clk|smp_clk[0-7]|scan_clk)$} $name]} {
            continue
        }
        set count [dict get $toggles $name]
        set activity [rate $count]
        if {[catch {set_power_activity -input_ports $port -activity $activity -duty 0.5} message]} {
            fail "cannot annotate port $name with $activity: $message"
        }
        incr ports
    }
}

# Annotate register outputs and gate outputs
set registers 0
set matched 0
set gates 0
foreach cell [get_cells -hierarchical *] {
    set reference [get_property $cell ref_name]
    set path [string map {/ . \\ {}} [get_full_name $cell]]
    if {[string match ICG* $reference]} {
        set name [regsub {\.u_icg$} $path {.gated_clk}]
        if {![dict exists $toggles $name]} {
            fail "no activity for gate $path ($name)"
        }
        annotate [get_pins [get_full_name $cell]/GCLK] [dict get $toggles $name]
        incr gates
        continue
    }
    if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $reference]} {
        continue
    }
    incr registers
    set name [regsub {\$.*$} $path {}]
    if {![dict exists $toggles $name]} {
        continue
    }
    incr matched
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        annotate $pin [dict get $toggles $name]
    }
}
puts "idle_power: $window $ports input ports, $gates gates, $matched of $registers registers annotated"
if {$registers == 0 || $matched < 0.9 * $registers} {
    fail "$window: only $matched of $registers registers matched the simulation"
}

# Report power by group
sta::with_output_to_variable report {report_power -digits 6}
set found [dict create]
foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
        dict set found $group $total
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $found $group]} {
        puts $report
        fail "report_power gave no $group line"
    }
}
set cells [expr {[dict get $found Total] - [dict get $found Macro] - [dict get $found Pad]}]
puts [format "idle_power: %s sequential %.3f mW, combinational %.3f mW, clock %.3f mW, macros %.3f mW (left out)" $window \
    [expr {1e3 * [dict get $found Sequential]}] [expr {1e3 * [dict get $found Combinational]}] \
    [expr {1e3 * [dict get $found Clock]}] [expr {1e3 * [dict get $found Macro]}]]
puts [format "idle_power: RESULT %s %.6f" $window [expr {1e3 * $cells}]]
