# Top clock tree

source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] query.tcl]
source [file join [file dirname [info script]] tree.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
# Estimate clock wires as M6
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]

# Drop the planned arrivals and time the clocks through the tree
unset_clock_latency [all_clocks]
unset_clock_latency [all_registers -clock_pins]
unset_clock_latency [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"]
unset_clock_latency [get_pins u_lane*/core_clk]
unset_clock_latency [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_propagated_clock [all_clocks]

set ::pads [dict create]
set ::groups [dict create]

# Mean over at most 64 sinks spread through the list
proc mean_arrival {iterms clock} {
    set stride [expr {max(1, [llength $iterms] / 64)}]
    set total 0.0
    set count 0
    for {set index 0} {$index < [llength $iterms]} {incr index $stride} {
        set total [expr {$total + [arrival [iterm_name [lindex $iterms $index]] $clock]}]
        incr count
    }
    return [expr {$total / $count}]
}

proc update_timing {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# Place of a chain's next pad buffer, in um
# A chain's pads stand in chain order in rows of eight, each row turning
# back under the last, from the pin towards the die's centre. Placed on
# one point, legalization scattered them: top run 18's sample delay lines
# of 26 and 27 pads spanned 37 to 64 um of wire, their routed arrivals
# ran 16 ps early to 53 ps late, and the longest chains were the latest.
proc pad_point {key x y} {
    global block dbu row_height pad_buffer
    set width [expr {[[[ord::get_db] findMaster $pad_buffer] getWidth] / double($dbu)}]
    set slot [incr ::pad_slot($key)]
    set column [expr {($slot - 1) % 8}]
    set row [expr {($slot - 1) / 8}]
    if {$row % 2} {
        set column [expr {7 - $column}]
    }
    set die [$block getDieArea]
    set dx [expr {($x * $dbu < ([$die xMin] + [$die xMax]) / 2.0) ? 1 : -1}]
    set dy [expr {($y * $dbu < ([$die yMin] + [$die yMax]) / 2.0) ? 1 : -1}]
    return [list [expr {$x + $dx * $column * $width}] [expr {$y + $dy * $row * $row_height}]]
}

# Pad a group with delay buffers until its sinks' mean meets a target
# The buffers go in front of one pin, the input of the group's first
# buffer or a gate's clock pin, so each of them drives one input only.
proc pad_group {name pin sinks clock target} {
    global pad_buffer pad_step pad_tolerance
    set mean [mean_arrival $sinks $clock]
    set step $pad_step
    set added 0
    lassign [location_of [$pin getInst]] x y
    for {set round 0} {$round < 8} {incr round} {
        if {$target - $mean <= max($pad_tolerance, 0.5 * $step)} break
        set count [expr {max(1, int(0.7 * ($target - $mean) / $step + 0.3))}]
        for {set k 0} {$k < $count} {incr k} {
            set inst [add_buffer $pad_buffer clk_pad_${name}_[incr ::pad_count($name)] [$pin getNet] {*}[pad_point $name $x $y]]
            move_pins [list $pin] [[$inst findITerm Y] getNet]
            dict lappend ::pads $name $inst
            incr added
        }
        update_timing
        set before $mean
        set mean [mean_arrival $sinks $clock]
        set step [expr {max(4.0, ($mean - $before) / $count)}]
    }
    puts [format "cts: %-14s %4d sinks, mean %.1f ps against %.1f ps, %d pad buffers" $name [llength $sinks] $mean $target $added]
    if {![dict exists $::groups $name]} {
        dict set ::groups $name [list $pin $sinks $clock $target]
    }
    return $mean
}

# Take pad buffers out of a group that arrives late
# Each removed buffer's loads move back to its input net.
proc unpad_group {name count} {
    set removed 0
    while {$removed < $count && [dict exists $::pads $name] && [llength [dict get $::pads $name]]} {
        set inst [lindex [dict get $::pads $name] end]
        dict set ::pads $name [lrange [dict get $::pads $name] 0 end-1]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        move_pins [loads_of $output] $input
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr ::pad_slot($name) -1
        incr removed
    }
    return $removed
}

# Register tree by splitting, every leaf at the same depth
# Each level splits the sinks into equal columns by x and each column into
# equal parts by y, and a buffer at each part's centroid drives the part.
proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [location_of [$iterm getInst]] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc split_parts {iterms axis count} {
    set keyed {}
    foreach iterm $iterms {
        lappend keyed [list [lindex [location_of [$iterm getInst]] $axis] $iterm]
    }
    set sorted [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
    set parts {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $sorted] / $count}]
        set last [expr {($index + 1) * [llength $sorted] / $count - 1}]
        lappend parts [lrange $sorted $first $last]
    }
    return $parts
}

# Sinks near a leaf buffer hang on its net, and each far one gets a path
# of its own, so that no leaf net spans a sparse region.
# Where there are far sinks, the near ones take a buffer of their own, so
# that the leaf balancing sees them as a leaf. Hung on the same net as the
# far paths, they were never padded: 373 axi_clk registers of top run 12's
# first tree arrived at 575 to 744 ps, the other 3,476 at 790 to 901 ps.
# A leaf whose far paths add up to a long wire on its net (top run 34: 22
# far paths from one leaf of free tree 3, 8 of them about 130 um away, at
# 0.369 ns of slew at sign-off) starts each long far path with a buffer
# beside the leaf, as a long branch does.
proc attach_sinks {net here iterms prefix} {
    global leaf_reach clock_buffer repeater_spacing tree_stub_reach leaf_star_length
    lassign $here x y
    set near {}
    set far {}
    set star 0.0
    foreach iterm $iterms {
        set point [location_of [$iterm getInst]]
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance <= $leaf_reach} {
            lappend near $iterm
        } else {
            lappend far [list $iterm $point $distance]
            set star [expr {$star + $distance / max(1, int(ceil($distance / $repeater_spacing)))}]
        }
    }
    set index 0
    foreach entry $far {
        lassign $entry iterm point distance
        set start $net
        incr index
        if {$star > $leaf_star_length && $distance > $tree_stub_reach} {
            set start [[[add_buffer $clock_buffer ${prefix}_far${index}_0 $net $x $y] findITerm Y] getNet]
        }
        move_pins [list $iterm] [buffer_path $start $here [list $point] $clock_buffer ${prefix}_far$index]
    }
    if {[llength $far] && [llength $near]} {
        set net [[[add_buffer $clock_buffer ${prefix}_near $net $x $y] findITerm Y] getNet]
    }
    move_pins $near $net
}

