# Lane flow settings

# Threshold flavors
# The first flavor gives the flops, ties, taps and clock buffers.
set vts {LVT RVT SLVT}
set primary_suffix L
set extra_liberty {slow {} fast {}}

# Routing layers
set min_routing_layer M2
set max_routing_layer M5

# Supply straps
# M5 pairs of VDD and VSS, which become the lane's supply pins, so the pin
# placement keeps signal pins clear of them.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
