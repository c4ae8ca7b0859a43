# Design queries shared by the top stages

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "query: no instance $name"
    }
    return $inst
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc compare_names {a b} {
    return [string compare -nocase [$a getName] [$b getName]]
}

# The clock gate that drives a clock pin, through buffers and inverters
proc gate_of {inst pin} {
    set iterm [$inst findITerm $pin]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} break
        set owner [$driver getInst]
        set master [$owner getMaster]
        if {[string match ICG* [$master getName]]} {
            return $owner
        }
        set inputs [lmap term [$owner getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $inputs] != 1} break
        set iterm [lindex $inputs 0]
    }
    error "query: no clock gate drives [$inst getName]/$pin"
}

# The register that drives a net, through single-input cells
# Returns the register, or "" where none lies within depth cells, and the
# nets passed on the way, the first one included.
proc register_behind {net depth} {
    set chain {}
    for {set step 0} {$step < $depth && $net ne "NULL"} {incr step} {
        lappend chain $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set owner [$driver getInst]
        if {[[$owner getMaster] isSequential]} {
            return [list $owner $chain]
        }
        set inputs [lmap term [$owner getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return [list "" $chain]
}

# Centre of a pin of a placed instance, in um
proc pin_centre {inst pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[$inst findITerm $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The store clocked by the same regional gate as a lane
proc store_of {lane} {
    set gate [gate_of $lane core_clk]
    foreach store [instances_of fakeram_256x128] {
        if {[gate_of $store clk] eq $gate} {
            return $store
        }
    }
    error "query: no store behind the gate of [$lane getName]"
}

# Hold or free the strobe nets that the repair stage marked
# Held, repair_design leaves them alone. repair_timing stops with ODB-0372
# when a pin swap touches a held net, so they are freed around it.
proc hold_strobe_nets {hold} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[odb::dbBoolProperty_find $net strobe_path] ne "NULL"} {
            $net setDoNotTouch $hold
            incr count
        }
    }
    return $count
}
