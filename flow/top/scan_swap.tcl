# Top scan flop swap

source [file join [file dirname [info script]] .. common open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# Find the flops that stay out of the chains
set excluded [dict create]
foreach module_inst [$block getModInsts] {
    set module [[$module_inst getMaster] getName]
    foreach pattern $scan_excluded_modules {
        if {![string match $pattern $module]} continue
        foreach inst [[$module_inst getMaster] getInsts] {
            if {[[$inst getMaster] isSequential]} {
                dict set excluded [$inst getName] $pattern
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    foreach pattern $scan_excluded_instances {
        if {[string match $pattern [$inst getName]]} {
            dict set excluded [$inst getName] $pattern
        }
    }
}
dict for {name reason} $excluded {
    puts "scan: $name stays plain ($reason)"
}
foreach pattern [concat $scan_excluded_modules $scan_excluded_instances] {
    if {[lsearch -exact [dict values $excluded] $pattern] < 0} {
        error "scan: no flop matches the exclusion $pattern"
    }
}

# Replace each plain flop by its scan twin of the same drive and flavor
# A placed flop hands its location to the twin. SE and SI stay open until
# the flops are placed, so that the enable's fanout does not steer
# timing-driven placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]
        || [dict exists $excluded [$inst getName]]} continue
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
        puts "scan: [$inst getName] ([$master getName]) has no scan twin"
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} {
        error "scan: no SDFHx${drive}_$suffix for [$inst getName]"
    }
    set name [$inst getName]
    set module [$inst getModule]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    $inst rename ${name}_plain
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $scan_inst
    }
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    # Keep a fixed flop fixed
    # The gates stage fixes the DFE relay and bank registers and the lanes'
    # reset registers where they belong. Swapped in as PLACED, global
    # placement moved lane 0's relay registers from 407.8 to 716.5 um, next
    # to the bank (top run 19).
    if {$status ni {NONE UNPLACED}} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus [expr {$status eq "FIRM" ? "FIRM" : "PLACED"}]
    }
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, [dict size $excluded] excluded"
if {$kept} {
    error "scan: $kept flops have no scan twin and no exclusion"
}

write_stage
