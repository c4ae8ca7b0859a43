# Scan flop swap

source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# Find the flops that stay out of the chains
# Reset synchronizers keep their plain flops, so that the asynchronous
# catch stage and the two flops behind it are never shifted through.
set excluded [dict create]
foreach module_inst [$block getModInsts] {
    if {![string match ${scan_excluded_module}* [[$module_inst getMaster] getName]]} continue
    foreach inst [[$module_inst getMaster] getInsts] {
        if {[[$inst getMaster] isSequential]} {
            dict set excluded [$inst getName] 1
        }
    }
}
puts "scan: [dict size $excluded] flops in $scan_excluded_module instances stay plain"
if {![dict size $excluded]} {
    error "scan: no flop of $scan_excluded_module found"
}

# Replace each plain flop by its scan twin of the same drive and flavor
# The scan flop has two more pins than the plain one, so the master cannot
# be swapped in place: a new instance takes over the name and connections.
# SE and SI stay open until the flops are placed, so that the enable's
# fanout does not steer timing-driven placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
        if {[$master isSequential] && ![dict exists $excluded [$inst getName]]} {
            incr kept
            puts "scan: [$inst getName] ([$master getName]) has no scan twin and stays plain"
        }
        continue
    }
    if {[dict exists $excluded [$inst getName]]} continue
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
    $inst rename ${name}_plain
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $scan_inst
    }
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept other flops stay plain"
if {$kept} {
    error "scan: $kept flops have no scan twin"
}

write_stage
