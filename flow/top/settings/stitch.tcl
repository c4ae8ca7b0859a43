# Top scan stitch settings

set scan_enable_port scan_en

# Chains: clock roots in order, scan input, scan output
# Chain 16 holds every core_clk flop. Chain 17 takes the axi_clk flops and
# then each carrier's sample registers, so it changes root eight times.
set scan_chains {
    {{core_clk_root} scan_in[16] scan_out[16]}
    {{axi_clk smp_clk_root[0] smp_clk_root[1] smp_clk_root[2] smp_clk_root[3] smp_clk_root[4] smp_clk_root[5] smp_clk_root[6] smp_clk_root[7]} scan_in[17] scan_out[17]}
}

# A low-transparent latch clocked by the previous root joins two roots, so
# the next root's early edge cannot take the data a cycle early.
set lockup_latch DLLx1_ASAP7_75t_L
