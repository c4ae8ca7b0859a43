#!/usr/bin/env tclsh
# Scan shift check

proc say {text} {
    puts "check_scan_shift: $text"
    flush stdout
}

proc fail {text} {
    say "FAIL $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read the settings
set level [setting SCAN_LEVEL ""]
switch -- $level {
    lane {
        set design agc_lane
        set chain_count 2
    }
    top {
        set design columnar_agc
        set chain_count 18
    }
    default {
        fail "SCAN_LEVEL must be lane or top, not '$level'"
    }
}
set lane_netlist [setting SCAN_LANE_NETLIST build/lane/final.v]
set top_netlist [setting SCAN_TOP_NETLIST build/top/final.v]
set build_dir [setting SCAN_BUILD build/checks/scan_shift_$level]
set bench_dir tests/scan_shift
set liberty_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set threads [setting SCAN_THREADS 3]
set time_limit [setting SCAN_TIMEOUT 1800]
if {![string is integer -strict $threads] || $threads < 1} {
    fail "SCAN_THREADS must be a positive integer, not '$threads'"
}
if {![string is integer -strict $time_limit] || $time_limit < 1} {
    fail "SCAN_TIMEOUT must be a positive number of seconds, not '$time_limit'"
}
set netlists [list $lane_netlist]
if {$level eq "top"} {
    lappend netlists $top_netlist
}
foreach file [concat $netlists [list $bench_dir/scan_shift_tb.sv $bench_dir/${level}_harness.sv $bench_dir/cell_models.v]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
foreach tool {yosys iverilog timeout} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool is not on PATH"
    }
}

# Take vvp from beside iverilog, since the two must be of one release
set vvp [file join [file dirname [lindex [auto_execok iverilog] 0]] vvp]
if {![file executable $vvp]} {
    fail "no vvp beside [lindex [auto_execok iverilog] 0]"
}
file mkdir $build_dir
say "level $level, design $design, $chain_count chains, build folder $build_dir"

# Start the cell models
# Every function comes from the kit's Liberty at the typical corner, for
# the three flavors in the netlists. Yosys runs beside the netlist parse
# when more than one thread is allowed.
set libraries {}
foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach flavor {LVT RVT SLVT} {
        set found [glob -nocomplain $liberty_dir/asap7sc7p5t_${family}_${flavor}_TT_nldm_*.lib*]
        if {[llength $found] != 1} {
            fail "expected one $family $flavor typical Liberty file in $liberty_dir, found [llength $found]"
        }
        lappend libraries [lindex $found 0]
    }
}
set yosys_script [join [lmap library $libraries {format "read_liberty -ignore_miss_func %s" $library}] "; "]
append yosys_script "; opt_clean; write_verilog -noattr $build_dir/cells.v"
file delete $build_dir/cells.v
say "building cell models from [llength $libraries] Liberty files with yosys"
set model_job [open |[list timeout $time_limit yosys -q -l $build_dir/cells.log -p $yosys_script 2>@1] r]
if {$threads < 2} {
    set model_output [read $model_job]
    set model_status [catch {close $model_job} model_message]
    set model_job ""
}

# Name a net or module
# An escaped name keeps its backslash unless it is a plain identifier, so
# the scalar \name[3] stays apart from bit 3 of the bus name, as in Verilog.
proc identifier {escaped plain} {
    if {$plain ne "" || [regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $escaped]} {
        return $escaped$plain
    }
    return "\\$escaped"
}

# Expand a net expression to bits, most significant first
proc bit_range {name first last} {
    set step [expr {$first >= $last ? -1 : 1}]
    set bits {}
    for {set index $first} {$index != $last + $step} {incr index $step} {
        lappend bits "$name\[$index\]"
    }
    return $bits
}

proc element_bits {module text} {
    set text [string trim $text]
    if {[regexp {^(\d*)\s*'\s*[sS]?[bBhHdDoO]} $text -> width]} {
        if {$width eq ""} {
            set width 1
        }
        return [lrepeat $width <constant>]
    }
    if {![regexp {^(?:\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*))\s*(?:\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\])?$} $text -> escaped plain first last]} {
        error "cannot read net '$text' in $module"
    }
    set name [identifier $escaped $plain]
    if {$first eq ""} {
        if {[info exists ::width($module,$name)]} {
            return [bit_range $name {*}$::width($module,$name)]
        }
        return [list $name]
    }
    if {$last eq ""} {
        return [list "$name\[$first\]"]
    }
    return [bit_range $name $first $last]
}

