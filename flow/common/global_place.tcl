# Global placement

source [file join [file dirname [info script]] open.tcl]

# Place timing- and routability-driven
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding \
    -timing_driven -routability_driven

estimate_parasitics -placement
report_stage_timing place

write_stage
