# Filler cells

source [file join [file dirname [info script]] open.tcl]

# Fill every gap in the rows
set masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        foreach pattern $fill_cells {
            if {[string match $pattern [$master getName]]} {
                lappend masters [$master getName]
            }
        }
    }
}
set masters [lsort -unique $masters]
if {![llength $masters]} {
    error "fill: no cell matches $fill_cells"
}
filler_placement $masters
global_connect
check_placement

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
        incr fillers
    }
}
puts "fill: $fillers filler cells of [llength $masters] kinds"

write_stage
