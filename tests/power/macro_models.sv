// Simulation models of the RTL's kit cell and SRAMs

// Regional gate cell
module ICGx2_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;
endmodule

// TRS store
module fakeram_256x128 (output logic [127:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                        input logic [127:0] wd_in, input logic clk, input logic ce_in);
  logic [127:0] memory [256];

  // Write replaces the word, unlike the kit model, which ORs it in
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end
endmodule

// Filter table
module fakeram7_256x256 (output logic [255:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                         input logic [255:0] wd_in, input logic clk, input logic ce_in);
  logic [255:0] memory [256];

  // Write replaces the word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end
endmodule
