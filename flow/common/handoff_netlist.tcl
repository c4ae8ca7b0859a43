# Netlist for layout versus schematic

source [file join [file dirname [info script]] asap7.tcl]
read_db $::env(INPUT_DB)

# Write every instance with its supply pins
# The filler and tap cells hold no transistors but sit on the rails, so
# they stay in the netlist that the layout is compared with.
write_verilog -include_pwr_gnd $::env(VIEW_FILE)

# Count the physical-only cells
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getType]
}
set fillers [expr {[dict exists $counts CORE_SPACER] ? [dict get $counts CORE_SPACER] : 0}]
set taps [expr {[dict exists $counts CORE_WELLTAP] ? [dict get $counts CORE_WELLTAP] : 0}]
set total [llength [[ord::get_db_block] getInsts]]
puts "netlist: $::env(VIEW_FILE), $total instances with $fillers filler and $taps tap cells"
if {!$fillers || !$taps} {
    error "netlist: expected filler and tap cells in $::env(INPUT_DB)"
}
