# Lane floorplan settings

# The outline holds the synthesized cells with their scan twins, grown
# for the clock tree, repair and taps, at the target utilization.
# Lane run 9 grew from 5,003 um2 with scan flops to 5,180 um2 routed, taps
# included, so the growth is 1.03 rather than the 1.15 first assumed.
set utilization 0.58
set aspect_ratio 1.6
set growth 1.03
set scan_flop SDFHx1_ASAP7_75t_L
set core_margin 1.08
