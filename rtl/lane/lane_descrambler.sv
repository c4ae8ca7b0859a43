// Pilot descrambler

module lane_descrambler (
  input  logic        clk,
  input  logic [31:0] norm_data,
  input  logic        c_even,
  input  logic        c_odd,
  output logic [31:0] descrambled,
  output logic [31:0] descrambled_q
);

  for (genvar a = 0; a < 2; a++) begin : g_antenna
    logic signed [9:0] in_i;
    logic signed [9:0] in_q;
    logic signed [9:0] term_ii;
    logic signed [9:0] term_iq;
    logic signed [9:0] term_qq;
    logic signed [9:0] term_qi;
    logic signed [9:0] sum_i;
    logic signed [9:0] sum_q;

    assign in_i = {{2{norm_data[16*a+7]}}, norm_data[16*a +: 8]};
    assign in_q = {{2{norm_data[16*a+15]}}, norm_data[16*a+8 +: 8]};

    // Apply a = 1 - 2 c(2n) and b = 1 - 2 c(2n+1)
    assign term_ii = c_even ? -in_i : in_i;
    assign term_iq = c_odd ? -in_q : in_q;
    assign term_qq = c_even ? -in_q : in_q;
    assign term_qi = c_odd ? in_i : -in_i;
    assign sum_i = term_ii + term_iq;
    assign sum_q = term_qq + term_qi;

    // Halve and keep 8 bits, so that a sum of 256 wraps to -128
    assign descrambled[16*a +: 8] = sum_i[8:1];
    assign descrambled[16*a+8 +: 8] = sum_q[8:1];
  end

  // D: register the descrambled RE
  always_ff @(posedge clk) begin
    descrambled_q <= descrambled;
  end

endmodule
