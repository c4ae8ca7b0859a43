# Top global placement

source [file join [file dirname [info script]] .. common open.tcl]

# Place timing-driven
# The top's own cells fill about a tenth of the core, so routability-driven
# placement only adds iterations. Congestion is left to global routing.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding -timing_driven

estimate_parasitics -placement
report_stage_timing place

write_stage