# A long branch starts with a buffer beside its parent. Otherwise the
# parent drives sixteen long wires as one net, whose far end was 258 ps
# later routed than estimated in top run 11 (axi_clk).
proc build_node {net from iterms levels prefix} {
    global clock_buffer tree_stub_reach
    set here [centroid $iterms]
    if {abs([lindex $here 0] - [lindex $from 0]) + abs([lindex $here 1] - [lindex $from 1]) > $tree_stub_reach} {
        set start [add_buffer $clock_buffer ${prefix}_0 $net {*}$from]
        set net [[$start findITerm Y] getNet]
    }
    set output [buffer_path $net $from [list $here] $clock_buffer $prefix]
    if {$levels == 0} {
        attach_sinks $output $here $iterms $prefix
        return 1
    }
    set parts {}
    foreach column [split_parts $iterms 0 $::tree_split] {
        foreach part [split_parts $column 1 $::tree_split] {
            if {[llength $part]} {
                lappend parts $part
            }
        }
    }
    set leaves 0
    set index 0
    foreach part $parts {
        incr leaves [build_node $output $here $part [expr {$levels - 1}] ${prefix}_[incr index]]
    }
    return $leaves
}

proc build_register_tree {net} {
    global clock_cluster_size
    set sinks [loads_of $net]
    set levels 0
    while {[llength $sinks] > $clock_cluster_size * pow($::tree_split * $::tree_split, $levels)} {
        incr levels
    }
    set name [string map {/ _ \\ {} [ {} ] {}} [$net getName]]
    set leaves [build_node $net [location_of [[$net getFirstOutput] getInst]] $sinks $levels clk_tree_$name]
    puts [format "cts: tree on %s, %d sinks, %d leaf buffers, %d levels" [$net getName] [llength $sinks] $leaves [expr {$levels + 1}]]
}

