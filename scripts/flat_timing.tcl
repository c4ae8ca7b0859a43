# Flat timing of the top and its lanes

proc fail {text} {
    puts "flat_timing: ERROR $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set start_ms [clock milliseconds]
proc progress {text} {
    puts [format "flat_timing: %s (%.0f s)" $text [expr {([clock milliseconds] - $::start_ms) / 1000.0}]]
}

# Settings
set corner [setting FLAT_CORNER ""]
set mode [setting FLAT_MODE ""]
if {$corner ni {slow fast}} {
    fail "FLAT_CORNER must be slow or fast, not '$corner'"
}
if {$mode ni {func shift}} {
    fail "FLAT_MODE must be func or shift, not '$mode'"
}
set root [file normalize [file join [file dirname [info script]] ..]]
set top_netlist [setting FLAT_TOP_NETLIST build/top/final.v]
set top_spef [setting FLAT_TOP_SPEF build/top/final.spef]
set lane_netlist [setting FLAT_LANE_NETLIST build/lane/final.v]
set lane_spef [setting FLAT_LANE_SPEF build/lane/final.spef]
set report [setting FLAT_REPORT build/checks/flat_timing/$mode.$corner.rpt]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]
set sdc $root/constraints/columnar_agc.$mode.sdc
set lane_count 8
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
foreach file [list $top_netlist $top_spef $lane_netlist $lane_spef $sdc] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
progress "$mode mode, $corner corner"

# The lanes' own exceptions on their reset input
# The top's constraints see each lane as a block, so the lane's own
# exceptions on paths inside it are stated here for each copy, once the
# top's constraints are read. The lane's functional constraints
# (constraints/agc_lane.func.sdc) bound core_rst_n into the smp_clk reset
# synchronizer by one core_clk period and state no removal or hold
# relation there: the clear is asynchronous, and two smp_clk flops
# resample its release. The two lines must stand in the lane's file as
# written here, or the run stops. The lane's shift constraints have no
# such exception, so shift mode times these paths in full.
set lane_exceptions {
    {set_max_delay -ignore_clock_latency 813.8 -from [get_ports core_rst_n] -to [get_clocks smp_clk]}
    {set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks smp_clk]}
}
if {$mode eq "func"} {
    set lane_sdc [setting FLAT_LANE_SDC $root/constraints/agc_lane.func.sdc]
    if {![file readable $lane_sdc]} {
        fail "cannot read $lane_sdc"
    }
    set handle [open $lane_sdc]
    set lane_lines [lmap line [split [read $handle] "\n"] {string trim $line}]
    close $handle
    foreach line $lane_exceptions {
        if {$line ni $lane_lines} {
            fail "$lane_sdc no longer has the line '$line' that this run states for each lane"
        }
    }
}

# Check that each SPEF belongs to its netlist
# The final stage writes the SPEF after the netlist, one for both corners.
proc spef_design {file} {
    set handle [open $file]
    set design ""
    for {set line 0} {$line < 40 && [gets $handle text] >= 0} {incr line} {
        if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> design]} {
            break
        }
    }
    close $handle
    return $design
}
foreach {spef netlist design} [list $top_spef $top_netlist columnar_agc $lane_spef $lane_netlist agc_lane] {
    set found [spef_design $spef]
    if {$found ne $design} {
        fail "$spef is for design '$found', not $design"
    }
    if {[file mtime $spef] < [file mtime $netlist]} {
        fail "$spef is older than $netlist"
    }
}
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "Flat timing of columnar_agc, $mode mode, $corner corner"
puts $handle "top $top_netlist $top_spef"
puts $handle "lane $lane_netlist $lane_spef"
puts $handle "constraints $sdc\n"
close $handle

# Read the corner's libraries
# The SRAMs have a typical view only, which serves both corners.
source $root/flow/common/asap7.tcl
suppress_msg 1212 199
if {[catch {kit_liberty_files $corner {LVT RVT SLVT}} libraries]} {
    fail $libraries
}
lappend libraries $liberty_dir/fakeram_256x128.lib $liberty_dir/fakeram7_256x256.lib
foreach file $libraries {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    if {[catch {read_liberty $file} message]} {
        fail "cannot read $file: $message"
    }
}
progress "read [llength $libraries] Liberty files"

