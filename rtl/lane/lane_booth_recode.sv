// Radix-4 Booth recoder

module lane_booth_recode #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0]   value,
  output logic [WIDTH/2-1:0] negative,
  output logic [WIDTH/2-1:0] single,
  output logic [WIDTH/2-1:0] double
);

  logic [WIDTH:0] bits;

  assign bits = {value, 1'b0};

  // Digit j = -2 b(2j+1) + b(2j) + b(2j-1), read as sign, x1 and x2
  always_comb begin
    for (int j = 0; j < WIDTH / 2; j++) begin
      negative[j] = bits[2*j+2] & !(bits[2*j+1] & bits[2*j]);
      single[j] = bits[2*j+1] ^ bits[2*j];
      double[j] = (bits[2*j+2] & !bits[2*j+1] & !bits[2*j]) | (!bits[2*j+2] & bits[2*j+1] & bits[2*j]);
    end
  end

endmodule
