# Picture of the placed top

read_db $::env(INPUT_DB)

# Show cells and macros by their lower layers, without the supply grid
# The upper layers and the straps would cover the cells at this scale.
set options {}
foreach layer {M3 M4 M5 M6 M7 M8 M9 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
foreach group {Nets/Power Nets/Ground} {
    lappend options -display_option [list $group false]
}
save_image -width 3000 {*}$options $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"
