# Floorplan targets of a placed database

# Targets by design, one row each
#   utilization PERCENT TOLERANCE    share of the core, in points
#   aspect RATIO TOLERANCE SHAPE BOX height over width (tall) or width over
#                                    height (wide) of the core or the die
#   side PATTERN EDGE LAYER          edge and layer of every matching port
#   listed                           every signal port matches a side row
#   order BUS EDGE                   bits in order along the edge
#   end GROUPS EDGE END LAYER REACH  groups of ports in order from one end of
#                                    the edge, with no other port among them
#                                    and the first group within REACH um of
#                                    the end. A group is a list of patterns.
#   macros COUNT                     macro instances
#   orient PATTERN ORIENTATIONS      orientation of matching macros
#   halo PATTERN MICRONS             no standard cell this close to a macro
#   layer LAYER                      highest layer of pins, supplies and wires
#   chain CLOCK INPUT OUTPUT         scan chain from INPUT to OUTPUT, every flop on CLOCK
#   scanned EXCLUDED                 every flop in a chain but those of EXCLUDED modules
# FLOORPLAN_ROWS adds rows, separated by semicolons.
set targets {
    {agc_lane utilization 58 3}
    {agc_lane aspect 1.6 0.02 tall core}
    {agc_lane side core_clk south M5}
    {agc_lane side smp_clk north M5}
    {agc_lane side core_rst_n north M5}
    {agc_lane side re_* north M5}
    {agc_lane side smp_data* north M5}
    {agc_lane side smp_power* north M5}
    {agc_lane side smp_toggle north M5}
    {agc_lane side st_* south M5}
    {agc_lane side dfe_* east M4}
    {agc_lane side mt_* east M4}
    {agc_lane side cfg_* west M4}
    {agc_lane side sts_* west M4}
    {agc_lane side lane_active west M4}
    {agc_lane side scan_* west M4}
    {agc_lane order re_data north}
    {agc_lane order smp_data north}
    {agc_lane macros 0}
    {agc_lane layer M5}
    {agc_lane chain core_clk scan_in[0] scan_out[0]}
    {agc_lane chain smp_clk scan_in[1] scan_out[1]}
    {agc_lane scanned reset_sync}
    {columnar_agc aspect 2.5 0.02 wide die}
    {columnar_agc side scan_en north M5}
    {columnar_agc side scan_mode north M5}
    {columnar_agc side scan_in* north M5}
    {columnar_agc side re_valid* north M5}
    {columnar_agc side re_sos* north M5}
    {columnar_agc side re_data* north M5}
    {columnar_agc side smp_clk* north M5}
    {columnar_agc side smp_data* north M5}
    {columnar_agc side coef_ready north M5}
    {columnar_agc side re_ready* east M4}
    {columnar_agc side dfe_* east M4}
    {columnar_agc side coef_valid east M4}
    {columnar_agc side coef_data* east M4}
    {columnar_agc side coef_carrier* east M4}
    {columnar_agc side coef_set east M4}
    {columnar_agc side scan_out* east M4}
    {columnar_agc side core_clk south M5}
    {columnar_agc side scan_clk south M5}
    {columnar_agc side core_rst_n south M5}
    {columnar_agc side axi_rst_n south M5}
    {columnar_agc side axi_phase south M5}
    {columnar_agc side s_axi_* south M5}
    {columnar_agc listed}
    {columnar_agc order scan_in north}
    {columnar_agc order scan_out east}
    {columnar_agc macros 18}
    {columnar_agc orient fakeram_256x128 {MY}}
    {columnar_agc halo fakeram* 2}
    {columnar_agc layer M7}
}

# Top edges from their corners
# Each first group must start within the column, strip or band that meets
# the corner: the west column with the core margin (12.96 um) at both west
# corners, the north strip (12.42 um) at the north-east and the south band
# (69.12 um) at the south-east corner.
set north_groups {scan_en scan_mode scan_in*}
for {set k 0} {$k < 8} {incr k} {
    lappend north_groups [list smp_data$k* smp_clk$k re_sos$k re_valid$k re_data$k*]
}
lappend north_groups coef_ready
lappend targets [list columnar_agc end $north_groups north west M5 12.96]
lappend targets {columnar_agc end {core_clk scan_clk core_rst_n axi_rst_n axi_phase s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} south west M5 12.96}
lappend targets {columnar_agc end {re_ready* dfe_* coef_valid coef_set coef_carrier* coef_data*} east north M4 12.42}
lappend targets {columnar_agc end scan_out* east south M4 69.12}

