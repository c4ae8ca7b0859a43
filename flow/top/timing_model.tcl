# Top timing model at one corner

source [file join [file dirname [info script]] .. common asap7.tcl]
foreach file $::env(FLOW_SETTINGS) {
    source $file
}
set corner $::env(VIEW_CORNER)

# Read this corner's libraries only
# The kit's come first, because the session takes its units from the first
# library, and the SRAMs' typical model serves every corner.
source $platform_dir/liberty_suppressions.tcl
set lane_liberty $::env(TOP_LANE_LIB_[string toupper $corner])
foreach file [concat [kit_liberty_files $corner $vts] $sram_liberty [list $lane_liberty]] {
    read_liberty $file
}
read_db $::env(INPUT_DB)

# Read the constraints with the built tree
# The SDC sets a driving cell on every input, whose delay the model would
# add to every arc. In this session set_driving_cell gives the same ports
# a 30 ps slew instead, as the lane's SDC does for its own views.
proc set_driving_cell {args} {
    set_input_transition 30 [lindex $args end]
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
read_spef $::env(SPEF_FILE)
puts "timing_model: $corner with parasitics from $::env(SPEF_FILE), lane model $lane_liberty"

# Write the model
# The SRAM figures in it are estimates, which a comment in the file says.
set design $::env(DESIGN_NAME)
set note "SRAM-based figures rest on the SRAMs' typical-only model and are estimates."
foreach clock {core_clk axi_clk} {
    puts [format "timing_model: %s %s mean insertion %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_FILE)
set channel [open $::env(VIEW_FILE)]
set text [read $channel]
close $channel
set channel [open $::env(VIEW_FILE) w]
puts $channel "/* $note */"
puts -nonewline $channel $text
close $channel
puts "timing_model: $note"
puts "timing_model: wrote $::env(VIEW_FILE)"
