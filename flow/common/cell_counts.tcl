# Cell counts by hierarchy

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Count cells, area and flops under each instance path of up to two levels
set counts [dict create]
set total_cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    set flop [$master isSequential]
    incr total_cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set path [split [$inst getName] /]
    set groups [list (all)]
    if {[llength $path] > 1} {
        lappend groups [lindex $path 0]
    } else {
        lappend groups (top)
    }
    if {[llength $path] > 2} {
        lappend groups [join [lrange $path 0 1] /]
    }
    foreach group $groups {
        dict update counts $group entry {
            if {![info exists entry]} {
                set entry {0 0.0 0}
            }
            lassign $entry cells total flops
            set entry [list [incr cells] [expr {$total + $area}] [expr {$flops + $flop}]]
        }
    }
}

puts [format "%-40s %8s %10s %7s" instance cells "area um2" flops]
foreach group [lsort [dict keys $counts]] {
    lassign [dict get $counts $group] cells area flops
    puts [format "%-40s %8d %10.1f %7d" $group $cells $area $flops]
}
puts [format "cells: %d, SLVT %d (%.1f%%)" $total_cells $slvt [expr {100.0 * $slvt / $total_cells}]]