# Link the top with the lane netlist
foreach file [list $lane_netlist $top_netlist] {
    if {[catch {read_verilog $file} message]} {
        fail "cannot read $file: $message"
    }
    progress "read $file"
}
sta::redirect_string_begin
set linked [catch {link_design columnar_agc} message]
set link_log [sta::redirect_string_end]
if {$linked || !$message} {
    fail "cannot link columnar_agc: $message $link_log"
}

# Allow only fill, tap and decap cells without Liberty
# Their instances have no signal pins, and message 199 (suppressed) repeats
# this for every further instance.
foreach line [split $link_log "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {module (\S+) not found} $line -> module]} {
        fail "link: $line"
    }
    if {![regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_[A-Z]+$} $module]} {
        fail "no Liberty or netlist for $module: $line"
    }
    progress "physical-only cell $module has no Liberty"
}
set lanes [get_cells -quiet -filter "ref_name == agc_lane" u_lane*]
if {[llength $lanes] != $lane_count} {
    fail "expected $lane_count agc_lane instances, found [llength $lanes]"
}
foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} {
        fail "[get_full_name $lane] is not linked to the lane netlist"
    }
}
progress "linked columnar_agc with $lane_count lanes, [sta::network_leaf_instance_count] leaf instances"

# Read the parasitics, the lane's once for each copy
# Any warning means that a name in the SPEF is missing from the netlist.
proc read_parasitics {file args} {
    sta::redirect_string_begin
    set status [catch {read_spef {*}$args $file} message]
    set log [string trim [sta::redirect_string_end]]
    if {$status} {
        fail "cannot read $file: $message"
    }
    if {$log ne ""} {
        set lines [split $log "\n"]
        fail "$file does not match the netlist ([llength $lines] messages), first: [join [lrange $lines 0 4] "\n"]"
    }
}
read_parasitics $top_spef
progress "read $top_spef"
foreach lane $lanes {
    set path [get_full_name $lane]
    read_parasitics $lane_spef -path $path
    progress "read $lane_spef for $path"
}

# Check the annotation
# A driver whose net has no load is left out of the count, since the SPEF
# has no wire for it and it times nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $report a]
puts $handle $annotation
close $handle
set reported 0
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) } $line -> count]} {
        incr reported $count
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "cannot parse '$line' in the annotation report"
    }
    set loads 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} {
                incr loads
            }
        }
        $edges finish
    }
    if {$loads} {
        lappend missing $name
    } else {
        incr unloaded
    }
}
if {$reported != [llength $missing] + $unloaded} {
    fail "the annotation report counts $reported drivers but lists [expr {[llength $missing] + $unloaded}]"
}
progress "[llength $missing] loaded drivers without parasitics (limit $unannotated_limit), $unloaded without loads"
if {[llength $missing] > $unannotated_limit} {
    fail "[llength $missing] loaded drivers have no parasitics, first: [join [lrange $missing 0 9] {, }]"
}

# Read the constraints with the tree built
progress "reading $sdc"
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "cannot read $sdc: $message"
}
progress "read $sdc"

# The lane's reset exceptions for each copy (see above); each lane's
# smp_clk pin is on the top's sample clock of its index
if {$mode eq "func"} {
    foreach lane $lanes {
        set name [get_full_name $lane]
        if {![regexp {^u_lane(\d+)$} $name -> index]} {
            fail "cannot tell the sample clock of lane $name"
        }
        set pin [get_pins -quiet $name/core_rst_n]
        set clock [get_clocks -quiet smp_clk$index]
        if {[llength $pin] != 1 || [llength $clock] != 1} {
            fail "no core_rst_n pin or smp_clk$index clock for $name"
        }
        set_max_delay -ignore_clock_latency 813.8 -through $pin -to $clock
        set_false_path -hold -through $pin -to $clock
    }
    progress "stated the lane's reset exceptions for [llength $lanes] lanes"
}


