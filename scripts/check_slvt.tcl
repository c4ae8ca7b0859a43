# SLVT share by level

# Every instance of a kit cell is a cell, fill, tap, decap and tie cells
# included. The share is judged twice, over all cells and over the cells
# left after fill, tap and decap, and the higher share counts, because
# physical cells would otherwise dilute the figure as the die grows.
set limit_pct 35.0
set physical_pattern {^(FILL|TAPCELL|DECAP)}

proc fail {text} {
    puts "check_slvt: ERROR $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Count one database
# Returns all, physical, slvt, slvt_physical and the hardened instances
# by master.
proc count_cells {path} {
    global physical_pattern
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        fail "cannot read $path: $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail "$path holds no block"
    }
    set block [$chip getBlock]
    set counts [dict create all 0 physical 0 slvt 0 slvt_physical 0 unplaced 0 other {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr ::block_masters($path) $name
            continue
        }
        if {![$inst isPlaced]} {
            dict incr counts unplaced
        }
        if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} {
            dict lappend counts other $name
            continue
        }
        set physical [regexp $physical_pattern $name]
        dict incr counts all
        if {$physical} {
            dict incr counts physical
        }
        if {$flavor eq "SL"} {
            dict incr counts slvt
            if {$physical} {
                dict incr counts slvt_physical
            }
        }
    }
    dict set counts design [$block getName]
    return $counts
}

proc share {slvt all} {
    if {$all == 0} {
        return 0.0
    }
    return [expr {100.0 * $slvt / $all}]
}

# Judge one level or the whole block
set misses 0
proc judge {label all physical slvt slvt_physical} {
    global limit_pct misses
    set logic [expr {$all - $physical}]
    set all_share [share $slvt $all]
    set logic_share [share [expr {$slvt - $slvt_physical}] $logic]
    set worst [expr {max($all_share, $logic_share)}]
    set verdict [expr {$worst <= $limit_pct ? "pass" : "MISS"}]
    if {$verdict eq "MISS"} {
        incr misses
    }
    puts [format "check_slvt: %-4s %s: SLVT %d of %d cells (%.2f%%), %d of %d without fill, tap and decap (%.2f%%), limit %.0f%%" \
        $verdict $label $slvt $all $all_share [expr {$slvt - $slvt_physical}] $logic $logic_share $limit_pct]
}

set lane_db [setting SLVT_LANE_DB build/lane/final.odb]
set top_db [setting SLVT_TOP_DB build/top/final.odb]
set lane_master [setting SLVT_LANE_MASTER agc_lane]

# Count each level
set levels {}
foreach {label path} [list lane $lane_db top $top_db] {
    if {$path eq "none"} {
        puts "check_slvt: $label level not given, skipped"
        continue
    }
    puts "check_slvt: reading $label database $path"
    set counts [count_cells $path]
    if {[dict get $counts all] == 0} {
        fail "$path holds no kit cell"
    }
    if {[llength [dict get $counts other]]} {
        fail "$path has cells of no known flavor: [lsort -unique [dict get $counts other]]"
    }
    if {[dict get $counts unplaced]} {
        fail "$path has [dict get $counts unplaced] unplaced cells, so it is not a placed database"
    }
    dict set levels $label $counts
    judge "$label ([dict get $counts design])" [dict get $counts all] [dict get $counts physical] \
        [dict get $counts slvt] [dict get $counts slvt_physical]
}

# Count the whole block, each lane instance with the lane's own cells
if {[dict exists $levels top] && [dict exists $levels lane]} {
    set copies 0
    if {[info exists ::block_masters($top_db)] && [dict exists $::block_masters($top_db) $lane_master]} {
        set copies [dict get $::block_masters($top_db) $lane_master]
    }
    if {$copies == 0} {
        fail "$top_db holds no instance of $lane_master"
    }
    set total {}
    foreach key {all physical slvt slvt_physical} {
        lappend total [expr {[dict get $levels top $key] + $copies * [dict get $levels lane $key]}]
    }
    judge "block (top and $copies lanes)" {*}$total
} elseif {![dict size $levels]} {
    fail "no database given"
} else {
    puts "check_slvt: block total not formed, it needs both levels"
}

if {$misses} {
    puts "check_slvt: FAIL, $misses over the limit"
    exit 1
}
puts "check_slvt: PASS"
