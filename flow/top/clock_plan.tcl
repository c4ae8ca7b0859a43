# Clock plan rows and the pins that they name

source [file join [file dirname [info script]] query.tcl]

# Read the early reset flops' patterns of the tree stage
# The settings are read apart, since they reuse names of the other stages'
# settings.
set plan_reader [interp create]
$plan_reader eval [list source [file join [file dirname [info script]] settings cts.tcl]]
set early_sync_patterns [$plan_reader eval {set early_sync_patterns}]
set early_sync_count [$plan_reader eval {set early_sync_count}]
interp delete $plan_reader

# Read the plan, one dict a row
proc clock_plan_read {path} {
    set columns {kind name clock ports planned_ps early_ps late_ps}
    set limits {gate 9 lane_pin 8 store_pin 8 table_pin 2 delay_end 8 reset_sync 1}
    set channel [open $path]
    set header [gets $channel]
    if {$header ne [join $columns ,]} {
        close $channel
        error "clock plan: $path has the header '$header'"
    }
    set rows {}
    set seen [dict create]
    set number 1
    while {[gets $channel line] >= 0} {
        incr number
        set fields [split $line ,]
        if {[llength $fields] != [llength $columns]} {
            close $channel
            error "clock plan: line $number has [llength $fields] fields: '$line'"
        }
        set row [dict create line $number]
        foreach column $columns value $fields {
            dict set row $column [string trim $value]
        }
        dict with row {
            foreach value [list $planned_ps $early_ps $late_ps] {
                if {![string is double -strict $value]} {
                    close $channel
                    error "clock plan: line $number has '$value' for a time"
                }
            }
            if {!($early_ps <= $planned_ps && $planned_ps <= $late_ps)} {
                close $channel
                error "clock plan: line $number plans $planned_ps ps outside $early_ps to $late_ps ps"
            }
            if {$kind eq "port_registers"} {
                if {$ports eq ""} {
                    close $channel
                    error "clock plan: line $number names no ports"
                }
            } elseif {[dict exists $limits $kind]} {
                if {![string is integer -strict $name] || $name < 0 || $name >= [dict get $limits $kind] || $ports ne ""} {
                    close $channel
                    error "clock plan: line $number has no $kind '$name'"
                }
            } else {
                close $channel
                error "clock plan: line $number has the unknown kind '$kind'"
            }
            if {[dict exists $seen $kind,$name]} {
                close $channel
                error "clock plan: line $number repeats $kind $name"
            }
            dict set seen $kind,$name 1
        }
        lappend rows $row
    }
    close $channel
    set counts [dict create]
    foreach row $rows {
        dict incr counts [dict get $row kind]
    }
    dict for {kind count} $limits {
        if {![dict exists $counts $kind] || [dict get $counts $kind] != $count} {
            error "clock plan: [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}] rows of $kind, expected $count"
        }
    }
    return $rows
}

# Clock pin of a register or macro
proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk core_clk}} {
            return "[$inst getName]/[$mterm getName]"
        }
    }
    error "clock plan: [$inst getName] has no clock pin"
}

# Registers reached from a port through combinational cells
proc port_registers {term} {
    set found [dict create]
    set nets [list [$term getNet]]
    set visited [dict create]
    set output [expr {[$term getIoType] eq "OUTPUT"}]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
            dict set visited [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [string match ICG* [$master getName]]} continue
                if {[$master isSequential]} {
                    dict set found [$inst getName] $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [dict values $found]
}

# The pins of a row
proc clock_plan_pins {row} {
    set block [ord::get_db_block]
    dict with row {
        switch $kind {
            gate {
                if {$name < 8} {
                    return [list "[[gate_of [instance u_lane$name] core_clk] getName]/CLK"]
                }
                set table [lindex [lsort -command compare_names [instances_of fakeram7_256x256]] 0]
                return [list "[[gate_of $table clk] getName]/CLK"]
            }
            lane_pin {
                return [list "u_lane$name/core_clk"]
            }
            store_pin {
                return [list "[[store_of [instance u_lane$name]] getName]/clk"]
            }
            table_pin {
                return [list "[[lindex [lsort -command compare_names [instances_of fakeram7_256x256]] $name] getName]/clk"]
            }
            delay_end {
                return [list "u_lane$name/smp_clk"]
            }
            reset_sync {
                global early_sync_patterns early_sync_count
                set pins {}
                foreach inst [$block getInsts] {
                    if {![[$inst getMaster] isSequential]} continue
                    foreach pattern $early_sync_patterns {
                        if {[string match $pattern [$inst getName]]} {
                            lappend pins [clock_pin $inst]
                            break
                        }
                    }
                }
                if {[llength $pins] != $early_sync_count} {
                    error "[llength $pins] flops match $early_sync_patterns, expected $early_sync_count"
                }
                return [lsort $pins]
            }
            port_registers {
                set pins [dict create]
                foreach pattern $ports {
                    foreach term [$block getBTerms] {
                        if {![string match $pattern [$term getName]]} continue
                        foreach inst [port_registers $term] {
                            dict set pins [clock_pin $inst] 1
                        }
                    }
                }
                return [dict keys $pins]
            }
        }
    }
}
