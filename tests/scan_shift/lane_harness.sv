// Lane shift mode

module scan_shift_harness #(
  parameter int CHAINS = 2
) (
  input  logic              scan_clock,
  input  logic [CHAINS-1:0] chain_in,
  output logic [CHAINS-1:0] chain_out
);

  // Clock both roots from the scan clock, as the top's root muxes do
  // core_rst_n floats with the functional inputs, because the top drives it
  // from a register on chain 16 that shifts too. Shift that depends on any
  // of them reads as X at the chain outputs.
  agc_lane dut (
    .core_clk (scan_clock),
    .smp_clk  (scan_clock),
    .scan_en  (1'b1),
    .scan_in  (chain_in),
    .scan_out (chain_out)
  );

endmodule
