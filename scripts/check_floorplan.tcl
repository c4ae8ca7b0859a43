# Floorplan targets of a placed database

# Targets by design, one row each
#   utilization PERCENT TOLERANCE    share of the core, in points
#   aspect RATIO TOLERANCE           core height over width
#   side PATTERN EDGE LAYER          edge and layer of every matching port
#   order BUS EDGE                   bits in order along the edge
#   macros COUNT                     macro instances
#   orient PATTERN ORIENTATIONS      orientation of matching macros
#   halo PATTERN MICRONS             no standard cell this close to a macro
#   layer LAYER                      highest layer of pins, supplies and wires
#   chain CLOCK INPUT OUTPUT         scan chain from INPUT to OUTPUT, every flop on CLOCK
#   scanned EXCLUDED                 every flop in a chain but those of EXCLUDED modules
# FLOORPLAN_ROWS adds rows, separated by semicolons.
set targets {
    {agc_lane utilization 58 3}
    {agc_lane aspect 1.6 0.02}
    {agc_lane side core_clk north M5}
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
    {columnar_agc aspect 2.5 0.02}
    {columnar_agc side re_valid* north *}
    {columnar_agc side re_sos* north *}
    {columnar_agc side re_data* north *}
    {columnar_agc side smp_clk* north *}
    {columnar_agc side smp_data* north *}
    {columnar_agc side coef_ready north *}
    {columnar_agc side re_ready* east *}
    {columnar_agc side dfe_* east *}
    {columnar_agc side coef_valid east *}
    {columnar_agc side coef_data* east *}
    {columnar_agc side coef_carrier* east *}
    {columnar_agc side coef_set east *}
    {columnar_agc macros 18}
    {columnar_agc orient fakeram_256x128 {MY}}
    {columnar_agc halo fakeram* 2}
    {columnar_agc layer M7}
}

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
            lassign $row - - target tolerance
            set ratio [expr {$core_height / $core_width}]
            report_item [expr {abs($ratio - $target) <= $tolerance}] \
                [format "aspect %.3f (core %.2f x %.2f um), target %s +/- %s" $ratio $core_width $core_height $target $tolerance]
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
