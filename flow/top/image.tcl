# Picture of the top

read_db $::env(INPUT_DB)

# Hide the supply grid, and on a placed top the upper layers too
# At this scale the straps, and the upper layers of a placed top, would
# cover the cells.
set options {}
if {![info exists ::env(SHOW_ROUTES)] || !$::env(SHOW_ROUTES)} {
    foreach layer {M3 M4 M5 M6 M7 M8 M9 V2 V3 V4 V5 V6 V7 V8} {
        lappend options -display_option [list Layers/$layer false]
    }
}
foreach group {Nets/Power Nets/Ground} {
    lappend options -display_option [list $group false]
}
save_image -width 3000 {*}$options $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"
