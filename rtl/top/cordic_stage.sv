// Vectoring CORDIC iteration

module cordic_stage #(
  parameter int          SHIFT = 0,
  parameter logic [15:0] ANGLE = 16'd0
) (
  input  logic               clk,
  input  logic signed [34:0] x_in,
  input  logic signed [34:0] y_in,
  input  logic [15:0]        z_in,
  output logic signed [34:0] x_out,
  output logic signed [34:0] y_out,
  output logic [15:0]        z_out
);

  logic               y_negative;
  logic signed [34:0] x_shifted;
  logic signed [34:0] y_shifted;
  logic [34:0]        x_sum;
  logic [34:0]        y_sum;
  logic [15:0]        z_sum;

  assign y_negative = y_in[34];
  assign x_shifted = x_in >>> SHIFT;
  assign y_shifted = y_in >>> SHIFT;

  // Rotate towards the positive x axis
  // Each subtraction is an addition of the complement with a carry in.
  prefix_adder #(
    .WIDTH (35)
  ) u_x_add (
    .a        (x_in),
    .b        (y_negative ? ~y_shifted : y_shifted),
    .carry_in (y_negative),
    .sum      (x_sum)
  );

  prefix_adder #(
    .WIDTH (35)
  ) u_y_add (
    .a        (y_in),
    .b        (y_negative ? x_shifted : ~x_shifted),
    .carry_in (!y_negative),
    .sum      (y_sum)
  );

  prefix_adder #(
    .WIDTH (16)
  ) u_z_add (
    .a        (z_in),
    .b        (y_negative ? ~ANGLE : ANGLE),
    .carry_in (y_negative),
    .sum      (z_sum)
  );

  always_ff @(posedge clk) begin
    x_out <= x_sum;
    y_out <= y_sum;
    z_out <= z_sum;
  end

endmodule
