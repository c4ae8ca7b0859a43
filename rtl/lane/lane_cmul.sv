// Complex correlation accumulator

module lane_cmul
  import agc_pkg::*;
#(
  parameter bit POWER = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                valid,
  input  logic                first,
  input  logic                use_product,
  input  logic [15:0]         current_negative,
  input  logic [15:0]         current_single,
  input  logic [15:0]         current_double,
  input  logic [31:0]         prior,
  output logic [ACC_BITS-1:0] acc_re,
  output logic                carry_re,
  output logic [ACC_BITS-1:0] acc_im,
  output logic                carry_im
);

  // Rows are exact modulo 2^28, the accumulator width
  localparam int W = ACC_BITS;
  localparam int ROWS = 11;
  localparam int SPLIT = 14;
  localparam int PARTS = POWER ? 2 : 4;
  localparam int OUTPUTS = POWER ? 1 : 2;

  // Eight Booth rows of two 8-bit products, their increments and the bias
  function automatic logic [ROWS-1:0][W-1:0] pair_rows(
    input logic [15:0] multiplicand,
    input logic [7:0]  negative,
    input logic [7:0]  single,
    input logic [7:0]  double,
    input logic        subtract_second
  );
    logic [ROWS*W-1:0]      rows;
    logic [3:0]             invert;
    logic [8:0]             magnitude;
    logic [8:0]             selected;
    rows = '0;
    for (int p = 0; p < 2; p++) begin
      invert = negative[4*p +: 4] ^ {4{subtract_second && (p == 1)}};
      for (int j = 0; j < 4; j++) begin
        if (single[4*p+j]) begin
          magnitude = {multiplicand[8*p+7], multiplicand[8*p +: 8]};
        end else if (double[4*p+j]) begin
          magnitude = {multiplicand[8*p +: 8], 1'b0};
        end else begin
          magnitude = '0;
        end
        selected = magnitude ^ {9{invert[j]}};

        // Flip the sign bit so no extension is needed, the bias row takes it back
        rows[W*(4*p+j) + 2*j +: 9] = {!selected[8], selected[7:0]};

        // Carry the increment of an inverted row in the free low bits of the next
        if (j > 0) begin
          rows[W*(4*p+j) + 2*j-2] = invert[j-1];
        end
      end
      rows[W*(8+p) + 6] = invert[3];
    end
    rows[W*(10) +: W] = W'(-2 * (2 ** 8 + 2 ** 10 + 2 ** 12 + 2 ** 14));
    return rows;
  endfunction

  // Compress groups of three rows into a sum and a shifted carry until target rows remain
  function automatic logic [ROWS-1:0][W-1:0] compress(
    input logic [ROWS-1:0][W-1:0] rows,
    input int                     count,
    input int                     target
  );
    logic [ROWS*W-1:0]      work;
    logic [ROWS*W-1:0]      next;
    logic [W-1:0]           majority;
    int                     left;
    int                     groups;
    work = rows;
    left = count;
    for (int level = 0; level < 8; level++) begin
      if (left > target) begin
        groups = left / 3;
        next = '0;
        for (int g = 0; g < ROWS / 3; g++) begin
          if (g < groups) begin
            majority = (work[W*(3*g) +: W] & work[W*(3*g+1) +: W]) | (work[W*(3*g) +: W] & work[W*(3*g+2) +: W]) | (work[W*(3*g+1) +: W] & work[W*(3*g+2) +: W]);
            next[W*(2*g) +: W] = work[W*(3*g) +: W] ^ work[W*(3*g+1) +: W] ^ work[W*(3*g+2) +: W];
            next[W*(2*g+1) +: W] = {majority[W-2:0], 1'b0};
          end
        end
        for (int r = 0; r < 2; r++) begin
          if (r < left % 3) begin
            next[W*(2*groups+r) +: W] = work[W*(3*groups+r) +: W];
          end
        end
        left = 2 * groups + left % 3;
        work = next;
      end
    end
    return work;
  endfunction

  logic [PARTS-1:0][3:0][W-1:0]   part_rows;
  logic [PARTS-1:0][3:0][W-1:0]   part_rows_q;
  logic [OUTPUTS-1:0][1:0][W-1:0] total_rows;
  logic [OUTPUTS-1:0][1:0][W-1:0] total_rows_q;
  logic [OUTPUTS-1:0][W-1:0]      acc;
  logic [OUTPUTS-1:0]             carry;
  logic [1:0]                     valid_pipe;
  logic [1:0]                     first_pipe;
  logic [1:0]                     use_pipe;

  // X1: per antenna x_i y_i + x_q y_q (part 2a) and x_q y_i - x_i y_q (part 2a+1),
  // or x_i^2 + x_q^2 (part a) for power, reduced to four rows
  always_comb begin
    logic [ROWS-1:0][W-1:0] rows;
    logic [ROWS-1:0][W-1:0] reduced;
    int antenna;
    int first_digits;
    int second_digits;
    bit imaginary;
    for (int p = 0; p < PARTS; p++) begin
      antenna = POWER ? p : p / 2;
      imaginary = !POWER && (p % 2 == 1);
      first_digits = 2 * antenna + (imaginary ? 1 : 0);
      second_digits = 2 * antenna + (imaginary ? 0 : 1);
      rows = pair_rows(
        {prior[16*antenna+8 +: 8], prior[16*antenna +: 8]},
        {current_negative[4*second_digits +: 4], current_negative[4*first_digits +: 4]},
        {current_single[4*second_digits +: 4], current_single[4*first_digits +: 4]},
        {current_double[4*second_digits +: 4], current_double[4*first_digits +: 4]},
        imaginary
      );
      reduced = compress(rows, ROWS, 4);
      part_rows[p] = reduced[3:0];
    end
  end

  always_ff @(posedge clk) begin
    part_rows_q <= part_rows;
  end

  // X2: reduce both antennas of each output to carry-save form
  always_comb begin
    logic [ROWS-1:0][W-1:0] rows;
    logic [ROWS-1:0][W-1:0] reduced;
    for (int o = 0; o < OUTPUTS; o++) begin
      rows = '0;
      rows[3:0] = part_rows_q[o];
      rows[7:4] = part_rows_q[o+OUTPUTS];
      reduced = compress(rows, 8, 2);
      total_rows[o] = reduced[1:0];
    end
  end

  always_ff @(posedge clk) begin
    total_rows_q <= total_rows;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[0], valid};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[0], first};
    use_pipe <= {use_pipe[0], use_product};
  end

  // X3: accumulate in two halves, the low half's carry entering the high half
  // one RE later; the pending carry is part of the value, restart at the first RE
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_acc
    logic [W-1:0]       base;
    logic               base_carry;
    logic [W-1:0]       sum_row;
    logic [W-1:0]       carry_row;
    logic [W-1:0]       majority;
    logic [W-1:0]       merged_sum;
    logic [W-1:0]       merged_carry;
    logic [SPLIT:0]     low;
    logic [W-SPLIT-1:0] high;

    assign base = first_pipe[1] ? '0 : acc[o];
    assign base_carry = first_pipe[1] ? 1'b0 : carry[o];
    assign sum_row = use_pipe[1] ? total_rows_q[o][0] : '0;
    assign carry_row = use_pipe[1] ? total_rows_q[o][1] : '0;
    assign majority = (base & sum_row) | (base & carry_row) | (sum_row & carry_row);
    assign merged_sum = base ^ sum_row ^ carry_row;
    assign merged_carry = {majority[W-2:0], 1'b0};
    assign low = {1'b0, merged_sum[SPLIT-1:0]} + {1'b0, merged_carry[SPLIT-1:0]};
    assign high = merged_sum[W-1:SPLIT] + merged_carry[W-1:SPLIT] + (W - SPLIT)'(base_carry);

    always_ff @(posedge clk) begin
      if (valid_pipe[1]) begin
        acc[o] <= {high, low[SPLIT-1:0]};
        carry[o] <= low[SPLIT];
      end
    end
  end

  assign acc_re = acc[0];
  assign carry_re = carry[0];

  if (POWER) begin : g_no_imaginary
    assign acc_im = '0;
    assign carry_im = 1'b0;
  end else begin : g_imaginary
    assign acc_im = acc[OUTPUTS-1];
    assign carry_im = carry[OUTPUTS-1];
  end

endmodule
