# Lane floorplan settings

# The outline holds the synthesized cells with their scan twins, grown
# by 15% for the clock tree and repair, at the target utilization.
set utilization 0.58
set aspect_ratio 1.6
set growth 1.15
set scan_flop SDFHx1_ASAP7_75t_L
set core_margin 1.08