proc expression_bits {module text} {
    set text [string trim $text]
    if {$text eq ""} {
        return {}
    }
    if {[string index $text 0] ne "\{"} {
        return [element_bits $module $text]
    }
    set inner [string range $text 1 end-1]
    if {[string index $text end] ne "\}" || [string first "\{" $inner] >= 0} {
        error "cannot read concatenation '$text' in $module"
    }
    set bits {}
    foreach element [split $inner ,] {
        lappend bits {*}[element_bits $module $element]
    }
    return $bits
}

# Follow assign statements to one name per net
proc canonical {module net} {
    while {[info exists ::parent($module,$net)]} {
        set net $::parent($module,$net)
    }
    return $net
}

proc join_nets {module first second} {
    set first [canonical $module $first]
    set second [canonical $module $second]
    if {$first ne $second && $first ne "<constant>"} {
        set ::parent($module,$first) $second
    }
}

proc read_netlist {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle

    # Write the simulation copy without physical-only cells
    # Fillers, taps and decaps have no pins, and dropping their hundreds of
    # thousands of instances keeps Icarus small.
    set dropped [regsub -all -line {^[ \t]*[^ \t(]+[ \t]+[^ \t(]+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n} $text {} kept]
    set copy $::build_dir/[file rootname [file tail $file]]_[llength $::simulation_files].v
    set handle [open $copy w]
    puts -nonewline $handle $kept
    close $handle
    lappend ::simulation_files $copy
    unset kept

    # Split into modules and statements
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\(\*.*?\*\)} $text {} text
    regsub -all -line {//.*$} $text {} text
    set modules {}
    foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
        set statements [split $chunk ";"]
        if {![regexp {^\s*module\s+(?:\\(\S+)|([^\s(]+))} [lindex $statements 0] -> escaped plain]} {
            error "cannot find the module name in $file near '[string range [string trim $chunk] 0 80]'"
        }
        set module [identifier $escaped $plain]
        if {[info exists ::defined($module)]} {
            error "module $module is defined in both $::defined($module) and $file"
        }
        set ::defined($module) $file
        set ::ports($module) [dict create]
        set ::instances($module) {}
        set assigns {}
        foreach statement [lrange $statements 1 end] {
            set statement [string trim $statement]
            if {$statement eq ""} continue
            if {[regexp {^(input|output|inout|wire|reg|tri)\M\s*(?:(?:wire|reg|signed)\s+)*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$} $statement -> kind first last names]} {
                foreach name [split $names ,] {
                    set name [string trim $name]
                    if {[string index $name 0] eq "\\"} {
                        set name [identifier [string range $name 1 end] ""]
                    }
                    if {$first ne ""} {
                        set ::width($module,$name) [list $first $last]
                    }
                    if {$kind in {input output inout}} {
                        dict set ::ports($module) $name $kind
                    }
                }
            } elseif {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
                lappend assigns $left $right
            } elseif {[regexp {^(?:\\(\S+)|([^\s(\\]+))\s+(?:\\(\S+)|([^\s(\\]+))\s*\((.*)\)$} $statement -> cell_escaped cell_plain escaped plain body]} {
                if {[string trim $body] eq ""} continue
                set connections [dict create]
                foreach {- pin expression} [regexp -all -inline {\.\s*([A-Za-z_][A-Za-z0-9_$]*)\s*\(([^()]*)\)} $body] {
                    dict set connections $pin [expression_bits $module $expression]
                }
                if {![dict size $connections]} {
                    error "cannot read the connections of $escaped$plain in $module"
                }
                lappend ::instances($module) [list [identifier $cell_escaped $cell_plain] $escaped$plain $connections]
            } else {
                error "cannot read '[string range $statement 0 80]' in module $module of $file"
            }
        }
        foreach {left right} $assigns {
            set left_bits [lreverse [expression_bits $module $left]]
            set right_bits [lreverse [expression_bits $module $right]]
            foreach left_bit $left_bits right_bit $right_bits {
                if {$left_bit ne "" && $right_bit ne ""} {
                    join_nets $module $right_bit $left_bit
                }
            }
        }
        lappend modules $module
    }
    return [list $modules $dropped]
}

# Parse the netlists
set simulation_files {}
foreach file $netlists {
    say "reading $file"
    if {[catch {read_netlist $file} result]} {
        fail "cannot parse $file: $result"
    }
    lassign $result modules dropped
    set counts [lmap module $modules {llength $::instances($module)}]
    say "read [llength $modules] modules with [tcl::mathop::+ 0 {*}$counts] instances from $file, $dropped physical-only cells left out of the simulation"
}
if {![info exists defined($design)]} {
    fail "no module $design in [join $netlists { or }]"
}
if {![info exists defined(agc_lane)]} {
    fail "no module agc_lane in $lane_netlist"
}
if {$defined(agc_lane) ne $lane_netlist} {
    fail "agc_lane must come from $lane_netlist, not $defined(agc_lane)"
}

# Index the chain pins
# ASAP7's scan flops have QN only, so every flop inverts. Lockup latches,
# buffers and hold cells pass the data on unchanged, and inverters invert.
proc cell_kind {cell} {
    if {[info exists ::kinds($cell)]} {
        return $::kinds($cell)
    }
    if {[info exists ::defined($cell)]} {
        set kind module
    } elseif {[regexp {^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$} $cell]} {
        set kind flop
    } elseif {[regexp {^D[LH]Lx\w+_ASAP7_75t_(R|L|SL)$} $cell]} {
        set kind latch
    } elseif {[regexp {^(BUF|HB)\w+_ASAP7_75t_(R|L|SL)$} $cell]} {
        set kind buffer
    } elseif {[regexp {^(INV|CKINV)\w+_ASAP7_75t_(R|L|SL)$} $cell]} {
        set kind inverter
    } else {
        set kind other
    }
    set ::kinds($cell) $kind
    return $kind
}

array set chain_input {flop SI latch D buffer A inverter A}
array set chain_output {flop QN latch Q buffer Y inverter Y}
foreach module [array names instances] {
    set index 0
    foreach instance $instances($module) {
        lassign $instance cell name connections
        set kind [cell_kind $cell]
        if {$kind eq "module"} {
            set pins [dict keys $connections]
        } elseif {$kind eq "other"} {
            set pins {}
        } else {
            set pins [list $chain_input($kind)]
        }
        foreach pin $pins {
            if {![dict exists $connections $pin]} continue
            set position 0
            foreach bit [dict get $connections $pin] {
                set net [canonical $module $bit]
                if {$net ne "<constant>"} {
                    lappend loads($module,$net) [list $index $pin $position]
                }
                incr position
            }
        }
        incr index
    }
    dict for {port direction} $ports($module) {
        if {[info exists width($module,$port)]} {
            set bits [bit_range $port {*}$width($module,$port)]
        } else {
            set bits [list $port]
        }
        set port_bits($module,$port) $bits
        foreach bit $bits {
            lappend port_at($module,[canonical $module $bit]) [list $bit $direction]
        }
    }
}

# Place a net in the hierarchy
# A context is the list of module instances above the current net, each
# as {parent index}.
proc context_module {context} {
    if {![llength $context]} {
        return $::design
    }
    lassign [lindex $context end] parent index
    return [lindex $::instances($parent) $index 0]
}

proc context_name {context} {
    set names {}
    foreach frame $context {
        lassign $frame parent index
        lappend names [lindex $::instances($parent) $index 1]
    }
    return [join $names /]
}

proc instance_name {context index} {
    set name [lindex $::instances([context_module $context]) $index 1]
    if {[llength $context]} {
        return [context_name $context]/$name
    }
    return $name
}

proc pin_net {module index pin} {
    set connections [lindex $::instances($module) $index 2]
    if {![dict exists $connections $pin] || [llength [dict get $connections $pin]] != 1} {
        return ""
    }
    set net [canonical $module [lindex [dict get $connections $pin] 0]]
    if {$net eq "<constant>"} {
        return ""
    }
    return $net
}

# Find the loads that continue a chain, through buffers, inverters and
# module ports
proc chain_loads {context net} {
    set found {}
    set queue [list [list $context $net 0 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item context net parity depth
        set module [context_module $context]
        set net [canonical $module $net]
        if {[dict exists $seen $context $net]} continue
        dict set seen $context $net 1
        if {[info exists ::loads($module,$net)]} {
            foreach load $::loads($module,$net) {
                lassign $load index pin position
                lassign [lindex $::instances($module) $index] cell name connections
                set kind [cell_kind $cell]
                switch -- $kind {
                    flop - latch {
                        lappend found [list $kind $context $index $parity]
                    }
                    buffer - inverter {
                        set output [pin_net $module $index Y]
                        if {$output ne "" && $depth < 64} {
                            lappend queue [list $context $output [expr {$parity ^ ($kind eq "inverter")}] [expr {$depth + 1}]]
                        }
                    }
                    module {
                        if {![info exists ::port_bits($cell,$pin)] || [dict get $::ports($cell) $pin] ne "input"} continue
                        set bits $::port_bits($cell,$pin)
                        set from_lsb [expr {[llength [dict get $connections $pin]] - 1 - $position}]
                        if {$from_lsb < [llength $bits]} {
                            set inner [lindex $bits end-$from_lsb]
                            lappend queue [list [concat $context [list [list $module $index]]] $inner $parity $depth]
                        }
                    }
                }
            }
        }
        if {![info exists ::port_at($module,$net)]} continue
        foreach port $::port_at($module,$net) {
            lassign $port bit direction
            if {$direction ne "output"} continue
            if {![llength $context]} {
                if {[string match {scan_out\[*\]} $bit]} {
                    lappend found [list port $context $bit $parity]
                }
                continue
            }
            lassign [lindex $context end] parent index
            set port_name $bit
            if {![info exists ::port_bits($module,$bit)]} {
                regexp {^(.*)\[-?\d+\]$} $bit -> port_name
            }
            set bits $::port_bits($module,$port_name)
            set from_lsb [expr {[llength $bits] - 1 - [lsearch -exact $bits $bit]}]
            set connections [lindex $::instances($parent) $index 2]
            if {![dict exists $connections $port_name]} continue
            set outer [dict get $connections $port_name]
            if {$from_lsb < [llength $outer]} {
                set outer_net [lindex $outer end-$from_lsb]
                if {$outer_net ne "<constant>"} {
                    lappend queue [list [lrange $context 0 end-1] $outer_net $parity $depth]
                }
            }
        }
    }
    return $found
}

# Follow one chain from its scan input to a scan output
proc trace_chain {chain} {
    set context {}
    set net "scan_in\[$chain\]"
    set flops 0
    set latches 0
    set parity 0
    while {1} {
        set found [chain_loads $context $net]
        set where [expr {[llength $context] ? "[context_name $context]/$net" : $net}]
        if {![llength $found]} {
            return [list error "stops at net $where after $flops flops"]
        }
        if {[llength $found] > 1} {
            set names [lmap item $found {
                lassign $item kind item_context index
                expr {$kind eq "port" ? $index : [instance_name $item_context $index]}
            }]
            return [list error "forks at net $where after $flops flops, into [join $names {, }]"]
        }
        lassign [lindex $found 0] kind context index step_parity
        set parity [expr {$parity ^ $step_parity}]
        if {$kind eq "port"} {
            if {$index ne "scan_out\[$chain\]"} {
                return [list error "ends at $index after $flops flops"]
            }
            return [list ok $flops $latches $parity]
        }
        set name [instance_name $context $index]
        if {[info exists ::chained($name)]} {
            return [list error "reaches $name a second time, already on chain $::chained($name)"]
        }
        set ::chained($name) $chain
        set module [context_module $context]
        set net [pin_net $module $index $::chain_output($kind)]
        if {$net eq ""} {
            return [list error "stops at the open output of $name"]
        }
        if {$kind eq "flop"} {
            incr flops
            set parity [expr {$parity ^ 1}]
        } else {
            incr latches
        }
    }
}

# List the scan flops below a module by full name
proc scan_flops {module prefix} {
    set names {}
    foreach instance $::instances($module) {
        lassign $instance cell name
        switch -- [cell_kind $cell] {
            flop {
                lappend names $prefix$name
            }
            module {
                lappend names {*}[scan_flops $cell $prefix$name/]
            }
        }
    }
    return $names
}

# Trace every chain
foreach port {scan_in scan_out} {
    if {![info exists port_bits($design,$port)] || [llength $port_bits($design,$port)] != $chain_count} {
        fail "$design has no $chain_count-bit port $port"
    }
}
say "tracing $chain_count chains from scan_in through SI pins"
set failures 0
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set trace($chain) [trace_chain $chain]
    lassign $trace($chain) status flops latches parity
    if {$status ne "ok"} {
        say "FAIL chain $chain traced: [lindex $trace($chain) 1]"
        incr failures
        continue
    }
    if {$flops == 0} {
        say "FAIL chain $chain traced: no scan flop between scan_in\[$chain\] and scan_out\[$chain\]"
        set trace($chain) [list error "holds no scan flop"]
        incr failures
        continue
    }
    say [format "chain %d traced: %d scan flops, %d lockup latches, %s" $chain $flops $latches \
        [expr {$parity ? "inverting" : "non-inverting"}]]
    set longest [expr {max($longest, $flops)}]
}
set all_flops [scan_flops $design ""]
if {$failures} {
    say "[llength $all_flops] scan flops in $design, flops on no chain not counted since a trace failed"
} else {
    set unchained {}
    foreach name $all_flops {
        if {![info exists chained($name)]} {
            lappend unchained $name
        }
    }
    say "[llength $all_flops] scan flops in $design, [llength $unchained] on no chain"
    if {[llength $unchained]} {
        say "FAIL [llength $unchained] of [llength $all_flops] scan flops on no chain, for example [join [lrange $unchained 0 4] {, }]"
        incr failures
    }
}

# Finish the cell models
if {$model_job ne ""} {
    set model_output [read $model_job]
    set model_status [catch {close $model_job} model_message]
}
if {$model_status || ![file exists $build_dir/cells.v]} {
    puts $model_output
    fail "yosys could not build the cell models, log $build_dir/cells.log"
}

# Write the stimulus
# Each chain gets 16 cycles of 0, a 64-bit marker of its own and then 0
# again. The run is long enough for the marker to leave the longest traced
# chain, or a whole lane where that is longer, with 64 cycles to spare.
set lead 16
set marker_length 64
set guard 64
set lane_flops [llength [scan_flops agc_lane ""]]
set reach [expr {max($longest, $lane_flops)}]
set cycles [expr {$reach + $lead + $marker_length + $guard}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set state [expr {(0x9E3779B9 ^ (($chain + 1) * 0x85EBCA6B)) & 0xFFFFFFFF}]
    set marker ""
    while {[string length $marker] < $marker_length} {
        set state [expr {($state ^ ($state << 13)) & 0xFFFFFFFF}]
        set state [expr {$state ^ ($state >> 17)}]
        set state [expr {($state ^ ($state << 5)) & 0xFFFFFFFF}]
        append marker [expr {$state & 1}]
    }
    set input($chain) [string repeat 0 $lead]$marker[string repeat 0 [expr {$cycles - $lead - $marker_length}]]
}
set handle [open $build_dir/stimulus.txt w]
for {set cycle 0} {$cycle < $cycles} {incr cycle} {
    set line ""
    for {set chain [expr {$chain_count - 1}]} {$chain >= 0} {incr chain -1} {
        append line [string index $input($chain) $cycle]
    }
    puts $handle $line
}
close $handle

# Compile the bench
set vvp_file $build_dir/scan_shift.vvp
file delete $vvp_file $build_dir/response.txt
set command [list timeout $time_limit iverilog -g2012 -o $vvp_file -s scan_shift_tb -P scan_shift_tb.CHAINS=$chain_count \
    $bench_dir/scan_shift_tb.sv $bench_dir/${level}_harness.sv $bench_dir/cell_models.v $build_dir/cells.v {*}$simulation_files]
catch {exec iverilog -V </dev/null 2>@1} version
say "compiling with [lindex [split $version \n] 0], log $build_dir/compile.log"
set started [clock seconds]
if {[catch {exec {*}$command >& $build_dir/compile.log} message options]} {
    set code [lindex [dict get $options -errorcode] end]
    if {$code eq "124"} {
        fail "Icarus compile timed out after $time_limit s"
    }
    catch {exec grep -i -m 20 "error\|unknown module" $build_dir/compile.log} errors
    puts $errors
    fail "Icarus could not compile the bench, log $build_dir/compile.log"
}
say "compiled in [expr {[clock seconds] - $started}] s"

# Shift the patterns through
say "shifting $cycles cycles, log $build_dir/run.log"
set started [clock seconds]
set run_log [open $build_dir/run.log w]
set simulation [open |[list timeout $time_limit $vvp -n $vvp_file +stimulus=$build_dir/stimulus.txt \
    +response=$build_dir/response.txt +cycles=$cycles 2>@1] r]
while {[gets $simulation line] >= 0} {
    puts $run_log $line
    if {[string match "scan_shift:*" $line]} {
        say [string trim [string range $line 11 end]]
    }
}
close $run_log
if {[catch {close $simulation} message options]} {
    set code [lindex [dict get $options -errorcode] end]
    if {$code eq "124"} {
        fail "simulation timed out after $time_limit s"
    }
    fail "vvp ended with an error ($message), log $build_dir/run.log"
}
say "shifted in [expr {[clock seconds] - $started}] s"

# Read the chain outputs
if {![file readable $build_dir/response.txt]} {
    fail "the bench wrote no $build_dir/response.txt"
}
set handle [open $build_dir/response.txt]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {[llength $lines] != $cycles} {
    fail "the response holds [llength $lines] of $cycles cycles"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set output($chain) ""
}
foreach line $lines {
    if {![regexp "^\[01xz\]{$chain_count}\$" $line]} {
        fail "cannot read response line '$line'"
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        append output($chain) [string index $line end-$chain]
    }
}

# Measure each chain
# The length is the smallest delay at which the output, from then on,
# equals the input delayed and inverted or not, with no X left. The
# whole marker must fall inside that window.
proc measure {input output limit} {
    set last_unknown [expr {max([string last x $output], [string last z $output])}]
    set inverted [string map {0 1 1 0} $input]
    for {set delay [expr {$last_unknown + 1}]} {$delay <= $limit} {incr delay} {
        set window [string range $output $delay end]
        set span [expr {[string length $window] - 1}]
        if {$window eq [string range $input 0 $span]} {
            return [list $delay 0]
        }
        if {$window eq [string range $inverted 0 $span]} {
            return [list $delay 1]
        }
    }
    return [list "" $last_unknown]
}

set limit [expr {$cycles - $lead - $marker_length - $guard / 2}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set label "chain $chain (scan_in\[$chain\] to scan_out\[$chain\])"
    lassign [measure $input($chain) $output($chain) $limit] delay detail
    if {$delay eq ""} {
        if {$detail >= $limit} {
            say "FAIL $label: X at the output until cycle $detail of $cycles"
        } else {
            say "FAIL $label: the marker does not come out within $limit cycles"
        }
        incr failures
        continue
    }
    set polarity [expr {$detail ? "inverting" : "non-inverting"}]
    lassign $trace($chain) status flops latches parity
    if {$status ne "ok"} {
        say "FAIL $label: shifts $delay cycles, $polarity, but its trace [lindex $trace($chain) 1]"
        incr failures
        continue
    }
    if {$delay != $flops || $detail != $parity} {
        say [format "FAIL %s: shifts %d cycles, %s, but the trace finds %d scan flops, %s" $label $delay $polarity \
            $flops [expr {$parity ? "inverting" : "non-inverting"}]]
        incr failures
        continue
    }
    say [format "pass %s: shifts %d cycles, %s, as traced over %d scan flops and %d lockup latches" \
        $label $delay $polarity $flops $latches]
}

if {$failures} {
    say "FAIL $level, [expr {$failures == 1 ? "1 finding" : "$failures findings"}]"
    exit 1
}
say "PASS $level, $chain_count chains, [llength $all_flops] scan flops shifted"