# List the port references
# In a flat run the mean arrival counts the lanes' registers as well as the
# top's, so the reference register can differ from sign-off's.
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        progress "port budgets of $clock count from $pin"
    }
}

# Check that every register is clocked
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked [string trim [sta::redirect_string_end]]
if {$unclocked ne ""} {
    set handle [open $report a]
    puts $handle $unclocked
    close $handle
    fail "registers without a clock: [lindex [split $unclocked "\n"] 0]"
}

# Report slack of the whole design
set results {}
foreach {check min_max} {setup max hold min} {
    set worst [sta::worst_slack -$min_max]
    set total [sta::total_negative_slack -$min_max]
    if {![string is double -strict $worst] || ![string is double -strict $total] || abs($worst) > 1e9} {
        fail "no $check result ('$worst', '$total')"
    }
    dict set results $check [list $worst $total]
    progress [format "%s %s %s WNS %.1f ps, TNS %.1f ps" $mode $corner $check $worst $total]
    report_checks -path_delay $min_max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
}

# Classify the worst paths across the lane boundary
proc lane_of {pin} {
    if {[regexp {^u_lane(\d+)/} [get_full_name $pin] -> index]} {
        return $index
    }
    return ""
}

proc startpoint {end} {
    set pins [lreverse [[$end path] pins]]
    for {set index 0} {$index < [llength $pins]} {incr index} {
        if {![sta::is_clock [lindex $pins $index]]} {
            return [lindex $pins [expr {max($index - 1, 0)}]]
        }
    }
    return [lindex $pins 0]
}

proc report_class {label ends same_lane} {
    foreach {check min_max} {setup max hold min} {
        set chosen ""
        foreach end $ends {
            if {[$end min_max] ne $min_max} continue
            set from [startpoint $end]
            if {$same_lane && ([lane_of $from] eq "" || [lane_of $from] ne [lane_of [$end pin]])} continue
            set chosen $end
            break
        }
        if {$chosen eq ""} {
            fail "no $check path $label"
        }
        set slack [sta::time_sta_ui [$chosen slack]]
        progress [format "worst %s %s %.1f ps, %s to %s" $check $label $slack [get_full_name $from] [get_full_name [$chosen pin]]]
        set handle [open $::report a]
        puts $handle [format "\nWorst %s path %s\n" $check $label]
        close $handle
        sta::redirect_file_append_begin $::report
        sta::report_path_ends [list $chosen]
        sta::redirect_file_end
    }
}

# Report the worst paths into and out of the lanes
set options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
sta::parse_report_path_options report_checks options full 0
set lane_inputs [get_pins -filter "direction == input" u_lane*/*]
set lane_outputs [get_pins -filter "direction == output" u_lane*/*]
set ends [find_timing_paths -through $lane_inputs -path_delay min_max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
report_class "into a lane" $ends 0
set ends [find_timing_paths -through $lane_outputs -path_delay min_max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
report_class "out of a lane" $ends 0

# Report the worst paths inside one lane
# Paths that leave one lane and enter another also match the lane pins
# below, so the path is taken from the first 50.
set lane_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[lane_of $pin] ne ""} {
        lappend lane_clock_pins $pin
    }
}
set lane_data_pins {}
foreach pin [all_registers -data_pins] {
    if {[lane_of $pin] ne ""} {
        lappend lane_data_pins $pin
    }
}
progress "[llength $lane_clock_pins] register clock pins and [llength $lane_data_pins] data pins in the lanes"
set ends [find_timing_paths -from $lane_clock_pins -to $lane_data_pins -path_delay min_max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
report_class "inside one lane" $ends 1

# Judge
set failed 0
dict for {check figures} $results {
    lassign $figures worst total
    if {$worst < 0} {
        puts [format "flat_timing: FAIL %s %s %s WNS %.1f ps, TNS %.1f ps" $mode $corner $check $worst $total]
        set failed 1
    }
}
progress "report in $report"
if {$failed} {
    exit 1
}
puts "flat_timing: PASS $mode $corner"
