# Insertion delay and skew at the clock sinks

# The database is timed at the slow corner with propagated clocks, and
# times are rising arrivals in ps from the clock's port. A sink is the
# clock pin of a register that captures data on the clock. Pins that the
# clock plan sets early on purpose are listed but not counted: macro and
# clock gate pins, and at the top the axi_clk divider, the core reset
# synchronizer and the gates' reset copies, found by the patterns of the
# tree stage's settings. The
# mean insertion of each clock must lie within 30 ps of its target, the
# window that flow/clock_plan.csv gives the port registers, because port
# budgets count from that mean. Skew is the spread from the earliest to the
# latest sink.
#
# At the lane level the target is the lane's share of the insertion, the
# lane tree of the clock plan. The lane's figures are written to a file
# that the top run reads: a lane instance counts at the top as its clock
# pin arrival plus the lane's own earliest, mean and latest sink, measured
# on the lane's database, since the lane's Liberty view carries no
# internal latency.
set window_ps 30.0
set own_window_ps 10.0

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
        set targets {core_clk 121 80 smp_clk 55 80}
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

# Find the top's planned early flops
set planned_early [dict create]
if {$level eq "top"} {
    set tree_settings [file join [file dirname $settings] settings cts.tcl]
    if {![file readable $tree_settings]} {
        fail "cannot read $tree_settings"
    }
    set reader [interp create]
    set status [catch {
        $reader eval [list source $tree_settings]
        $reader eval {list $divider_pattern $early_sync_patterns $early_sync_count $reset_copy_patterns $reset_copy_count}
    } values]
    interp delete $reader
    if {$status} {
        fail "cannot read the early flops' patterns from $tree_settings: $values"
    }
    lassign $values divider_pattern early_sync_patterns early_sync_count reset_copy_patterns reset_copy_count
    foreach {group patterns expected} [list divider [list $divider_pattern] 1 \
                                           "reset synchronizer" $early_sync_patterns $early_sync_count \
                                           "gate reset copy" $reset_copy_patterns $reset_copy_count] {
        set names {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isSequential]} continue
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    lappend names [$inst getName]
                    break
                }
            }
        }
        if {[llength $names] != $expected} {
            fail "[llength $names] flops match $patterns in $database, expected $expected"
        }
        foreach name $names {
            dict set planned_early $name $group
        }
        puts "check_insertion: $group, from $tree_settings: [join [lsort $names] {, }]"
    }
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

# Clock pin helpers
proc carries {pin clock} {
    foreach item [get_property $pin clocks] {
        if {$item eq $clock || [get_full_name $item] eq $clock} {
            return 1
        }
    }
    return 0
}

proc arrival_at {pin clock} {
    return [expr {[pin_arrival $pin $clock] - [port_arrival $clock]}]
}