# Group the clock pins
set gates {}
for {set k 0} {$k < 8} {incr k} {
    lappend gates [gate_of [instance u_lane$k] core_clk]
}
set tables [lsort -command compare_names [instances_of fakeram7_256x256]]
set engine_gate [gate_of [lindex $tables 0] clk]
lappend gates $engine_gate
set root_net [[[lindex $gates 0] findITerm CLK] getNet]
set root_driver [[$root_net getFirstOutput] getInst]
puts "cts: core_clk root [$root_net getName] driven by [$root_driver getName]"
foreach gate $gates {
    if {[[$gate findITerm CLK] getNet] ne $root_net} {
        error "cts: [$gate getName] is not on [$root_net getName]"
    }
}

# Split the core_clk root into the trunk and the divider
# The AXI clock mux also reads the root, for scan, and stays on it.
set divider [lindex [lmap inst [lmap iterm [loads_of $root_net] {$iterm getInst}] {
    expr {[string match $divider_pattern [$inst getName]] ? $inst : [continue]}}] 0]
if {$divider eq ""} {
    error "cts: no divider flop matches $divider_pattern on the root"
}
set free_pins {}
foreach iterm [loads_of $root_net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || $inst eq $divider || ![$master isSequential]} continue
    lappend free_pins $iterm
}
lassign [location_of $root_driver] root_x root_y
set trunk_start [add_buffer $trunk_buffer clk_trunk_root $root_net $root_x $root_y]
set divider_start [add_buffer $branch_buffer clk_divider_root $root_net $root_x $root_y]
move_pins [list [$divider findITerm CLK]] [[$divider_start findITerm Y] getNet]
puts "cts: [llength $free_pins] ungated core_clk flops"

# Trunk east along the south band and north to the channel under the lanes
set gate_row_y [lindex [location_of [lindex $gates 0]] 1]
set lane_x {}
foreach gate [lrange $gates 0 7] {
    lappend lane_x [lindex [location_of $gate] 0]
}
set centre_x [expr {([lindex $lane_x 3] + [lindex $lane_x 4]) / 2.0}]
set net [buffer_path [[$trunk_start findITerm Y] getNet] [list $root_x $root_y] \
    [list [list $centre_x $root_y] [list $centre_x $gate_row_y]] $trunk_buffer clk_trunk]
set centre_net $net

# Balanced binary tree over the eight lane gates
proc build_tree {net from gates xs level} {
    global trunk_buffer gate_row_y
    if {[llength $gates] == 1} {
        set gate [lindex $gates 0]
        set net [buffer_path $net $from [list [list [lindex $xs 0] $gate_row_y]] $trunk_buffer clk_gate_[string map {/ _ \\ {} [ {} ] {} . _} [$gate getName]]]
        move_pins [list [$gate findITerm CLK]] $net
        return
    }
    set half [expr {[llength $gates] / 2}]
    foreach part [list [lrange $gates 0 $half-1] [lrange $gates $half end]] part_x [list [lrange $xs 0 $half-1] [lrange $xs $half end]] {
        set x [expr {[tcl::mathop::+ {*}$part_x] / double([llength $part_x])}]
        set output [buffer_path $net $from [list [list $x $gate_row_y]] $trunk_buffer clk_htree_${level}_[expr {int($x)}]]
        build_tree $output [list $x $gate_row_y] $part $part_x [expr {$level + 1}]
    }
}
build_tree $centre_net [list $centre_x $gate_row_y] [lrange $gates 0 7] $lane_x 1

# Branch to the engine gate along the channel
lassign [location_of $engine_gate] engine_x engine_y
set net [buffer_path $centre_net [list $centre_x $gate_row_y] [list [list $centre_x $engine_y] [list $engine_x $engine_y]] $trunk_buffer clk_engine_branch]
move_pins [list [$engine_gate findITerm CLK]] $net

