# Top scan swap settings

# Reset synchronizers keep their plain flops, so the asynchronous catch
# stage and the two flops behind it are never shifted through.
set scan_excluded_modules {reset_sync*}

# The axi_clk divider is a clock root and stays out of the chains, so scan
# never drives axi_clk's source. The kit has no falling-edge scan flop, so
# the reset copies beside the gates stay plain and are observed through
# the gates' enables.
set scan_excluded_instances {*/divider\$* *reset_open*}
