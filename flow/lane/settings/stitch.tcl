# Lane scan stitch settings

set scan_enable_port scan_en

# Each chain stays on one clock root: clock port, scan input, scan output
set scan_chains {
    {core_clk scan_in[0] scan_out[0]}
    {smp_clk scan_in[1] scan_out[1]}
}

# Flops are chained west to east and back in bands of eight rows
set scan_band 2.16