# Core reset synchronizer at the gates' arrival
# Its output reaches the nine gates' falling-edge reset copies in half a
# cycle, the divider in the south-west corner (whose clock is early) and
# the AXI registers across the die. Clocked at the register target, it
# missed those by 103 to 123 ps after the tree in top run 6. It hangs on
# the engine branch instead, padded to the gates' target, which gives each
# of those paths the 185 ps between the gate and register targets. Hold
# repair pays for the same amount on its few near loads.
# The release detector that clears the divider hangs there too: clocked as
# an ordinary register (664 ps), it launched 600 ps after the divider's
# early clock and missed by 291.9 ps after the tree in top run 10.
proc early_sync {inst} {
    global early_sync_patterns
    foreach pattern $early_sync_patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}
set sync_pins [lmap iterm $free_pins {expr {[early_sync [$iterm getInst]] ? $iterm : [continue]}}]
set free_pins [lmap iterm $free_pins {expr {[early_sync [$iterm getInst]] ? [continue] : $iterm}}]
if {[llength $sync_pins] != $early_sync_count} {
    error "cts: [llength $sync_pins] flops match $early_sync_patterns, expected $early_sync_count"
}
lassign [location_of [[lindex $sync_pins 0] getInst]] sync_x sync_y
set sync_start [add_buffer $branch_buffer clk_reset_sync_root $net $sync_x $sync_y]
move_pins $sync_pins [[$sync_start findITerm Y] getNet]
puts "cts: [llength $sync_pins] reset synchronizer flops on the engine branch"

# Gate reset copies on their own gate's clock
# reset_open[k] opens gate k, and reset_open[8] the engine gate.
set copy_pins [dict create]
set copy_names [dict create]
foreach iterm $free_pins {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    foreach pattern $reset_copy_patterns {
        if {[string match $pattern $name]} {
            if {![regexp {\[([0-8])\]} $name -> index]} {
                error "cts: no gate index in reset copy $name"
            }
            dict lappend copy_pins $index $iterm
            dict set copy_names [[$iterm getInst] getName] 1
            break
        }
    }
}
set copied [tcl::mathop::+ 0 {*}[lmap {index pins} $copy_pins {llength $pins}]]
if {$copied != $reset_copy_count} {
    error "cts: $copied flops match $reset_copy_patterns, expected $reset_copy_count"
}
set free_pins [lmap iterm $free_pins {expr {[dict exists $copy_names [[$iterm getInst] getName]] ? [continue] : $iterm}}]
set copy_groups {}
dict for {index pins} $copy_pins {
    set gate [lindex $gates $index]
    lassign [location_of [[lindex $pins 0] getInst]] copy_x copy_y
    set start [add_buffer $branch_buffer clk_reset_copy${index}_root [[$gate findITerm CLK] getNet] $copy_x $copy_y]
    move_pins $pins [[$start findITerm Y] getNet]
    lappend copy_groups [list reset_copy$index $start $pins $gate]
}
puts "cts: $copied gate reset copies on their gates' clocks"

# axi_phase flop on a branch of its own
# The plan clocks it 25 ps ahead of the registers for its output budget.
# It stands beside the port in the south-west corner. Hung on the reset
# synchronizer's clock, which stands by the engine, its one unbuffered
# wire brought it to 994 ps in top run 18's first tree. Hung on the root
# beside it, it took 30 pad buffers (L cells) and scaled with the corners
# apart from the tree: at sign-off on top run 18 it came 75.0 ps before
# the core_clk port registers' mean at TT and 107.5 ps at FF (limit
# 40.7 ps), and its output missed hold by 45.1 ps at FF. So it takes its
# clock from the nearest lane gate's input, as the ungated trees do, over
# a buffered branch west along the channel and south along the west edge:
# gate, branch buffers and wire, like every register's clock.
set phase_register [lindex [register_behind [[$block findBTerm axi_phase] getNet] 4] 0]
if {$phase_register eq ""} {
    error "cts: no register behind the axi_phase port"
}
set phase_pin [$phase_register findITerm CLK]
if {[lsearch -exact $free_pins $phase_pin] < 0} {
    error "cts: the axi_phase flop [$phase_register getName] is not an ungated core_clk flop"
}
set free_pins [lmap iterm $free_pins {expr {$iterm eq $phase_pin ? [continue] : $iterm}}]
lassign [location_of $phase_register] phase_x phase_y
set phase_gate ""
foreach gate [lrange $gates 0 7] {
    lassign [location_of $gate] gx gy
    set distance [expr {abs($phase_x - $gx) + abs($phase_y - $gy)}]
    if {$phase_gate eq "" || $distance < $phase_distance} {
        set phase_gate $gate
        set phase_distance $distance
        set phase_gate_x $gx
        set phase_gate_y $gy
    }
}
set phase_start [add_buffer $branch_buffer clk_phase_root [[$phase_gate findITerm CLK] getNet] $phase_gate_x $phase_gate_y]
set net [buffer_path [[$phase_start findITerm Y] getNet] [list $phase_gate_x $phase_gate_y] \
    [list [list $phase_x $phase_gate_y] [list $phase_x $phase_y]] $branch_buffer clk_phase_branch]
