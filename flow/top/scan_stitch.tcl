# Top scan chain stitching

source [file join [file dirname [info script]] .. common open.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Clock root net of a pin, traced back through the regional gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getBTerms]]
            || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return [string map {\\ {}} [$net getName]]
        }
        set inst [$driver getInst]
        set net [[$inst findITerm CLK] getNet]
    }
    error "scan: no clock root behind [[$iterm getInst] getName]"
}

# Whether a flop is the first stage of a crossing, with its data from a
# flop of another root
proc crossing_stage {inst root} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]
            && [$driver findITerm CLK] ne "NULL" && [clock_root [$driver findITerm CLK]] ne $root} {
            return 1
        }
    }
    return 0
}

# Output net of a flop, created where the output is unused
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# Remove a constant net left without loads, with its buffers and tie cell
proc remove_constant {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend inputs [[$inst findITerm A] getNet]
        } elseif {![string match TIE* $master]} {
            error "scan: [$net getName] is driven by [$inst getName] ($master), not a tie cell or buffer"
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_constant $input
    }
}

# Order flops by nearest neighbour from a starting point
proc nearest_order {insts start} {
    set points {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend points [list $x $y $inst]
    }
    lassign $start x0 y0
    set order {}
    while {[llength $points]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x0) + abs([lindex $point 1] - $y0)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set point [lindex $points $best]
        set points [lreplace $points $best $best]
        lassign $point x0 y0 inst
        lappend order $inst
    }
    return $order
}

proc port_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock root
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} {
        error "scan: [$inst getName] is not placed"
    }
    dict lappend flops [clock_root [$inst findITerm CLK]] $inst
}
dict for {root insts} $flops {
    puts "scan: [llength $insts] scan flops on root $root"
}
set roots_in_chains [concat {*}[lmap chain $scan_chains {lindex $chain 0}]]
foreach root [dict keys $flops] {
    if {$root ni $roots_in_chains} {
        error "scan: root $root is on no chain"
    }
}

# Connect every scan enable pin to the port
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    error "scan: $scan_enable_port has no net"
}
foreach insts [dict values $flops] {
    foreach inst $insts {
        [$inst findITerm SE] connect $enable_net
    }
}
puts "scan: $scan_enable_port drives [llength [$enable_net getITerms]] pins"

set latch_master [[ord::get_db] findMaster $lockup_latch]
if {$latch_master eq "NULL"} {
    error "scan: no master $lockup_latch"
}
foreach chain $scan_chains {
    lassign $chain roots input output

    # Connect the scan input's net, created where the port is unused
    set port [$block findBTerm $input]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block $input]
        $port connect $previous
    } elseif {[llength [$previous getITerms]]} {
        error "scan: $input already has loads"
    }
    set location [port_location $input]
    set length 0.0
    set count 0
    set latches 0
    set previous_clock ""
    set last ""

    foreach root $roots {
        if {![dict exists $flops $root]} {
            error "scan: no scan flop on root $root"
        }
        set order [nearest_order [dict get $flops $root] $location]

        # Keep the chain from ending on the first stage of a crossing
        if {$root eq [lindex $roots end]} {
            set moved 0
            while {[crossing_stage [lindex $order end] $root]} {
                set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
                if {[incr moved] >= [llength $order]} {
                    error "scan: every flop on $root is the first stage of a crossing"
                }
            }
        }

        # Hold the previous root's data for half a cycle at the change
        if {$previous_clock ne ""} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_[incr latches]]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect $previous_clock
            set previous [output_net $latch Q]
            lassign [$last getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
        }

        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
            lassign [$inst getLocation] x y
            set length [expr {$length + (abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / $dbu}]
            set location [list $x $y]
            incr count
            set last $inst
        }
        set previous_clock [[$last findITerm CLK] getNet]
    }

    # Drive the scan output from the last flop in place of its constant
    set port [$block findBTerm $output]
    set constant [$port getNet]
    if {$constant ne "NULL"} {
        $port disconnect
        remove_constant $constant
    }
    $port connect $previous

    puts [format "scan: chain %s to %s on %s, %d flops and %d lockup latches, about %.0f um of wire, ends on %s" \
        $input $output [join $roots {, }] $count $latches $length [$last getName]]
}

write_stage
