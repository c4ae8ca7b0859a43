# Clock buffer and arrival helpers shared by the top's tree, scan clock and
# ECO stages
#
# The sourcing script sets block and dbu, and repeater_spacing where a
# path takes the default spacing.

# Buffer placed at a point in um, its input on a net
proc add_buffer {master name net x y} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "tree: cannot create $name"
    }
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Move pins from their nets to another
proc move_pins {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Location of an instance or its pin, in um
proc location_of {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Buffers along a path of points from a start point; returns the last net
# The buffers stand at equal steps along the whole path, no step longer
# than the repeater spacing, and the last one at the path's end.
proc buffer_path {net start points master prefix {spacing ""}} {
    global repeater_spacing
    if {$spacing eq ""} {
        set spacing $repeater_spacing
    }
    set corners [concat [list $start] $points]
    set total 0.0
    for {set k 1} {$k < [llength $corners]} {incr k} {
        lassign [lindex $corners [expr {$k - 1}]] px py
        lassign [lindex $corners $k] x y
        set total [expr {$total + abs($x - $px) + abs($y - $py)}]
    }
    set steps [expr {max(1, int(ceil($total / $spacing)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set left [expr {$total * $step / $steps}]
        for {set k 1} {$k < [llength $corners]} {incr k} {
            lassign [lindex $corners [expr {$k - 1}]] px py
            lassign [lindex $corners $k] x y
            set length [expr {abs($x - $px) + abs($y - $py)}]
            if {$left <= $length + 1e-6 || $k == [llength $corners] - 1} break
            set left [expr {$left - $length}]
        }
        set fraction [expr {$length > 0 ? min(1.0, $left / $length) : 1.0}]
        set inst [add_buffer $master ${prefix}_$step $net \
            [expr {$px + ($x - $px) * $fraction}] [expr {$py + ($y - $py) * $fraction}]]
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# Sinks of a net other than its driver
proc loads_of {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Slow-corner arrivals at a pin, in ps, by clock
proc slow_arrivals {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "tree: no pin $pin_name"
    }
    set found [dict create]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        if {[dict exists $corners slow]} {
            dict set found $clock [expr {[dict get $corners slow] * 1e12}]
        }
    }
    return $found
}

# Slow-corner arrival of a clock at a pin, in ps
proc arrival {pin_name clock} {
    set times [slow_arrivals $pin_name]
    if {![dict exists $times $clock]} {
        error "tree: $pin_name has no $clock arrival at the slow corner"
    }
    return [dict get $times $clock]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Put the long inner nets of a clock distribution on a spaced rule
# A net counts when a buffer whose name matches one of the patterns drives
# it, none of its loads is a register, and its pins span at least
# min_span um. Pad chains are left out by their span: top run 15's first
# global route gave the rule up on them one net at a time, five iterations
# each, in the crowded north strip.
proc space_clock_nets {patterns rule min_span} {
    global block dbu
    set spaced 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set name [[$driver getInst] getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
                break
            }
        }
        if {!$matched} continue
        set inner 1
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [location_of [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
                set inner 0
                break
            }
        }
        if {!$inner} continue
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span < $min_span} continue
        assign_ndr -ndr $rule -net [$net getName]
        incr spaced
    }
    return $spaced
}
