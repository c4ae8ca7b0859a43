# Abstract view of a block

source [file join [file dirname [info script]] asap7.tcl]
read_db $::env(INPUT_DB)

# Write the abstract with every used layer obstructed
set full $::env(VIEW_FILE).full
write_abstract_lef -bloat_occupied_layers $full

# Keep the routing layers' obstructions only
# The writer also obstructs the threshold implant layers, which no router
# or placer of the top reads.
set input [open $full]
set output [open $::env(VIEW_FILE) w]
set in_obstruction 0
set keep 1
foreach line [split [read $input] \n] {
    if {[regexp {^\s+OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s+END\s*$} $line]} {
        set in_obstruction 0
        set keep 1
    } elseif {$in_obstruction && [regexp {^\s+LAYER\s+(\S+)} $line -> layer]} {
        set keep [regexp {^M\d+$} $layer]
    }
    if {$keep} {
        puts $output $line
    }
}
close $input
close $output
file delete $full

# Report the pins and obstructions
set channel [open $::env(VIEW_FILE)]
set text [read $channel]
close $channel
set pins [regexp -all -line {^\s+PIN } $text]
set supplies [regexp -all -line {^\s+USE (POWER|GROUND)} $text]
regexp {OBS(.*?)END} $text -> obstructions
set layers [regexp -all -inline -line {LAYER \S+} $obstructions]
puts "abstract: $::env(VIEW_FILE), $pins pins ($supplies supplies), obstructions on [lmap layer $layers {lindex $layer 1}]"
if {$supplies != 2} {
    error "abstract: expected the VDD and VSS straps as pins"
}
