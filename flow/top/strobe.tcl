# Strobe path queries shared by the top's repair and ECO stages

# Cells on the slow-corner path from re_sos<k> to its gate's enable, from
# the port on, without the gate
proc strobe_path_cells {k gate {stage strobe}} {
    set enable "[$gate getName]/ENA"
    set path_end [lindex [find_timing_paths -from [get_ports re_sos$k] -to [get_pins $enable] -path_delay max -scenes slow] 0]
    if {$path_end eq ""} {
        error "$stage: no path from re_sos$k to $enable"
    }
    # The path's pins run from its end back to the port
    set pins [[$path_end path] pins]
    if {[get_full_name [lindex $pins end]] eq "re_sos$k"} {
        set pins [lreverse $pins]
    }
    if {[get_full_name [lindex $pins 0]] ne "re_sos$k"} {
        error "$stage: the path from re_sos$k does not start at the port"
    }
    set cells {}
    foreach pin $pins {
        if {[string first / [get_full_name $pin]] < 0} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst ne $gate && [lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    if {[llength $cells] < 2} {
        error "$stage: re_sos$k reaches $enable through [llength $cells] cells, expected a port buffer and the enable logic"
    }
    return $cells
}