move_pins [list $phase_pin] $net
puts [format "cts: axi_phase flop %s on a branch from %s, %.1f um" [$phase_register getName] [$phase_gate getName] $phase_distance]

# Ungated flops: each hangs on the clock of the nearest gate
# The ungated flops lie all over the die, so each gate's clock input starts
# a tree of its own over the flops nearest to it.
set free_groups {}
set nearest [dict create]
foreach iterm $free_pins {
    lassign [location_of [$iterm getInst]] x y
    set best ""
    foreach gate $gates {
        lassign [location_of $gate] gx gy
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $gate
            set best_distance $distance
        }
    }
    dict lappend nearest [$best getName] $iterm
}
set index 0
foreach gate $gates {
    if {![dict exists $nearest [$gate getName]]} continue
    set pins [dict get $nearest [$gate getName]]
    lassign [location_of $gate] gx gy
    set start [add_buffer $branch_buffer clk_free${index}_root [[$gate findITerm CLK] getNet] $gx $gy]
    move_pins $pins [[$start findITerm Y] getNet]
    lappend free_groups [list free$index $start $pins]
    puts "cts: [llength $pins] ungated flops on the clock of [$gate getName]"
    incr index
}

# Store branches: each lane gate drives its lane pin and a branch west
# along the channel to the store's clock pin below it
set store_groups {}
for {set k 0} {$k < 8} {incr k} {
    set lane [instance u_lane$k]
    set store [store_of $lane]
    set gate [lindex $gates $k]
    set gated [[$gate findITerm GCLK] getNet]
    set store_pin [$store findITerm clk]
    lassign [pin_centre $store clk] pin_x pin_y
    lassign [location_of $gate] gate_x gate_y
    set start [add_buffer $branch_buffer clk_store${k}_root $gated $gate_x $gate_y]
    set net [buffer_path [[$start findITerm Y] getNet] [list $gate_x $gate_y] \
        [list [list [expr {$pin_x + 2.0}] $gate_y] [list [expr {$pin_x + 2.0}] $pin_y]] $branch_buffer clk_store$k]
    move_pins [list $store_pin] $net
    lappend store_groups [list store$k [$start findITerm A] [list $store_pin] core_clk]
}

# Table branches from the engine gate, east along the channel
set engine_gated [[$engine_gate findITerm GCLK] getNet]
set engine_pins {}
foreach iterm [loads_of $engine_gated] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend engine_pins $iterm
    }
}
set table_groups {}
foreach table $tables index {0 1} {
    lassign [pin_centre $table clk] pin_x pin_y
    set start [add_buffer $branch_buffer clk_table${index}_root $engine_gated $engine_x $engine_y]
    set net [buffer_path [[$start findITerm Y] getNet] [list $engine_x $engine_y] \
        [list [list $pin_x $engine_y] [list [expr {$pin_x + 2.0}] $pin_y]] $branch_buffer clk_table$index]
    move_pins [list [$table findITerm clk]] $net
    lappend table_groups [list table$index [$start findITerm A] [list [$table findITerm clk]] core_clk]
}
set engine_start [add_buffer $branch_buffer clk_engine_root $engine_gated $engine_x $engine_y]
move_pins $engine_pins [[$engine_start findITerm Y] getNet]

