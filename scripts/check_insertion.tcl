# Insertion delay and skew at the clock sinks

# The database is timed at the slow corner with propagated clocks. A sink
# is a register clock pin; times are rising arrivals in ps. The mean
# insertion of each clock must lie within 30 ps of its target, the window
# that flow/clock_plan.csv gives the port registers, because port budgets
# count from that mean. Skew is the spread from the earliest to the latest
# sink.
#
# At the lane level the target is the lane's share of the insertion, the
# lane tree of the clock plan. The lane's figures are written to a file
# that the top run reads: a lane instance counts at the top as its clock
# pin arrival plus the lane's own earliest, mean and latest sink, measured
# on the lane's database, since the lane's Liberty view carries no
# internal latency.
set window_ps 30.0

proc fail {text} {
    puts "check_insertion: ERROR $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set level [setting INSERTION_LEVEL lane]
set database [setting INSERTION_DB build/$level/cts.odb]
set spef [setting INSERTION_SPEF none]
set lane_result [setting INSERTION_LANE_RESULT build/checks/insertion_lane.txt]
set lane_master agc_lane
switch $level {
    lane {
        set settings [setting INSERTION_SETTINGS flow/lane/settings.tcl]
        set sdc [setting INSERTION_SDC constraints/agc_lane.func.sdc]
        # clock target skew
        set targets {core_clk 150 80 smp_clk 100 80}
    }
    top {
        set settings [setting INSERTION_SETTINGS flow/top/settings.tcl]
        set sdc [setting INSERTION_SDC constraints/columnar_agc.func.sdc]
        set targets {core_clk 595 100 axi_clk 714 100}
        for {set k 0} {$k < 8} {incr k} {
            lappend targets smp_clk$k 595 80
        }
    }
    default {
        fail "INSERTION_LEVEL must be lane or top, not $level"
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
foreach file [list $database $settings $sdc] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Read the slow corner
source [file join [file dirname [file normalize [info script]]] .. flow common asap7.tcl]
source $settings
source $platform_dir/liberty_suppressions.tcl
define_corners slow
foreach file [concat [kit_liberty_files slow $vts] [dict get $extra_liberty slow]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    read_liberty -corner slow $file
}
puts "check_insertion: reading $database"
if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$spef ne "none"} {
    if {![file readable $spef]} {
        fail "cannot read $spef"
    }
    puts "check_insertion: parasitics from $spef"
    read_spef $spef
} else {
    puts "check_insertion: parasitics estimated from placement"
    estimate_parasitics -placement
}

# Check that the tree is built
# The lane's tree comes from the tree builder (clkbuf*), the top's from its
# own script (clk_*).
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clk_* [$inst getName]]} {
        incr buffers
    }
}
puts "check_insertion: $buffers tree buffers"
if {$buffers == 0} {
    fail "$database holds no clock tree buffer"
}

# Collect the rising arrival at each sink of a clock
proc arrivals {clock} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            fail "no arrival at [get_full_name $pin] for $clock"
        }
        lappend times $arrival
    }
    return $times
}

proc spread {times} {
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end] [llength $times]]
}

# Read the lane's own figures for the top
set lane_figures [dict create]
if {$level eq "top"} {
    if {![file readable $lane_result]} {
        fail "no lane figures at $lane_result; run the check on the lane first"
    }
    set handle [open $lane_result]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) (\d+)$} $line -> clock early mean late count]} {
            dict set lane_figures $clock [list $early $mean $late $count]
        } elseif {[string trim $line] ne ""} {
            fail "cannot parse '$line' in $lane_result"
        }
    }
    close $handle
    foreach clock {core_clk smp_clk} {
        if {![dict exists $lane_figures $clock]} {
            fail "$lane_result has no $clock figures"
        }
    }
    set lanes [get_cells -quiet -filter "ref_name == $lane_master" *]
    if {[llength $lanes] != 8} {
        fail "expected 8 $lane_master instances, found [llength $lanes]"
    }
}

# Judge each clock
set misses 0
set records {}
foreach {clock target skew_limit} $targets {
    if {![llength [get_clocks -quiet $clock]]} {
        fail "$sdc defines no clock $clock"
    }
    set times [arrivals $clock]
    set early {}
    set late {}
    set weighted 0.0
    set count [llength $times]
    if {$count} {
        lassign [spread $times] first mean last
        lappend early $first
        lappend late $last
        set weighted [expr {$mean * $count}]
    }
    puts [format "check_insertion: %s %d own sinks" $clock $count]

    # Add each lane's sinks behind its clock pin
    if {$level eq "top"} {
        set lane_clock [expr {$clock eq "core_clk" ? "core_clk" : [string match smp_clk* $clock] ? "smp_clk" : ""}]
        if {$lane_clock ne ""} {
            lassign [dict get $lane_figures $lane_clock] lane_early lane_mean lane_late lane_count
            foreach lane $lanes {
                set pin [get_pins [get_full_name $lane]/$lane_clock]
                if {[lsearch -exact [get_property $pin clocks] $clock] < 0 && \
                    [lsearch -exact [lmap item [get_property $pin clocks] {get_full_name $item}] $clock] < 0} {
                    continue
                }
                set arrival [get_property $pin arrival_max_rise]
                if {![string is double -strict $arrival]} {
                    fail "no arrival at [get_full_name $pin]"
                }
                puts [format "check_insertion: %s %s pin %.1f ps, lane sinks %.1f to %.1f ps" $clock [get_full_name $lane] \
                    $arrival [expr {$arrival + $lane_early}] [expr {$arrival + $lane_late}]]
                lappend early [expr {$arrival + $lane_early}]
                lappend late [expr {$arrival + $lane_late}]
                set weighted [expr {$weighted + ($arrival + $lane_mean) * $lane_count}]
                incr count $lane_count
            }
        }
    }
    if {$count == 0} {
        fail "$clock reaches no register"
    }
    set first [tcl::mathfunc::min {*}$early]
    set last [tcl::mathfunc::max {*}$late]
    set mean [expr {$weighted / $count}]
    set skew [expr {$last - $first}]
    set insertion_ok [expr {abs($mean - $target) <= $window_ps}]
    set skew_ok [expr {$skew <= $skew_limit}]
    foreach {ok text} [list $insertion_ok [format "%s insertion mean %.1f ps (earliest %.1f, latest %.1f) over %d sinks, target %d +- %.0f ps" \
                               $clock $mean $first $last $count $target $window_ps] \
                           $skew_ok [format "%s skew %.1f ps, at most %d ps" $clock $skew $skew_limit]] {
        if {$ok} {
            puts "check_insertion: pass $text"
        } else {
            puts "check_insertion: MISS $text"
            incr misses
        }
    }
    lappend records [format "%s %.1f %.1f %.1f %d" $clock $first $mean $last $count]
}

# Keep the lane's figures for the top
if {$level eq "lane"} {
    file mkdir [file dirname $lane_result]
    set handle [open $lane_result w]
    puts $handle [join $records "\n"]
    close $handle
    puts "check_insertion: lane figures written to $lane_result"
}

if {$misses} {
    puts "check_insertion: FAIL, $misses misses"
    exit 1
}
puts "check_insertion: PASS"
