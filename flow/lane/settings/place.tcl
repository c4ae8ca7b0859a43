# Lane placement settings

set place_density 0.68
set cell_padding 1