# Sample clocks: a branch for the lane pin and one for the top's registers
set sample_groups {}
for {set k 0} {$k < 8} {incr k} {
    set lane [instance u_lane$k]
    set root [[$lane findITerm smp_clk] getNet]
    set driver [[$root getFirstOutput] getInst]
    lassign [location_of $driver] x y
    set registers [lmap iterm [loads_of $root] {expr {[[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
    set lane_start [add_buffer $branch_buffer clk_smp${k}_lane_root $root $x $y]
    move_pins [list [$lane findITerm smp_clk]] [[$lane_start findITerm Y] getNet]
    set register_start [add_buffer $branch_buffer clk_smp${k}_root $root $x $y]
    move_pins $registers [[$register_start findITerm Y] getNet]
    lappend sample_groups [list smp${k}_lane [$lane_start findITerm A] [list [$lane findITerm smp_clk]] smp_clk$k]
    lappend sample_groups [list smp$k [$register_start findITerm A] $registers smp_clk$k]
}

# Trees under the register branches
# The AXI registers hang from a buffer at the mux, so the tree builder
# leaves the divider's kept nets alone.
set axi_root [$block findNet axi_clk]
if {$axi_root eq "NULL"} {
    error "cts: no net axi_clk"
}
lassign [location_of [[$axi_root getFirstOutput] getInst]] x y
set axi_pins [lmap iterm [loads_of $axi_root] {expr {[[[$iterm getInst] getMaster] isSequential] ? $iterm : [continue]}}]
set axi_start [add_buffer $branch_buffer clk_axi_root $axi_root $x $y]
set axi_net [[$axi_start findITerm Y] getNet]
move_pins $axi_pins $axi_net
set tree_nets [list [[$engine_start findITerm Y] getNet] $axi_net]
foreach group $free_groups {
    lappend tree_nets [[[lindex $group 1] findITerm Y] getNet]
}
foreach group $sample_groups {
    if {[llength [lindex $group 2]] > 1} {
        lappend tree_nets [[[[lindex $group 1] getInst] findITerm Y] getNet]
    }
}
foreach net $tree_nets {
    build_register_tree $net
}

# Legalize the trees before the arrivals are measured
detailed_placement
update_timing

# Bring each tree's leaves up to its latest but a few
# Leaves over sparse regions arrive late and dense ones early, so every
# leaf earlier than the 95th percentile gets pad buffers at its input.
proc leaf_buffers {net} {
    set leaves {}
    set inner 0
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[string match clk_tree_* [$inst getName]]} {
            set inner 1
            lappend leaves {*}[leaf_buffers [[$inst findITerm Y] getNet]]
        }
    }
    if {!$inner} {
        return [list [[$net getFirstOutput] getInst]]
    }
    return $leaves
}

proc balance_leaves {net clock} {
    global pad_buffer pad_step pad_tolerance
    set times {}
    foreach leaf [leaf_buffers $net] {
        lappend times [list [arrival "[$leaf getName]/Y" $clock] $leaf]
    }
    set sorted [lsort -real -index 0 $times]
    set level [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}] 0]
    set added 0
    foreach entry $sorted {
        lassign $entry time leaf
        set count [expr {int(round(($level - $time) / $pad_step))}]
        if {$count <= 0} break
        set pin [$leaf findITerm A]
        lassign [location_of $leaf] x y
        for {set k 0} {$k < $count} {incr k} {
            set inst [add_buffer $pad_buffer clk_pad_[$leaf getName]_[incr ::pad_count([$leaf getName])] [$pin getNet] {*}[pad_point [$leaf getName] $x $y]]
            move_pins [list $pin] [[$inst findITerm Y] getNet]
            incr added
        }
    }
    puts [format "cts: leaves of %s from %.1f to %.1f ps, 95th percentile %.1f ps, %d pad buffers at the early ones" \
        [$net getName] [lindex $sorted 0 0] [lindex $sorted end 0] $level $added]
}

foreach net $tree_nets {
    if {[llength [loads_of $net]] > 1 || [string match clk_tree_* [[[lindex [loads_of $net] 0] getInst] getName]]} {
        balance_leaves $net [expr {[string match clk_smp* [$net getName]] ? "smp_clk[string index [$net getName] 7]" : ([$net getName] eq [$axi_net getName] ? "axi_clk" : "core_clk")}]
    }
}
detailed_placement
update_timing
set_propagated_clock [all_clocks]
detailed_placement
update_timing

# With CTS_DEBUG set, report the clock paths to three sinks and stop
if {[info exists ::env(CTS_DEBUG)]} {
    foreach iterm [list [lindex $engine_pins 0] [lindex $free_pins 0] [lindex $axi_pins 0]] {
        set inst [$iterm getInst]
        set data [expr {[string match ICG* [[$inst getMaster] getName]] ? "ENA" : "D"}]
        report_checks -to [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $data"] -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    exit
}

# Pad every group to the clock plan
# The gates come first, since everything else hangs from them.
# Where the trunk cannot reach the planned gate arrival, every later
# target moves with it, so the lanes, SRAMs and registers stay balanced.
# The core_clk groups are built early by the lag that routing adds to the
# trunk, and the sample and AXI groups, on trees of their own, at the plan.
set gate_target [expr {$gate_target - $core_routed_lag}]
set sram_target [expr {$sram_target - $core_routed_lag}]
set core_register_target [expr {$register_target - $core_routed_lag - $register_tree_lag}]
set gate_pins [lmap gate [lrange $gates 0 7] {$gate findITerm CLK}]
set gate_mean [pad_group trunk [$trunk_start findITerm A] $gate_pins core_clk $gate_target]
set shift [expr {max(0.0, $gate_mean - $gate_target)}]
set gate_target [expr {$gate_target + $shift}]
set sram_target [expr {$sram_target + $shift}]
set core_register_target [expr {$core_register_target + $shift}]
set register_target [expr {$register_target + $shift}]
set sample_lane_target [expr {$sample_lane_target + $shift}]
set axi_target [expr {$axi_target + $shift}]
puts [format "cts: gates at %.1f ps, targets later than the plan by %.1f ps" $gate_mean $shift]
foreach gate [lrange $gates 0 7] {
    set pin [$gate findITerm CLK]
    set time [arrival [iterm_name $pin] core_clk]
    if {$time < $gate_target - $pad_tolerance} {
        pad_group [string map {/ _ \\ {} [ {} ] {} . _} [$gate getName]] $pin [list $pin] core_clk $gate_target
    }
}

# The engine gate takes the arrival that brings its registers to theirs
# The engine's tree spans lanes 2 to 5 and takes about 240 ps, against
# the lanes' 121 ps, so this gate stands earlier than the lane gates.
pad_group engine_gate [$engine_gate findITerm CLK] $engine_pins core_clk $core_register_target
foreach group [concat $store_groups $table_groups] {
    lassign $group name net pins clock
    pad_group $name $net $pins $clock $sram_target
}
pad_group engine [$engine_start findITerm A] $engine_pins core_clk $core_register_target
pad_group reset_sync [$sync_start findITerm A] $sync_pins core_clk $gate_target
pad_group phase [$phase_start findITerm A] [list $phase_pin] core_clk [expr {$phase_target - $core_routed_lag + $shift}]
foreach group $copy_groups {
    lassign $group name start pins gate
    set gate_time [arrival [iterm_name [$gate findITerm CLK]] core_clk]
    pad_group $name [$start findITerm A] $pins core_clk [expr {$gate_time + $reset_copy_offset}]
}
foreach group $free_groups {
    lassign $group name start pins
    pad_group $name [$start findITerm A] $pins core_clk $core_register_target
}
foreach group $sample_groups {
    lassign $group name net pins clock
    pad_group $name $net $pins $clock [expr {[string match *_lane $name] ? $sample_lane_target : $register_target - $register_tree_lag}]
}

# Move the divider so that the AXI registers meet their arrival
set axi_mean [mean_arrival $axi_pins axi_clk]
set divider_pin [$divider findITerm CLK]
set divider_time [arrival [iterm_name $divider_pin] core_clk]
puts [format "cts: axi_clk mean %.1f ps with the divider at %.1f ps" $axi_mean $divider_time]
pad_group divider [$divider_start findITerm A] [list $divider_pin] core_clk [expr {$divider_time + $axi_target - $register_tree_lag - $axi_routed_lag - $axi_mean}]

# Legalize the tree, then correct the groups that legalization moved
detailed_placement
update_timing
foreach name [dict keys $::groups] {
    lassign [dict get $::groups $name] pin sinks clock target
    set mean [mean_arrival $sinks $clock]
    if {$mean - $target > max($pad_tolerance, 0.5 * $pad_step)} {
        set removed [unpad_group $name [expr {int(round(($mean - $target) / $pad_step))}]]
        update_timing
        puts [format "cts: %-14s mean %.1f ps against %.1f ps after legalizing, %d pad buffers removed" $name $mean $target $removed]
    } elseif {$target - $mean > max($pad_tolerance, 0.5 * $pad_step)} {
        pad_group $name $pin $sinks $clock $target
    }
}
detailed_placement
check_placement
update_timing

# Report each group
set report [open $report_dir/cts.groups.rpt w]
foreach gate $gates {
    set line [format "gate %s %.1f ps" [$gate getName] [arrival [iterm_name [$gate findITerm CLK]] core_clk]]
    puts "cts: $line"
    puts $report $line
}
for {set k 0} {$k < 8} {incr k} {
    set line [format "lane %d core_clk %.1f ps, smp_clk %.1f ps" $k [arrival u_lane$k/core_clk core_clk] [arrival u_lane$k/smp_clk smp_clk$k]]
    puts "cts: $line"
    puts $report $line
}
foreach group [concat $store_groups $table_groups] {
    lassign $group name net pins clock
    set line [format "%s %.1f ps" $name [mean_arrival $pins $clock]]
    puts "cts: $line"
    puts $report $line
}
close $report

# Refer the port budgets to the built tree and repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
update_timing
report_stage_timing cts_before_repair
puts [format "timing: cts_before_repair fast hold WNS %.1f ps" [sta::worst_slack -min -scene fast]]
# Hand the divider's nets back to repair
# They were kept out of placement's rebuffering, and the early divider
# clock now leaves the paths into the divider short of time.
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [odb::dbBoolProperty_find $net strobe_path] eq "NULL"} {
        $net setDoNotTouch 0
        puts "cts: [$net getName] released to repair"
    }
}
set_max_fanout $max_fanout [current_design]
repair_design -max_wire_length $max_wire_length
hold_strobe_nets 0
# Without buffer removal, as in the repair stage (flow/top/repair.tcl)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
puts "cts: [hold_strobe_nets 1] strobe nets held again"
detailed_placement
check_placement
update_timing

# Insertion of each clock at the top's registers
set report [open $report_dir/cts.latency.rpt w]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} {
                lappend times [expr {[dict get $corners $corner] * 1e12}]
            }
        }
        if {![llength $times]} continue
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "clock: %s %s %d registers, insertion min %.1f mean %.1f max %.1f ps" \
            $clock $corner [llength $times] [lindex $times 0] $mean [lindex $times end]]
        puts $line
        puts $report $line
    }
}
close $report

report_stage_timing cts
puts [format "timing: cts fast hold WNS %.1f ps" [sta::worst_slack -min -scene fast]]
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $report_dir/cts.hold.rpt
report_vt_share cts

# Space the clock's inner nets on M6 and M7
# Top run 13's trunk nets along the north strip extracted at 0.21 to
# 0.27 fF/um and 0.50 to 0.59 ps/um, mostly coupling to neighbours at the
# minimum spacing. The extraction rules give a lone M6 wire 0.095 fF/um and
# one between neighbours 0.096 um away 0.127 fF/um, but take no credit for
# width, so the rule widens the spacing only. It goes on the trunk and the
# branches to the gates, SRAMs and register trees. The register trees keep
# the default rule: on them global routing gave the rule up one net at a
# time in top run 15 (72 nets in 30 minutes, GRT-0273).
create_ndr -name $clock_ndr -spacing $clock_ndr_spacing
set spaced [space_clock_nets $clock_ndr_drivers $clock_ndr $clock_ndr_min_span]
puts "cts: $spaced inner clock nets on rule $clock_ndr"

write_stage
