# Timing model of a block at one corner

source [file join [file dirname [info script]] asap7.tcl]
foreach file $::env(FLOW_SETTINGS) {
    source $file
}
set corner $::env(VIEW_CORNER)

# Read this corner's libraries only
# With several corners loaded, every corner's model takes the slow
# clock-to-output, so each corner has a session of its own.
source $platform_dir/liberty_suppressions.tcl
foreach file [kit_liberty_files $corner $vts] {
    read_liberty $file
}
read_db $::env(INPUT_DB)

# Read the constraints with the built tree
# The SDC then sets no driving cell, because the model would count its
# delay into every arc.
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# Annotate the wires
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    puts "timing_model: $corner with parasitics from $::env(SPEF_FILE)"
} else {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    puts "timing_model: $corner with parasitics estimated from placement"
}

# Write the model
set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_FILE)
foreach clock {core_clk smp_clk} {
    if {[llength [get_clocks -quiet $clock]]} {
        puts [format "timing_model: %s %s mean insertion %.1f ps" $corner $clock [mean_clock_arrival $clock]]
    }
}
puts "timing_model: wrote $::env(VIEW_FILE)"
