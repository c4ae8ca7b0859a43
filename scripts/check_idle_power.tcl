#!/usr/bin/env tclsh
# Idle standard-cell power against full load

package require json

set limit_pct 15.0

proc fail {text} {
    puts "check_idle_power: ERROR $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set build_dir [setting IDLE_BUILD build/checks/idle_power]
set top_netlist [setting IDLE_TOP_NETLIST build/top/synth.v]
set lane_netlist [setting IDLE_LANE_NETLIST build/lane/synth.v]
set threads [setting IDLE_THREADS 3]
set python [setting PYTHON python3]
foreach file [list design.json $top_netlist $lane_netlist tb/columnar_agc_tb.sv tests/power/power_dump_tb.sv \
                  tests/power/macro_models.sv tests/power/vcd_activity.py scripts/idle_power_window.tcl] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $build_dir

# Build the bench with the dump wrapper
set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle
set sources [dict get $design files]
puts "check_idle_power: building the bench with Verilator, log $build_dir/verilate.log"
if {[catch {exec verilator --binary --timing --trace -j $threads -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                --top-module power_dump_tb -Itb -Mdir $build_dir/obj {*}$sources tests/power/macro_models.sv \
                tb/columnar_agc_tb.sv tests/power/power_dump_tb.sv >& $build_dir/verilate.log} message]} {
    fail "Verilator failed, log $build_dir/verilate.log"
}
set simulator $build_dir/obj/Vpower_dump_tb

# Run the workload whole for its windows
puts "check_idle_power: running +test=workload"
catch {exec $simulator +test=workload > $build_dir/workload.log 2>@1}
set figures [dict create]
set passed 0
set handle [open $build_dir/workload.log]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^FIGURE (\S+) ([0-9.]+)$} $line -> name value]} {
        dict set figures $name $value
    }
    if {$line eq "BENCH PASS"} {
        set passed 1
    }
}
close $handle
if {!$passed} {
    fail "the workload run did not pass, log $build_dir/workload.log"
}
foreach name {load_start_ns load_end_ns idle_start_ns idle_end_ns} {
    if {![dict exists $figures $name]} {
        fail "the workload printed no FIGURE $name"
    }
}

# Dump and count each window, then take its power
set power [dict create]
foreach window {load idle} {
    set start [dict get $figures ${window}_start_ns]
    set end [dict get $figures ${window}_end_ns]
    puts "check_idle_power: $window window $start to $end ns"
    if {[catch {exec $simulator +test=workload +vcd=$build_dir/$window.vcd +vcd_start_ns=$start +vcd_end_ns=$end \
                    > $build_dir/$window.log 2>@1} message]} {
        fail "the $window dump failed, log $build_dir/$window.log"
    }
    if {[catch {exec $python tests/power/vcd_activity.py $build_dir/$window.vcd power_dump_tb.bench.dut $build_dir/$window.tsv 2>@1} message]} {
        fail "cannot count toggles of $window: $message"
    }
    file delete $build_dir/$window.vcd
    set status [catch {exec env IDLE_TOP_NETLIST=$top_netlist IDLE_LANE_NETLIST=$lane_netlist IDLE_ACTIVITY=$build_dir/$window.tsv \
                           IDLE_WINDOW=$window sta -no_init -exit scripts/idle_power_window.tcl 2>@1} output]
    foreach line [split $output "\n"] {
        if {[regexp {^idle_power: RESULT (\S+) ([0-9.eE+-]+)$} $line -> name value]} {
            dict set power $name $value
        } elseif {[string match "idle_power:*" $line]} {
            puts "check_idle_power: [string range $line 12 end]"
        }
    }
    if {$status || ![dict exists $power $window]} {
        fail "no power for the $window window"
    }
}

# Judge the share
# A standard-cell figure above 10 W cannot come from this block, so it
# marks an analysis that went wrong rather than a result.
foreach window {load idle} {
    set value [dict get $power $window]
    if {$value <= 0 || $value > 1e4} {
        fail [format "%s power %.4g mW is not plausible, the analysis is wrong" $window $value]
    }
}
set share [expr {100.0 * [dict get $power idle] / [dict get $power load]}]
set text [format "idle %.3f mW against load %.3f mW, %.2f%% of full load, at most %.0f%%" \
    [dict get $power idle] [dict get $power load] $share $limit_pct]
if {$share > $limit_pct} {
    puts "check_idle_power: MISS $text"
    puts "check_idle_power: FAIL"
    exit 1
}
puts "check_idle_power: pass $text"
puts "check_idle_power: PASS"