set misses 0
set checked 0
proc report_item {passed text} {
    global misses checked
    incr checked
    if {$passed} {
        puts "check_floorplan: pass  $text"
    } else {
        puts "check_floorplan: MISS  $text"
        incr misses
    }
}

proc fail {text} {
    puts "check_floorplan: ERROR $text"
    exit 1
}

if {![info exists ::env(INPUT_DB)]} {
    fail "INPUT_DB names no database"
}
if {![file exists $::env(INPUT_DB)]} {
    fail "no database at $::env(INPUT_DB)"
}
if {[catch {read_db $::env(INPUT_DB)} message]} {
    fail "cannot read $::env(INPUT_DB): $message"
}
set block [ord::get_db_block]
set design [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tech [[ord::get_db] getTech]
puts "check_floorplan: $design from $::env(INPUT_DB)"

# Flow settings of the level, if given
set settings {}
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    if {[catch {
        set reader [interp create]
        foreach file $::env(FLOW_SETTINGS) {
            $reader eval [list source $file]
        }
        foreach name {utilization aspect_ratio growth scan_flop max_routing_layer} {
            if {[$reader eval [list info exists $name]]} {
                dict set settings $name [$reader eval [list set $name]]
            }
        }
        interp delete $reader
    } message]} {
        fail "cannot read $::env(FLOW_SETTINGS): $message"
    }
}

# Rows of this design
if {[info exists ::env(FLOORPLAN_ROWS)]} {
    foreach row [split $::env(FLOORPLAN_ROWS) ";"] {
        if {[string trim $row] ne ""} {
            lappend targets [string trim $row]
        }
    }
}
if {[dict exists $settings scan_flop]} {
    set master [[ord::get_db] findMaster [dict get $settings scan_flop]]
    if {$master eq "NULL"} {
        fail "unknown scan flop [dict get $settings scan_flop]"
    }
    dict set settings scan_area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set rows [lsearch -all -inline -index 0 $targets $design]
if {![llength $rows]} {
    fail "no targets for $design"
}

# Geometry
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Edge that a port's pin lies on, and its layer
proc pin_place {term} {
    global die_box
    lassign $die_box x0 y0 x1 y1
    set places {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMax] >= $y1} { lappend places [list north $layer [$box xMin]] }
            if {[$box yMin] <= $y0} { lappend places [list south $layer [$box xMin]] }
            if {[$box xMax] >= $x1} { lappend places [list east $layer [$box yMin]] }
            if {[$box xMin] <= $x0} { lappend places [list west $layer [$box yMin]] }
        }
    }
    return $places
}

proc routing_level {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer eq "NULL"} {
        fail "unknown layer $name"
    }
    return [$layer getRoutingLevel]
}


# Driver of a net, through buffers and inverters: a port name or an
# instance with its output pin
proc trace_driver {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [list port [$term getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none [$net getName]]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[$master isSequential] || [llength $inputs] != 1} {
            return [list inst $inst]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list none ""]
}

# Clock port of a flop
proc flop_clock {inst} {
    lassign [trace_driver [[$inst findITerm CLK] getNet]] kind name
    return [expr {$kind eq "port" ? $name : ""}]
}

