#!/usr/bin/env tclsh
# Idle standard-cell power against full load

package require json

set limit_pct 15.0

proc fail {text} {
    puts "check_idle_power: ERROR $text"
    puts "check_idle_power: FAIL"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Take each level's SPEF from beside its netlist unless it is given
# The lane must be routed. The top may still be a synthesized netlist, in
# which case it has no SPEF.
set build_dir [setting IDLE_BUILD build/checks/idle_power]
set top_netlist [setting IDLE_TOP_NETLIST build/top/synth.v]
set lane_netlist [setting IDLE_LANE_NETLIST build/lane/final.v]
set lane_spef [setting IDLE_LANE_SPEF [file rootname $lane_netlist].spef]
set top_spef [setting IDLE_TOP_SPEF {}]
if {$top_spef eq "" && [file exists [file rootname $top_netlist].spef]} {
    set top_spef [file rootname $top_netlist].spef
}
set threads [setting IDLE_THREADS 3]
set python [setting PYTHON python3]
foreach file [list design.json $top_netlist $lane_netlist $lane_spef tb/columnar_agc_tb.sv tests/power/power_dump_tb.sv \
                  tests/power/macro_models.sv tests/power/saif_activity.py scripts/idle_power_window.tcl \
                  flow/common/asap7.tcl] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {$top_spef ne "" && ![file readable $top_spef]} {
    fail "cannot read $top_spef"
}
foreach tool {yosys verilator sta} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool is not installed"
    }
}
file mkdir $build_dir
set started [clock seconds]

# Write simulation models of the kit's cells
# The models come from the Liberty functions, so the gate-level run and the
# timer share one definition of every cell. The regional gate has no
# function there and takes its model from tests/power/macro_models.sv. A
# file is only replaced when its text changes, so that an unchanged build is
# skipped.
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
source flow/common/asap7.tcl
set model_dir $build_dir/models
file mkdir $model_dir

proc write_if_changed {file text} {
    if {[file exists $file]} {
        set handle [open $file]
        set old [read $handle]
        close $handle
        if {$old eq $text} {
            return
        }
    }
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
}

set reads {}
foreach file [kit_liberty_files typical {LVT RVT SLVT}] {
    append reads "read_liberty -ignore_miss_func $file; "
}
puts "check_idle_power: writing cell models from the typical Liberty, log $model_dir/yosys.log"
if {[catch {exec yosys -q -l $model_dir/yosys.log -p "$reads write_verilog -noattr $model_dir/cells.new.v" \
                >& /dev/null} message]} {
    fail "yosys could not write the cell models, log $model_dir/yosys.log"
}
set handle [open $model_dir/cells.new.v]
write_if_changed $model_dir/cells.v [read $handle]
close $handle
file delete $model_dir/cells.new.v

# Give fill and tap cells empty models
set physical {}
foreach netlist [list $lane_netlist $top_netlist] {
    set handle [open $netlist]
    foreach {match module} [regexp -all -inline -line {^\s*((?:FILLER|TAPCELL|DECAP)\w*)\s} [read $handle]] {
        dict set physical $module 1
    }
    close $handle
}
set text {}
foreach module [lsort [dict keys $physical]] {
    append text "module $module;\nendmodule\n"
}
write_if_changed $model_dir/physical.v $text

# Trace nets, not the inside of cells
# Every net is traced where the netlist declares it, so the cell models and
# the SRAM and gate models stay out of the trace, which keeps the build to
# a size Verilator handles. Names with a leading underscore are traced
# because synthesis gives them to most nets.
set text "`verilator_config\n"
foreach file {*/models/cells.v */models/physical.v */macro_models.sv} {
    append text "tracing_off -file \"$file\"\n"
}
write_if_changed $model_dir/trace.vlt $text

# Build the gate-level bench
# Verilator skips the build when no input changed since the last one.
set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle
set packages [lsearch -all -inline -glob [dict get $design files] *_pkg.sv]
puts "check_idle_power: building the gate-level bench with Verilator, log $build_dir/verilate.log"
if {[catch {exec verilator --binary --timing --trace-saif -j $threads -Wno-fatal -Wno-lint -Wno-style \
                -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --trace-underscore --top-module power_dump_tb -Itb \
                -Mdir $build_dir/obj $model_dir/trace.vlt $model_dir/cells.v $model_dir/physical.v \
                $lane_netlist $top_netlist tests/power/macro_models.sv {*}$packages \
                tb/columnar_agc_tb.sv tests/power/power_dump_tb.sv >& $build_dir/verilate.log} message]} {
    fail "Verilator failed, log $build_dir/verilate.log"
}
set simulator $build_dir/obj/Vpower_dump_tb

