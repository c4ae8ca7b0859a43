// Two-flop synchronizer

module sync_bit (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic meta;

  // Capture and settle
  always_ff @(posedge clk) begin
    meta <= data_in;
    data_out <= meta;
  end

endmodule