set chained [dict create]
foreach row $rows {
    set item [lindex $row 1]
    switch $item {
        utilization {
            lassign $row - - target tolerance
            set area 0.0
            set twin_area 0.0
            set tree 0
            set scan 0
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
                set cell [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
                set area [expr {$area + $cell}]
                if {[string match clkbuf* [$inst getName]]} {
                    set tree 1
                }
                if {[string match SDF* [$master getName]]} {
                    set scan 1
                } elseif {[$master isSequential] && [dict exists $settings scan_area]} {
                    set cell [expr {max($cell, [dict get $settings scan_area])}]
                }
                set twin_area [expr {$twin_area + $cell}]
            }
            set core_area [expr {$core_width * $core_height}]
            set percent [expr {100 * $area / $core_area}]
            if {$tree && $scan} {
                report_item [expr {abs($percent - $target) <= $tolerance}] \
                    [format "utilization %.1f%% of %.1f um2, target %s%% +/- %s" $percent $core_area $target $tolerance]
            } elseif {[dict exists $settings growth] && [dict exists $settings scan_area]} {
                # Before scan and the tree, hold the outline to the growth that the floorplan allowed for
                set projected [expr {100 * $twin_area * [dict get $settings growth] / $core_area}]
                report_item [expr {abs($projected - $target) <= $tolerance}] \
                    [format "utilization %.1f%% of %.1f um2 placed, %s, projected %.1f%% with scan flops and growth %s, target %s%% +/- %s" \
                        $percent $core_area [expr {$tree ? "no scan flops yet" : "no clock tree yet"}] $projected [dict get $settings growth] $target $tolerance]
            } else {
                report_item 0 [format "utilization %.1f%%: no clock tree or scan flops yet, and no flow settings to project from" $percent]
            }
            if {[dict exists $settings utilization]} {
                set value [expr {100 * [dict get $settings utilization]}]
                report_item [expr {abs($value - $target) < 0.01}] \
                    [format "flow setting utilization %.1f%%, target %s%%" $value $target]
            }
        }
        aspect {
            lassign $row - - target tolerance shape box
            switch $box {
                core { set width $core_width; set height $core_height }
                die { set width [expr {[$die dx] / $dbu}]; set height [expr {[$die dy] / $dbu}] }
                default { fail "aspect row needs core or die: $row" }
            }
            switch $shape {
                tall { set ratio [expr {$height / $width}] }
                wide { set ratio [expr {$width / $height}] }
                default { fail "aspect row needs tall or wide: $row" }
            }
            report_item [expr {abs($ratio - $target) <= $tolerance}] \
                [format "aspect %.3f, %s, %s %.2f x %.2f um, target %s +/- %s" $ratio $shape $box $width $height $target $tolerance]
            if {[dict exists $settings aspect_ratio]} {
                set value [dict get $settings aspect_ratio]
                report_item [expr {abs($value - $target) < 1e-6}] "flow setting aspect ratio $value, target $target"
            }
        }
        side {
            lassign $row - - pattern edge layer
            set count 0
            set wrong {}
            foreach term [$block getBTerms] {
                if {![string match $pattern [$term getName]]} continue
                incr count
                set places [pin_place $term]
                set good [lsearch -all -inline -index 0 $places $edge]
                if {![llength $good] || ($layer ne "*" && [lsearch -index 1 $good $layer] < 0)} {
                    lappend wrong "[$term getName] at [expr {[llength $places] ? [lrange [lindex $places 0] 0 1] : {no edge}}]"
                }
            }
            if {!$count} {
                report_item 0 "side $pattern: no port matches"
            } else {
                report_item [expr {![llength $wrong]}] \
                    "side $pattern: $count ports on the $edge edge on $layer[expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
            }
        }
        listed {
            set patterns [lmap entry [lsearch -all -inline -index 1 $rows side] {lindex $entry 2}]
            set count 0
            set unlisted {}
            foreach term [$block getBTerms] {
                if {[$term getSigType] in {POWER GROUND}} continue
                incr count
                set name [$term getName]
                set found 0
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set found 1
                        break
                    }
                }
                if {!$found} {
                    lappend unlisted $name
                }
            }
            report_item [expr {$count && ![llength $unlisted]}] \
                "listed: $count signal ports, [llength $unlisted] in no side row[expr {[llength $unlisted] ? ": [lrange $unlisted 0 4]" : ""}]"
        }
        end {
            lassign $row - - groups edge end layer reach
            set ends {north {west east} south {west east} east {south north} west {south north}}
            if {![dict exists $ends $edge] || $end ni [dict get $ends $edge] || ![string is double -strict $reach]} {
                fail "bad end row: $row"
            }
            lassign $die_box x0 y0 x1 y1
            set origin [dict get [list west $x0 east $x1 south $y0 north $y1] $end]

            # Distance from the end of each port on the edge, by group
            set near [lrepeat [llength $groups] ""]
            set far [lrepeat [llength $groups] ""]
            set counts [lrepeat [llength $groups] 0]
            set others {}
            set wrong {}
            foreach term [$block getBTerms] {
                set name [$term getName]
                set group -1
                for {set index 0} {$index < [llength $groups]} {incr index} {
                    foreach pattern [lindex $groups $index] {
                        if {[string match $pattern $name]} {
                            set group $index
                        }
                    }
                    if {$group >= 0} break
                }
                set places [lsearch -all -inline -index 0 [pin_place $term] $edge]
                if {$group < 0} {
                    foreach place $places {
                        lappend others [expr {abs([lindex $place 2] - $origin) / $dbu}]
                    }
                    continue
                }
                lset counts $group [expr {[lindex $counts $group] + 1}]
                set places [lsearch -all -inline -index 1 $places $layer]
                if {![llength $places]} {
                    lappend wrong $name
                    continue
                }
                foreach place $places {
                    set distance [expr {abs([lindex $place 2] - $origin) / $dbu}]
                    if {[lindex $near $group] eq "" || $distance < [lindex $near $group]} {
                        lset near $group $distance
                    }
                    if {[lindex $far $group] eq "" || $distance > [lindex $far $group]} {
                        lset far $group $distance
                    }
                }
            }

            # Groups in order, then every other port beyond them
            set problems {}
            for {set index 0} {$index < [llength $groups]} {incr index} {
                if {![lindex $counts $index]} {
                    lappend problems "no port matches [lindex $groups $index]"
                }
            }
            if {[llength $wrong]} {
                lappend problems "not on the $edge edge on $layer: [lrange $wrong 0 4]"
            }
            set total [tcl::mathop::+ {*}$counts]
            set first ""
            set last ""
            if {![llength $problems]} {
                for {set index 1} {$index < [llength $groups]} {incr index} {
                    if {[lindex $near $index] <= [lindex $far [expr {$index - 1}]]} {
                        lappend problems [format "%s starts at %.2f um, before %s ends at %.2f um" \
                            [lindex $groups $index] [lindex $near $index] [lindex $groups [expr {$index - 1}]] [lindex $far [expr {$index - 1}]]]
                    }
                }
                set first [tcl::mathfunc::min {*}$near]
                set last [tcl::mathfunc::max {*}$far]
                if {[lindex $near 0] > $reach} {
                    lappend problems [format "%s starts at %.2f um" [lindex $groups 0] [lindex $near 0]]
                }
                set inside 0
                set next ""
                foreach distance $others {
                    if {$distance <= $last} {
                        incr inside
                    } elseif {$next eq "" || $distance < $next} {
                        set next $distance
                    }
                }
                if {$inside} {
                    lappend problems "$inside other ports among them"
                }
            }
            set names [lmap group $groups {expr {[llength $group] > 1 ? "[lindex $group 0]..." : $group}}]
            set summary "end [join $names {, }]: $total ports on $layer from the $end end of the $edge edge"
            if {$first ne ""} {
                append summary [format ", %.2f to %.2f um, reach %s um" $first $last $reach]
                append summary [expr {$next ne "" ? [format ", next port at %.2f um" $next] : ", no other port on the edge"}]
            }
            report_item [expr {![llength $problems]}] \
                "$summary[expr {[llength $problems] ? ", [join [lrange $problems 0 2] {, }]" : ""}]"
        }
        order {
            lassign $row - - bus edge
            set bits {}
            foreach term [$block getBTerms] {
                if {[regexp {^(.*)\[(\d+)\]$} [$term getName] -> base bit] && $base eq $bus} {
                    set place [lsearch -inline -index 0 [pin_place $term] $edge]
                    if {$place eq ""} {
                        set place [list $edge - -1]
                    }
                    lappend bits [list $bit [lindex $place 2]]
                }
            }
            set positions [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
            set ordered [expr {[llength $positions] > 1 && $positions eq [lsort -integer $positions] && -1 ni $positions}]
            report_item $ordered "order $bus: [llength $positions] bits in bit order along the $edge edge"
        }
        macros {
            set count [llength [macro_instances]]
            report_item [expr {$count == [lindex $row 2]}] "macros: $count instances, target [lindex $row 2]"
        }
        orient {
            lassign $row - - pattern orients
            set count 0
            set wrong {}
            foreach inst [macro_instances] {
                if {![string match $pattern [[$inst getMaster] getName]]} continue
                incr count
                if {[$inst getOrient] ni $orients} {
                    lappend wrong "[$inst getName] [$inst getOrient]"
                }
            }
            report_item [expr {$count && ![llength $wrong]}] \
                "orient $pattern: $count instances in $orients[expr {[llength $wrong] ? ", not: $wrong" : ""}]"
        }
        halo {
            lassign $row - - pattern clearance
            set margin [expr {round($clearance * $dbu)}]
            set count 0
            set intruders 0
            foreach inst [macro_instances] {
                if {![string match $pattern [[$inst getMaster] getName]]} continue
                incr count
                set box [$inst getBBox]
                set x0 [expr {[$box xMin] - $margin}]
                set y0 [expr {[$box yMin] - $margin}]
                set x1 [expr {[$box xMax] + $margin}]
                set y1 [expr {[$box yMax] + $margin}]
                foreach other [$block getInsts] {
                    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
                    set cell [$other getBBox]
                    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
                        incr intruders
                    }
                }
            }
            report_item [expr {$count && !$intruders}] "halo $pattern: $count macros, $intruders cells within $clearance um"
        }
        layer {
            set limit [routing_level [lindex $row 2]]
            set above {}
            foreach term [$block getBTerms] {
                foreach pin [$term getBPins] {
                    foreach box [$pin getBoxes] {
                        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                            lappend above "pin [$term getName]"
                        }
                    }
                }
            }
            foreach net [$block getNets] {
                foreach swire [$net getSWires] {
                    foreach box [$swire getWires] {
                        set layer [expr {[$box isVia] ? [[$box getBlockVia] getTopLayer] : [$box getTechLayer]}]
                        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                            lappend above "supply [$net getName] [$layer getName]"
                            break
                        }
                    }
                }
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    set decoder [odb::dbWireDecoder]
                    $decoder begin $wire
                    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
                        set layer [$decoder getLayer]
                        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                            lappend above "net [$net getName] [$layer getName]"
                            break
                        }
                    }
                }
            }
            report_item [expr {![llength $above]}] \
                "layer: pins, supplies and wires up to [lindex $row 2][expr {[llength $above] ? ", above: [lrange $above 0 4]" : ""}]"
            if {[dict exists $settings max_routing_layer]} {
                set value [dict get $settings max_routing_layer]
                report_item [expr {$value eq [lindex $row 2]}] "flow setting max routing layer $value, target [lindex $row 2]"
            }
        }
        chain {
            lassign $row - - clock input output
            set port [$block findBTerm $output]
            if {$port eq "NULL"} {
                report_item 0 "chain $input to $output: no port $output"
                continue
            }
            set flops 0
            set problems {}
            set trace [trace_driver [$port getNet]]
            set last ""
            while {[lindex $trace 0] eq "inst"} {
                set inst [lindex $trace 1]
                set master [[$inst getMaster] getName]
                if {![string match SDF* $master]} {
                    lappend problems "[$inst getName] ($master) drives the chain"
                    break
                }
                if {[dict exists $chained [$inst getName]]} {
                    lappend problems "[$inst getName] is reached twice"
                    break
                }
                dict set chained [$inst getName] 1
                if {[flop_clock $inst] ne $clock} {
                    lappend problems "[$inst getName] is clocked from [flop_clock $inst]"
                }
                if {$last eq ""} {
                    set last $inst
                }
                incr flops
                set trace [trace_driver [[$inst findITerm SI] getNet]]
            }
            if {![llength $problems] && $trace ne [list port $input]} {
                lappend problems "the chain starts at [lindex $trace 1], not $input"
            }

            # The last flop must not be the first stage of a crossing
            if {$last ne ""} {
                lassign [trace_driver [[$last findITerm D] getNet]] kind name
                if {$kind eq "port" || ($kind eq "inst" && [[$name getMaster] isSequential] && [flop_clock $name] ne $clock)} {
                    lappend problems "it ends on [$last getName], whose data comes from another clock or a port"
                }
            }
            report_item [expr {$flops > 0 && ![llength $problems]}] \
                "chain $input to $output: $flops scan flops on $clock[expr {[llength $problems] ? ", [join [lrange $problems 0 2] {, }]" : ""}]"
        }
        scanned {
            set excluded [lindex $row 2]
            set plain {}
            set excluded_flops 0
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isSequential]} continue
                set module [$inst getModule]
                if {$module ne "NULL" && [string match ${excluded}* [$module getName]]} {
                    incr excluded_flops
                    continue
                }
                if {![dict exists $chained [$inst getName]]} {
                    lappend plain [$inst getName]
                }
            }
            report_item [expr {![llength $plain] && $excluded_flops > 0}] \
                "scanned: [dict size $chained] flops in chains, $excluded_flops in $excluded left out, [llength $plain] others outside every chain[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"
        }
        default {
            fail "unknown item in row: $row"
        }
    }
}

puts "check_floorplan: $design [expr {$checked - $misses}] passed, $misses failed"
exit [expr {$misses ? 1 : 0}]
