// Top shift mode

module scan_shift_harness #(
  parameter int CHAINS = 18
) (
  input  logic              scan_clock,
  input  logic [CHAINS-1:0] chain_in,
  output logic [CHAINS-1:0] chain_out
);

  // Hold the shift mode pins as the shift constraints do
  // Functional inputs are left floating, so shift that depends on any of
  // them reads as X at the chain outputs.
  columnar_agc dut (
    .scan_clk   (scan_clock),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .core_clk   (1'b0),
    .smp_clk0   (1'b0),
    .smp_clk1   (1'b0),
    .smp_clk2   (1'b0),
    .smp_clk3   (1'b0),
    .smp_clk4   (1'b0),
    .smp_clk5   (1'b0),
    .smp_clk6   (1'b0),
    .smp_clk7   (1'b0),
    .core_rst_n (1'b1),
    .axi_rst_n  (1'b1),
    .scan_in    (chain_in),
    .scan_out   (chain_out)
  );

endmodule
