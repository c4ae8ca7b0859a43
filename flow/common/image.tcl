# Picture of a placed database

read_db $::env(INPUT_DB)

# Show the cells, the pins and the M5 straps
set options {}
foreach layer {M1 M2 M3 V1 V2 V3 V4} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$options $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"
