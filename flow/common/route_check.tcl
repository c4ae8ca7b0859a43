# Routed spacing check and repair

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Markers between nets, and the signal nets that they name
# The router's own count can end at zero while its checker, run on the
# whole routed block, still finds a spacing fault against a supply shape
# (lane run 16: M4 spacing and end-of-line keep-out between VSS and one
# signal wire). Markers on a single net are of the kinds that the kit's
# stock blocks also show, and are left to sign-off. Returns the number of
# markers, the signal nets in markers between nets, and those of them in a
# marker with a supply net.
proc faulty_nets {file} {
    global block
    set channel [open $file]
    set text [read $channel]
    close $channel
    set nets [dict create]
    set supplied [dict create]
    set markers 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*violation type:} $line]} {
            incr markers
        }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        set names [lsort -unique [regexp -all -inline {net:\S+} $sources]]
        if {[llength $names] < 2} continue
        set signals {}
        set supply 0
        foreach name $names {
            # The checker writes names as the database holds them, escapes
            # included
            set name [string range $name 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "route_check: marker names an unknown net $name"
            }
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                set supply 1
            } else {
                lappend signals $net
            }
        }
        foreach net $signals {
            dict set nets [$net getName] $net
            if {$supply} {
                dict set supplied [$net getName] $net
            }
        }
    }
    return [list $markers [dict values $nets] [dict values $supplied]]
}

# Check the routed block
drt::check_drc -output_file $report_dir/route_check.before.rpt
lassign [faulty_nets $report_dir/route_check.before.rpt] markers nets supplied
puts "route_check: $markers markers, [llength $nets] signal nets in markers between nets, [llength $supplied] of them against a supply"

# Route those nets again, once
# Markers left between two signal nets are reported for sign-off to judge.
# One left against a supply stops the stage.
if {[llength $nets]} {
    foreach net $nets {
        puts "route_check: routing [$net getName] again"
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $report_dir/route_check.drc.rpt -verbose 1
    drt::check_drc -output_file $report_dir/route_check.after.rpt
    lassign [faulty_nets $report_dir/route_check.after.rpt] markers left supplied
    puts "route_check: $markers markers after routing again, [llength $left] signal nets in markers between nets, [llength $supplied] of them against a supply"
    foreach net $left {
        puts "route_check: left for sign-off, [$net getName]"
    }
    if {[llength $supplied]} {
        error "route_check: markers against a supply remain on [join [lmap net $supplied {$net getName}] {, }]"
    }
}

write_stage
