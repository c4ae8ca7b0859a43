# Top scan clock distribution settings

# Buffers of the sample roots' tree, and their largest spacing in um
set scan_clock_buffer BUFx12f_ASAP7_75t_SL
set scan_clock_spacing 150
# The tree's top branch runs this far below the sample muxes, in um
set scan_clock_below 3.0

# Pad buffers before the test inputs, their nominal delay and the error
# left at a test input, in ps
set scan_pad_buffer BUFx2_ASAP7_75t_L
set scan_pad_step 18
set scan_pad_tolerance 10
