// Parallel-prefix adder

module prefix_adder #(
  parameter int WIDTH = 35
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Sklansky tree: ceil(log2(WIDTH)) levels of generate and propagate merges,
  // so a wide add fits one cycle whatever the synthesis tool maps it to
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_in;
  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0] carry;

  // Form bit generate and propagate, with the carry in folded into bit 0
  assign half_sum = a ^ b;
  assign generate_in = a & b;
  assign group_generate[0] = {generate_in[WIDTH-1:1], generate_in[0] | (half_sum[0] & carry_in)};
  assign group_propagate[0] = {half_sum[WIDTH-1:1], 1'b0};

  // Merge each bit with the last bit of the block below it
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
      if (((i >> level) & 1) == 1) begin : gen_merge
        localparam int J = ((i >> level) << level) - 1;
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][J]);
      end else begin : gen_pass
        assign group_generate[level+1][i] = group_generate[level][i];
      end
    end

    // The last level needs no propagate
    if (level + 1 < LEVELS) begin : gen_propagate
      for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
        if (((i >> level) & 1) == 1) begin : gen_merge
          localparam int J = ((i >> level) << level) - 1;
          assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][J];
        end else begin : gen_pass
          assign group_propagate[level+1][i] = group_propagate[level][i];
        end
      end
    end
  end

  // Add the carries into the bits
  assign carry = {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign sum = half_sum ^ carry;

endmodule
