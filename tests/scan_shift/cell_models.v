// Scan shift models of cells without a Liberty function

// Integrated clock gate
// The enable latch is transparent while CLK is low, and ENA or SE opens
// the gate. read_liberty skips these cells because their state is a
// statetable.
`define SCAN_SHIFT_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable_latch; \
  always @* \
    if (!CLK) \
      enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`SCAN_SHIFT_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`SCAN_SHIFT_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`SCAN_SHIFT_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`SCAN_SHIFT_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`SCAN_SHIFT_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`SCAN_SHIFT_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`SCAN_SHIFT_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`SCAN_SHIFT_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`SCAN_SHIFT_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`SCAN_SHIFT_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)

// TRS store SRAM
// No SRAM is on a chain, so the read data is left unknown. Shift must not
// depend on it.
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  assign rd_out = {128{1'bx}};
endmodule

// Filter table SRAM
module fakeram7_256x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [255:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  assign rd_out = {256{1'bx}};
endmodule
