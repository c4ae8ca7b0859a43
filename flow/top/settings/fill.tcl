# Top fill settings

# Plain fillers only: decap cells added after routing can break spacing
# to the wires.
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
