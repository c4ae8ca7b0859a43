# Detailed placement

source [file join [file dirname [info script]] open.tcl]

# Legalize and improve
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
report_stage_timing detail
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/detail.electrical.rpt

report_vt_share detail

write_stage