# Rising arrival at a pin at the slow corner, in ps
# This is the mean of the early and late arrivals, the latency that the
# SDC's port budgets, the clock plan check and the tree stage all count
# from. The late arrival alone read 26 to 28 ps later at top run 15's gates.
# The properties serve where sign-off's port budget procedures find no
# rising clock path, as at the lane's clock gates.
proc pin_arrival {pin clock} {
    set times {}
    foreach side {min max} {
        set arrival [get_property $pin arrival_${side}_rise]
        if {![string is double -strict $arrival]} {
            fail "no $side arrival at [get_full_name $pin] for $clock"
        }
        lappend times $arrival
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Arrival at the clock's port, the earliest of the pins on the port's net
# Insertion counts from the port. The SDC's driving cell on the port models
# the outside driver, whose delay (about 19 ps on the lane) is no part of
# the block's tree.
proc port_arrival {clock} {
    if {[dict exists $::port_arrivals $clock]} {
        return [dict get $::port_arrivals $clock]
    }
    set port [expr {$clock eq "axi_clk" ? "core_clk" : $clock}]
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no port $port for $clock"
    }
    set times {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend times [pin_arrival $pin [expr {$clock eq "axi_clk" ? "core_clk" : $clock}]]
    }
    if {![llength $times]} {
        fail "no arrival on the net of port $port"
    }
    set time [tcl::mathfunc::min {*}$times]
    dict set ::port_arrivals $clock $time
    puts [format "check_insertion: %s counts from port %s, reached at %.1f ps" $clock $port $time]
    return $time
}
set port_arrivals [dict create]

# Sort the clock pins of a clock into data registers and left-out groups
# all_registers also returns every clock pin of a macro that the clock
# reaches, some more than once, and leaves the clock gates out, so the
# gates are added by name.
set early_seen [dict create]
proc sinks {clock} {
    global planned_early early_seen
    set groups [dict create data {}]
    set seen [dict create]
    # The gates' reset copies are falling-edge flops, which -rise_clock
    # leaves out
    foreach pin [concat [all_registers -rise_clock $clock -edge_triggered -clock_pins] \
                     [all_registers -fall_clock $clock -edge_triggered -clock_pins]] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            fail "no instance behind $name"
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {![carries $pin $clock]} continue
            set group "macro [$master getName]"
        } elseif {[string match ICG* [$master getName]]} {
            set group "clock gate"
        } elseif {[dict exists $planned_early [$inst getName]]} {
            set group [dict get $planned_early [$inst getName]]
            dict set early_seen [$inst getName] 1
        } else {
            set group data
        }
        dict lappend groups $group [list $name [arrival_at $pin $clock]]
    }
    foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
        if {[llength $pin] == 1 && ![dict exists $seen [get_full_name $pin]] && [carries $pin $clock]} {
            dict lappend groups "clock gate" [list [get_full_name $pin] [arrival_at $pin $clock]]
        }
    }
    return $groups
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
    set groups [sinks $clock]
    set times [lmap item [dict get $groups data] {lindex $item 1}]
    set early {}
    set late {}
    set weighted 0.0
    set count [llength $times]
    set own_ok 1
    if {$count} {
        lassign [spread $times] first mean last
        lappend early $first
        lappend late $last
        set weighted [expr {$mean * $count}]
        puts [format "check_insertion: %s counts %d data register clock pins, %.1f to %.1f ps" $clock $count $first $last]
        # Hold the top's own core_clk registers near the target
        # Port budgets count from their mean, and the port registers keep
        # 30 ps about the target, so the mean keeps 10 ps to stay within
        # sign-off's 40.7 ps.
        if {$level eq "top" && $clock eq "core_clk"} {
            set own_ok [expr {abs($mean - $target) <= $own_window_ps}]
            set own_text [format "%s mean of the top's own data registers %.1f ps, target %d +- %.0f ps" $clock $mean $target $own_window_ps]
        }
    } else {
        puts "check_insertion: $clock counts no data register clock pin of its own"
    }

    # List the pins left out
    foreach group [lsort [dict keys $groups]] {
        if {$group eq "data"} continue
        set items [lsort -index 0 [dict get $groups $group]]
        if {[string match macro* $group]} {
            puts [format "check_insertion: %s leaves out %d clock pins of %s macros, %.1f to %.1f ps" $clock [llength $items] [lindex $group 1] \
                [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]] [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]]
            continue
        }
        puts "check_insertion: $clock leaves out [llength $items] $group clock pins:"
        foreach item $items {
            puts [format "check_insertion:   %s %.1f ps" {*}$item]
        }
        if {$group eq "divider"} {
            set divider_arrival [lindex $items 0 1]
        }
    }

    # Add each lane's sinks behind its clock pin
    if {$level eq "top"} {
        set lane_clock [expr {$clock eq "core_clk" ? "core_clk" : [string match smp_clk* $clock] ? "smp_clk" : ""}]
        if {$lane_clock ne ""} {
            lassign [dict get $lane_figures $lane_clock] lane_early lane_mean lane_late lane_count
            foreach lane $lanes {
                set pin [get_pins [get_full_name $lane]/$lane_clock]
                if {![carries $pin $clock]} {
                    continue
                }
                set arrival [arrival_at $pin $clock]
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
    set insertion_text [format "%s insertion mean %.1f ps (earliest %.1f, latest %.1f) over %d sinks, target %d +- %.0f ps" \
                            $clock $mean $first $last $count $target $window_ps]

    # Name the divider beside the clock that it sets
    # The plan gives the divider no arrival of its own but the one that puts
    # the axi_clk mean on target, so this line is its check.
    if {$level eq "top" && $clock eq "axi_clk"} {
        if {![info exists divider_arrival]} {
            fail "the divider is not a core_clk sink, or core_clk is not judged before axi_clk"
        }
        append insertion_text [format ", divider clock pin at %.1f ps" $divider_arrival]
    }
    set judged [list $insertion_ok $insertion_text $skew_ok [format "%s skew %.1f ps, at most %d ps" $clock $skew $skew_limit]]
    if {[info exists own_text]} {
        lappend judged $own_ok $own_text
        unset own_text
    }
    foreach {ok text} $judged {
        if {$ok} {
            puts "check_insertion: pass $text"
        } else {
            puts "check_insertion: MISS $text"
            incr misses
        }
    }
    lappend records [format "%s %.1f %.1f %.1f %d" $clock $first $mean $last $count]
}

# Check that every planned early flop was found on a clock
dict for {name group} $planned_early {
    if {![dict exists $early_seen $name]} {
        fail "$group flop $name is a sink of no judged clock"
    }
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
