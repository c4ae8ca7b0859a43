# Lane pin placement

source [file join [file dirname [info script]] .. common open.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]

# Ports of a prefix in bit order
proc ports {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {[string match $pattern $name]} {
            set bit 0
            regexp {\[(\d+)\]$} $name -> bit
            lappend names [list [regsub {\[\d+\]$} $name {}] $bit $name]
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $pattern"
    }
    return [lmap entry [lsort -index 0 [lsort -integer -index 1 $names]] {lindex $entry 2}]
}

# Track of a layer nearest to a position
proc on_track {layer position} {
    set offset [dict get {M4 0.012 M5 0.012} $layer]
    return [expr {$offset + round(($position - $offset) / 0.048) * 0.048}]
}

# Whether an M5 pin at x would meet a supply strap inside the core
proc under_strap {x} {
    global core_x strap_offset strap_pitch strap_width strap_spacing
    set phase [expr {fmod($x - $core_x - $strap_offset + 10 * $strap_pitch, $strap_pitch)}]
    return [expr {$phase > $strap_pitch - 0.1 || $phase < 2 * $strap_width + $strap_spacing + 0.1}]
}

# Whether a position lies beside a pin placed ahead of its group
set reserved {}
proc beside_reserved {position} {
    foreach other $::reserved {
        if {abs($position - $other) < 0.24} {
            return 1
        }
    }
    return 0
}

# Track positions for a run of pins, clear of the straps on M5
proc run_positions {layer start count step} {
    set positions {}
    set position $start
    for {set index 0} {$index < $count} {incr index} {
        set position [on_track $layer $position]
        if {$layer eq "M5"} {
            while {[under_strap $position] || [beside_reserved $position]} {
                set position [on_track $layer [expr {$position + 0.048}]]
            }
        }
        lappend positions $position
        set position [expr {$position + $step}]
    }
    return $positions
}

# Place ports along an edge, from a start position in steps, and return
# the position one step after the last
set placed [dict create]
set occupied [dict create]
proc place_group {edge names start step} {
    global die_width die_height pin_length placed occupied
    set layer [expr {$edge in {north south} ? "M5" : "M4"}]
    set positions [run_positions $layer $start [llength $names] $step]
    foreach name $names position $positions {
        set track [format "%s %.3f" $edge $position]
        if {[dict exists $occupied $track]} {
            error "pins: $name would share a track with [dict get $occupied $track]"
        }
        dict set occupied $track $name
        switch $edge {
            north { set location [list $position $die_height]; set size [list 0.024 $pin_length] }
            south { set location [list $position 0]; set size [list 0.024 $pin_length] }
            east { set location [list $die_width $position]; set size [list $pin_length 0.024] }
            west { set location [list 0 $position]; set size [list $pin_length 0.024] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        dict incr placed $name
    }
    puts [format "pins: %-22s %3d on the %s edge, %s, %.2f to %.2f um" \
        [regsub {\[\d+\]$} [lindex $names 0] {}] [llength $names] $edge $layer [lindex $positions 0] [lindex $positions end]]
    return [expr {[lindex $positions end] + max($step, 0.048)}]
}

# Place groups in order from a start position, with a gap between groups
proc place_groups {edge start gap groups} {
    set position $start
    foreach group $groups {
        lassign $group names step
        set position [expr {[place_group $edge $names $position $step] + $gap}]
    }
    return $position
}

# Width that groups take on M5, strap gaps included
proc groups_span {start gap groups} {
    set position $start
    foreach group $groups {
        lassign $group names step
        set positions [run_positions M5 $position [llength $names] $step]
        set position [expr {[lindex $positions end] + max($step, 0.048) + $gap}]
    }
    return [expr {$position - $gap - $start}]
}

# North edge, inputs from the top's north strip
# The RE stream starts at the centre and runs east, the samples and the
# power word run west of it.
set centre [expr {$die_width / 2}]
place_groups north [expr {$centre + 0.48}] 0.384 [list \
    [list [ports re_sos] 0] \
    [list [ports re_valid] 0] \
    [list [ports re_data*] 0.384]]

set west_groups [list \
    [list [ports smp_data*] 0.288] \
    [list [ports smp_clk] 0] \
    [list [concat [ports smp_toggle] [ports {smp_power\[*}]] 0.192] \
    [list [ports smp_power_held*] 0.192] \
    [list [ports core_rst_n] 0]]
set start [expr {$centre - 0.48 - [groups_span 0 0.96 $west_groups]}]
set start [expr {$centre - 0.48 - [groups_span $start 0.96 $west_groups]}]
place_groups north $start 0.96 $west_groups

# South edge, the clock and the store port
# The clock pin is central, since the top's regional gate stands just below
# it in the channel under the lanes. The store stands under the lane with
# its pins facing east, so the store port starts east of the store's
# 16.72 um width and steps over the clock pin.
set clock_x [lindex [run_positions M5 $centre 1 0] 0]
place_group south [ports core_clk] $clock_x 0
set reserved [list $clock_x]
place_groups south 19.0 0.288 [list \
    [list [concat [ports st_ce] [ports st_we] [ports st_addr*]] 0.144] \
    [list [ports st_wdata*] 0.144] \
    [list [ports st_rdata*] 0.144]]

# East edge, low, toward the channel under the lanes and the macro row
place_groups east 2.0 0.96 [list \
    [list [concat [ports dfe_valid] [ports dfe_word*]] 0.192] \
    [list [concat [ports mt_req_valid] [ports mt_req_tag*] [ports {mt_req_re\[*}] [ports mt_req_im*] [ports mt_req_ready]] 0.192] \
    [list [concat [ports mt_rsp_valid] [ports mt_rsp_tag*] [ports mt_rsp_level*] [ports mt_rsp_angle*]] 0.192]]

# West edge
# The gate handshake is low, toward the regional gate in the channel under
# the lanes, and the status above it toward the register file at the top's
# south-west corner. Configuration and scan take the north end.
set up 2.0
foreach name [concat [ports lane_active] [ports cfg_start_ok] [ports cfg_window]] {
    place_group west [list $name] $up 0
    set up [expr {$up + 0.384}]
}
place_groups west [expr {$up + 0.576}] 0.48 [list \
    [list [ports sts_bursts*] 0.192] \
    [list [ports sts_abandoned*] 0.192] \
    [list [ports sts_saturated*] 0.192]]
set down [expr {$die_height - 2.0}]
set names [ports cfg_lane*]
set down [expr {$down - 0.192 * [llength $names]}]
place_group west $names $down 0.192
set names [concat [ports scan_en] [ports scan_in*] [ports scan_out*]]
set down [expr {$down - 1.92 - 0.384 * [llength $names]}]
place_group west $names $down 0.384

# Check that every port has a place
set missing {}
foreach term [$block getBTerms] {
    if {![dict exists $placed [$term getName]]} {
        lappend missing [$term getName]
    }
}
set twice [dict keys [dict filter $placed script {name count} {expr {$count > 1}}]]
puts "pins: [dict size $placed] of [llength [$block getBTerms]] ports placed"
if {[llength $missing] || [llength $twice]} {
    error "pins: not placed: $missing; placed twice: $twice"
}

write_stage
