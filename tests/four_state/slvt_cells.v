// SLVT cells of the RTL on the kit's RVT models

// Map the regional gate's ICG
// The kit ships RVT models only, and the function does not depend on the
// threshold flavor.
module ICGx2_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx2_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
