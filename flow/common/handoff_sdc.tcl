# Constraints with resolved clock references

source [file join [file dirname [info script]] asap7.tcl]
foreach file $::env(FLOW_SETTINGS) {
    source $file
}

# Read the libraries of both corners
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach file [concat [kit_liberty_files $corner $vts] [dict get $extra_liberty $corner]] {
        read_liberty -corner $corner $file
    }
}
read_db $::env(INPUT_DB)

# Annotate the routed wires before the constraints
# The SDC picks each budget's reference register by the clock arrival when
# it is read, so the parasitics must already be there.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Look up the reference register of every clock
set references {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[catch {at_mean_arrival $name} words]} {
        puts "sdc: $name has no reference register ($words)"
        continue
    }
    if {[llength $words] != 4} {
        error "sdc: $name has no propagated arrival at any register"
    }
    set pin [get_full_name [lindex $words 3]]
    if {[get_full_name [get_pins $pin]] ne $pin} {
        error "sdc: $pin does not find itself by name"
    }
    lappend references $name $pin
    puts [format "sdc: %s counts from %s (slow %.1f ps, fast %.1f ps mean arrival)" $name $pin \
        [mean_clock_arrival $name slow] [mean_clock_arrival $name fast]]
}

# Write the constraints without the helper file
# A table of the reference registers and a lookup of the same name replace
# the helpers that the source constraints read from the sign-off install.
set channel [open $::env(FLOW_SDC)]
set source_text [read $channel]
close $channel
set removed [regsub -all -line {^source /opt/signoff/sdc\.tcl\s*$} $source_text {} body]
if {$removed != 1} {
    error "sdc: expected one source line of the helpers in $::env(FLOW_SDC), found $removed"
}
set channel [open $::env(VIEW_FILE) w]
puts $channel "# [file tail $::env(FLOW_SDC)] for the routed block"
puts $channel "#"
puts $channel "# Written by flow/common/handoff_sdc.tcl from [file tail $::env(INPUT_DB)] and [file tail $::env(SPEF_FILE)]."
puts $channel "# Each clock's port budgets count from the register clock pin nearest"
puts $channel "# its mean routed arrival at the slow and fast corners."
puts $channel ""
puts $channel "# Routed clock tree"
puts $channel "set ::clock_tree_built 1"
puts $channel ""
puts $channel "# Reference registers"
puts $channel "set mean_arrival_pins {"
foreach {name pin} $references {
    puts $channel "    [list $name $pin]"
}
puts $channel "}"
puts $channel {proc at_mean_arrival {clock} {
    if {![dict exists $::mean_arrival_pins $clock]} {
        error "at_mean_arrival: no reference register for $clock"
    }
    set pin [get_pins -quiet [dict get $::mean_arrival_pins $clock]]
    if {[llength $pin] != 1} {
        error "at_mean_arrival: [dict get $::mean_arrival_pins $clock] is not one pin of this netlist"
    }
    return [list -clock $clock -reference_pin $pin]
}}
puts $channel ""
puts -nonewline $channel $body
close $channel
puts "sdc: wrote $::env(VIEW_FILE), [expr {[llength $references] / 2}] clock references"
