# Lane detailed placement settings

set cell_padding 1
