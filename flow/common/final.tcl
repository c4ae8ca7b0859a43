# Final database, netlist and parasitics

source [file join [file dirname [info script]] open.tcl]

# Write the database and the DEF first
# Extraction drops the router's patches, so nothing is written after it
# but the parasitics.
set base [file rootname $::env(OUTPUT_DB)]
write_stage
write_def $base.def
write_verilog $base.v

# Extract and read the parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $base.spef
foreach corner {slow fast} {
    read_spef -corner $corner $base.spef
}

# Report the routed lane
report_stage_timing final
puts [format "timing: final fast hold WNS %.1f ps" [sta::worst_slack -min -scene fast]]
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $report_dir/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final.electrical.rpt
report_design_area
report_vt_share final
foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach corner {slow fast} {
        puts [format "clock: final %s %s mean insertion %.1f ps" $name $corner [mean_clock_arrival $name $corner]]
    }
}
