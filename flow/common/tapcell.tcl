# Tap cells

source [file join [file dirname [info script]] open.tcl]

# Place taps and end caps
set tap_master TAPCELL_ASAP7_75t_$primary_suffix
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Connect their supply pins
global_connect

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr taps
    }
}
puts "tapcell: $taps tap and end cap cells of $tap_master"

write_stage