# Run the workload whole on the netlists for its windows
puts "check_idle_power: running +test=workload on the netlists"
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
    fail "the workload run on the netlists did not pass, log $build_dir/workload.log"
}
foreach name {load_start_ns load_end_ns idle_start_ns idle_end_ns} {
    if {![dict exists $figures $name]} {
        fail "the workload printed no FIGURE $name"
    }
}

# Dump and count each window
foreach window {load idle} {
    set start [dict get $figures ${window}_start_ns]
    set end [dict get $figures ${window}_end_ns]
    puts "check_idle_power: dumping the $window window, $start to $end ns"
    if {[catch {exec $simulator +test=workload +dump=$build_dir/$window.saif +dump_start_ns=$start +dump_end_ns=$end \
                    > $build_dir/$window.log 2>@1} message]} {
        fail "the $window dump failed, log $build_dir/$window.log"
    }
    if {[catch {exec $python tests/power/saif_activity.py $build_dir/$window.saif power_dump_tb.bench.dut \
                    [expr {round($start * 1000)}] $build_dir/$window.tsv 2>@1} message]} {
        fail "cannot count toggles of $window: $message"
    }
    puts "check_idle_power: $message"
    file delete $build_dir/$window.saif
}

# Take the power of both windows in one timer session
puts "check_idle_power: timing both windows with $threads threads, log $build_dir/sta.log"
set command [list env IDLE_TOP_NETLIST=$top_netlist IDLE_TOP_SPEF=$top_spef IDLE_LANE_NETLIST=$lane_netlist \
                 IDLE_LANE_SPEF=$lane_spef IDLE_LOAD_ACTIVITY=$build_dir/load.tsv IDLE_IDLE_ACTIVITY=$build_dir/idle.tsv \
                 sta -no_init -threads $threads -exit scripts/idle_power_window.tcl]
set pipe [open "|$command 2>@1" r]
set log [open $build_dir/sta.log w]
set power [dict create]
while {[gets $pipe line] >= 0} {
    puts $log $line
    if {[regexp {^idle_power: RESULT (\S+) (\S+) (\S+) (\S+)$} $line -> window cells lanes leakage]} {
        dict set power $window [list $cells $lanes $leakage]
    } elseif {[string match "idle_power:*" $line]} {
        puts "check_idle_power: [string range $line 12 end]"
    }
}
close $log
if {[catch {close $pipe} message]} {
    fail "the timer failed, log $build_dir/sta.log"
}
foreach window {load idle ceiling} {
    if {![dict exists $power $window]} {
        fail "no power for the $window window, log $build_dir/sta.log"
    }
    foreach value [dict get $power $window] {
        if {![string is double -strict $value]} {
            fail "the $window power '$value' is not a number"
        }
    }
}

# Check that each figure is plausible
# A window must burn more than its leakage, since the sample clocks and
# axi_clk never stop, and less than the ceiling, which toggles every pin at
# the rate of core_clk. A figure outside these bounds comes from a broken
# annotation, not from the design.
lassign [dict get $power ceiling] ceiling
foreach window {load idle} {
    lassign [dict get $power $window] cells lanes leakage
    if {!($cells > $leakage) || !($cells < $ceiling)} {
        fail [format "%s power %.4g mW is not plausible, it must lie between its leakage %.4g mW and the ceiling %.4g mW" \
            $window $cells $leakage $ceiling]
    }
}
puts [format "check_idle_power: both windows lie between their leakage and the ceiling of %.3f mW" $ceiling]

# State what the figure rests on
puts "check_idle_power: netlists $lane_netlist with [file tail $lane_spef] and $top_netlist\
    with [expr {$top_spef eq {} ? {no SPEF} : [file tail $top_spef]}], typical corner, SRAMs left out"
puts "check_idle_power: estimated: activity is the zero-delay gate-level simulation's, so glitches are not counted"
if {$top_spef eq ""} {
    puts "check_idle_power: estimated: the top has no clock tree and no wire capacitance yet,\
        and its pins take the routed lane's median slews"
}

# Judge the share
lassign [dict get $power load] load
lassign [dict get $power idle] idle
set share [expr {100.0 * $idle / $load}]
set margin [expr {($limit_pct / 100.0 * $load - $idle) / (1.0 - $limit_pct / 100.0)}]
puts [format "check_idle_power: run time %d s" [expr {[clock seconds] - $started}]]
set text [format "idle %.3f mW against load %.3f mW, %.2f%% of full load, at most %.0f%%" $idle $load $share $limit_pct]
if {$share > $limit_pct} {
    puts "check_idle_power: MISS $text"
    puts "check_idle_power: FAIL"
    exit 1
}
puts [format "check_idle_power: always-on power that both windows lack, such as the top's clock tree,\
    may add %.3f mW before the limit" $margin]
puts "check_idle_power: pass $text"
puts "check_idle_power: PASS"
