# Top flow settings

# Threshold flavors
# The first flavor gives the flops, ties, taps and clock buffers.
set vts {LVT RVT SLVT}
set primary_suffix L

# Macro views
# The lane's views come from its own build, the SRAMs' from the kit. The
# SRAMs have a typical view only, which serves both corners.
set sram_liberty [list $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram7_256x256.lib]
set extra_liberty [dict create \
    slow [concat $sram_liberty [list $::env(TOP_LANE_LIB_SLOW)]] \
    fast [concat $sram_liberty [list $::env(TOP_LANE_LIB_FAST)]]]

# Floorplan
# Sizes in um. The die is 2.5:1, and its width follows from the lane.
set aspect_ratio 2.5
set core_margin 1.08
set strip_height 12
set lane_channel 12
set west_channel 12
set macro_channel 12
set bank_width 16
set macro_halo 2
set south_band_min 30

# Routing layers
set min_routing_layer M2
set max_routing_layer M7

# Placement
# The global placer's density is in settings/place.tcl.
set cell_padding 1

# Repair
set setup_margin 10
set hold_margin 5
set port_buffer BUFx4_ASAP7_75t_L
# Longest unbuffered signal wire, in um
# Top run 15 left the cross-die nets with repeaters 120 to 175 um apart,
# and a 174 um segment into the output bank took 229 ps on the global
# routes. At 100 um a segment costs about 0.65 ps per um at the signal
# estimate of 32 ohm and 0.17 fF per um.
set max_wire_length 100

# Power grid
# Std-cell rails reach M6 through M5 straps. M6 and M7 straps cover the
# whole die and land on the lanes' M5 straps and, through M5 macro straps,
# on the SRAMs' M4 pins.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.48
set m7_pitch 10.8
set m7_offset 2.0
set via_cut_pitch 0.078

# Feed points
# The chip's M8 straps are taken to run east-west every 20 um, one net
# after the other, so each net is fed every 40 um along every M7 strap.
set chip_m8_pitch 40.0
set chip_m8_offset {VDD 10.0 VSS 30.0}

# Pins
set pin_length 0.192
set pin_pitch 0.384
