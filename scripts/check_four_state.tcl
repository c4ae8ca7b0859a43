#!/usr/bin/env tclsh
# Four-state reset check

package require json

proc fail {text} {
    puts "check_four_state: ERROR $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design_file [setting DESIGN_JSON design.json]
set bench_dir [setting FOUR_STATE_BENCH tests/four_state]
set build_dir [setting FOUR_STATE_BUILD build/checks/four_state]
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set kit_verilog $::env(FLOW_HOME)/platforms/asap7/verilog

# Read the file list
if {![file readable $design_file]} {
    fail "cannot read $design_file"
}
set handle [open $design_file]
set design [json::json2dict [read $handle]]
close $handle
if {![dict exists $design files] || ![llength [dict get $design files]]} {
    fail "$design_file has no files"
}
set sources [dict get $design files]
foreach file $sources {
    if {![file readable $file]} {
        fail "cannot read $file named in $design_file"
    }
}
puts "check_four_state: [llength $sources] RTL files from $design_file"

# Collect the kit models
# dff.v repeats flops of the SEQ library and empty.v holds no cell, so only
# the five libraries are read, each as a library file.
set kit_libraries [lsort [glob -nocomplain $kit_verilog/stdcell/asap7sc7p5t_*.v]]
if {[llength $kit_libraries] != 5} {
    fail "expected 5 kit cell libraries in $kit_verilog/stdcell, found [llength $kit_libraries]"
}
set store_model $kit_verilog/fakeram_256x128.v
set table_model $kit_verilog/fakeram7_256x256.sv
foreach file [list $store_model $table_model] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
foreach file [list four_state_tb.sv slvt_cells.v] {
    if {![file readable $bench_dir/$file]} {
        fail "cannot read $bench_dir/$file"
    }
}
if {[auto_execok iverilog] eq "" || [auto_execok vvp] eq ""} {
    fail "iverilog or vvp is not on PATH"
}
puts "check_four_state: [lindex [split [exec iverilog -V </dev/null 2>@1] "\n"] 0]"

# Strip the store model's specify block on the fly
# Icarus rejects its edge-sensitive path without a data source, and the
# block holds only zero delays. The model is read through a pipe, not copied.
file mkdir $build_dir
set store_stripped $build_dir/fakeram_256x128.pipe
file delete $store_stripped
exec mkfifo $store_stripped

# Compile the design with the bench
set command [list iverilog -g2012 -o $build_dir/four_state.vvp -s four_state_tb \
    {*}$sources $store_stripped $table_model $bench_dir/slvt_cells.v $bench_dir/four_state_tb.sv]
foreach library $kit_libraries {
    lappend command -l $library
}
puts "check_four_state: compiling with Icarus"
set feeder [exec sh -c {sed "/^ *specify/,/^ *endspecify/d" "$0" > "$1"} $store_model $store_stripped </dev/null &]
set status [catch {exec {*}$command >& $build_dir/compile.log} message]
catch {
    set drain [open $store_stripped {RDONLY NONBLOCK}]
    read $drain
    close $drain
}
file delete $store_stripped
if {$status} {
    catch {exec grep -v "sorry: constant selects\|timing check\|ifnone" $build_dir/compile.log | tail -20} errors
    puts $errors
    fail "Icarus could not compile the design, log $build_dir/compile.log"
}

# Run the bench
puts "check_four_state: running, log $build_dir/run.log"
set status [catch {exec vvp -n $build_dir/four_state.vvp > $build_dir/run.log 2>@1} message]
set handle [open $build_dir/run.log]
set lines [split [read $handle] "\n"]
close $handle
set verdict ""
set group_lines 0
foreach line $lines {
    if {[string match "four_state:*" $line]} {
        puts "check_four_state: [string range $line 12 end]"
        if {[regexp {^four_state: (pass|MISS) } $line]} {
            incr group_lines
        }
    }
    if {[regexp {^FOUR_STATE (PASS|FAIL)$} $line -> word]} {
        set verdict $word
    }
}
if {$status} {
    fail "vvp ended with an error: $message"
}
if {$verdict eq ""} {
    fail "the bench printed no verdict, log $build_dir/run.log"
}
if {$group_lines != 4} {
    fail "expected 4 output groups in the verdict, found $group_lines"
}
if {$verdict ne "PASS"} {
    puts "check_four_state: FAIL, a control output is unknown after reset"
    exit 1
}
puts "check_four_state: PASS, no control output unknown after the resets acted"
