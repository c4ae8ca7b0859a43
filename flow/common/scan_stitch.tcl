# Scan chain stitching by location

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Clock port that a pin's net comes from
proc clock_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
        return ""
    }
    return [[lindex $ports 0] getName]
}

# Whether a flop is the first stage of a crossing, with its data from a
# port or from a flop of another clock
proc crossing_stage {inst} {
    set clock [clock_port [$inst findITerm CLK]]
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] isSequential] && [clock_port [$driver findITerm CLK]] ne $clock} {
            return 1
        }
    }
    return 0
}

# Output net of a flop, created where the output is unused
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# Remove the tie cell and buffers that hold a port's net constant
proc remove_constant {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $inst
        } elseif {[string match BUF* $master]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {![llength [$input getBTerms]] && [llength [$input getITerms]] == 1} {
                remove_constant $input
            }
        } else {
            error "scan: [$net getName] is driven by [$inst getName] ($master), not a constant"
        }
    }
    if {![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# Sort the scan flops by clock port
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} {
        error "scan: [$inst getName] is not placed"
    }
    dict lappend flops [clock_port [$inst findITerm CLK]] $inst
}
set chained 0
foreach chain $scan_chains {
    lassign $chain clock input output
    if {![dict exists $flops $clock]} {
        error "scan: no scan flop is clocked from $clock"
    }
    incr chained [llength [dict get $flops $clock]]
}
if {$chained != [tcl::mathop::+ {*}[lmap {clock insts} $flops {llength $insts}]]} {
    error "scan: scan flops on clocks other than the chains': [dict keys $flops]"
}

# Connect every scan enable pin to the port
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL" || [llength [$enable_net getITerms]]} {
    error "scan: $scan_enable_port has no net, or its net already has loads"
}
foreach insts [dict values $flops] {
    foreach inst $insts {
        [$inst findITerm SE] connect $enable_net
    }
}
puts "scan: $scan_enable_port drives [llength [$enable_net getITerms]] scan enable pins"

foreach chain $scan_chains {
    lassign $chain clock input output

    # Order the flops in bands, west to east and back
    set entries {}
    foreach inst [dict get $flops $clock] {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($scan_band * $dbu))}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend entries [list $band $key $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {lindex $entry 2}]

    # Keep the chain from ending on the first stage of a crossing
    set moved 0
    while {[crossing_stage [lindex $order end]]} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        if {[incr moved] >= [llength $order]} {
            error "scan: every flop on $clock is the first stage of a crossing"
        }
    }

    # Connect each scan input to the previous flop's output
    set previous [[$block findBTerm $input] getNet]
    if {$previous eq "NULL" || [llength [$previous getITerms]]} {
        error "scan: $input has no net, or its net already has loads"
    }
    set length 0.0
    set pin_box [[$block findBTerm $input] getBBox]
    set last_location [list [$pin_box xMin] [$pin_box yMin]]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        set location [$inst getLocation]
        set length [expr {$length + (abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])) / $dbu}]
        set last_location $location
    }

    # Drive the scan output from the last flop in place of its constant
    set port [$block findBTerm $output]
    set constant [$port getNet]
    remove_constant $constant
    $port connect $previous
    odb::dbNet_destroy $constant

    puts [format "scan: chain %s to %s on %s, %d flops, about %.0f um of wire, ends on %s" \
        $input $output $clock [llength $order] $length [[lindex $order end] getName]]
}

write_stage
