// Clock multiplexer

module clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // Select the root clock
  assign clk_out = select_test ? clk_test : clk_functional;

endmodule
