// Gain normalizer

module lane_normalizer
  import agc_pkg::*;
(
  input  logic                  clk,
  input  logic [POWER_BITS-1:0] power,
  input  logic [3:0]            norm_shift,
  input  logic [43:0]           data_r,
  output logic [31:0]           norm_data,
  output logic                  norm_saturated
);

  // Shifts beyond 21 give 0 for every 21-bit product, as 21 does
  localparam logic [4:0] SHIFT_LIMIT = 5'd21;

  logic [POWER_BITS-1:0] above;
  logic [POWER_BITS-1:0] leading;
  logic [4:0]  exponent;
  logic [2:0]  mantissa;
  logic [4:0]  shift_sum;
  logic [4:0]  shift_clamped;
  logic [11:0] gain;
  logic [5:0]  gain_negative;
  logic [5:0]  gain_single;
  logic [5:0]  gain_double;
  logic [5:0]  negative_q;
  logic [5:0]  single_q;
  logic [5:0]  double_q;
  logic [4:0]  shift_q;
  logic [20:0] round_q;
  logic [21:0] clip_mask_q;
  logic [3:0]  clip;

  localparam int ROWS = 9;

  // Six Booth rows of an 11-bit sample, the last row's increment, the bias and an addend
  function automatic logic [ROWS-1:0][21:0] product_rows(
    input logic [10:0] multiplicand,
    input logic [5:0]  negative,
    input logic [5:0]  single,
    input logic [5:0]  double,
    input logic [21:0] addend
  );
    logic [ROWS*22-1:0]    rows;
    logic [11:0]           magnitude;
    logic [11:0]           selected;
    rows = '0;
    for (int j = 0; j < 6; j++) begin
      if (single[j]) begin
        magnitude = {multiplicand[10], multiplicand};
      end else if (double[j]) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end
      selected = magnitude ^ {12{negative[j]}};

      // Flip the sign bit so no extension is needed, the bias row takes it back
      rows[22*(j) + 2*j +: 12] = {!selected[11], selected[10:0]};

      // Carry the increment of an inverted row in the free low bits of the next
      if (j > 0) begin
        rows[22*(j) + 2*j-2] = negative[j-1];
      end
    end
    rows[22*(6) + 10] = negative[5];
    rows[22*(7) +: 22] = 22'(-(2 ** 11 + 2 ** 13 + 2 ** 15 + 2 ** 17 + 2 ** 19 + 2 ** 21));
    rows[22*(8) +: 22] = addend;
    return rows;
  endfunction

  // Compress groups of three rows into a sum and a shifted carry until two rows remain
  function automatic logic [ROWS-1:0][21:0] compress(input logic [ROWS-1:0][21:0] rows);
    logic [ROWS*22-1:0]    work;
    logic [ROWS*22-1:0]    next;
    logic [21:0]           majority;
    int                    left;
    int                    groups;
    work = rows;
    left = ROWS;
    for (int level = 0; level < 4; level++) begin
      if (left > 2) begin
        groups = left / 3;
        next = '0;
        for (int g = 0; g < ROWS / 3; g++) begin
          if (g < groups) begin
            majority = (work[22*(3*g) +: 22] & work[22*(3*g+1) +: 22]) | (work[22*(3*g) +: 22] & work[22*(3*g+2) +: 22]) | (work[22*(3*g+1) +: 22] & work[22*(3*g+2) +: 22]);
            next[22*(2*g) +: 22] = work[22*(3*g) +: 22] ^ work[22*(3*g+1) +: 22] ^ work[22*(3*g+2) +: 22];
            next[22*(2*g+1) +: 22] = {majority[20:0], 1'b0};
          end
        end
        for (int r = 0; r < 2; r++) begin
          if (r < left % 3) begin
            next[22*(2*groups+r) +: 22] = work[22*(3*groups+r) +: 22];
          end
        end
        left = 2 * groups + left % 3;
        work = next;
      end
    end
    return work;
  endfunction

  function automatic logic [9:0] gain_entry(input logic [3:0] index);
    case (index)
      4'd0:    gain_entry = 10'd1023;
      4'd1:    gain_entry = 10'd964;
      4'd2:    gain_entry = 10'd915;
      4'd3:    gain_entry = 10'd872;
      4'd4:    gain_entry = 10'd835;
      4'd5:    gain_entry = 10'd803;
      4'd6:    gain_entry = 10'd773;
      4'd7:    gain_entry = 10'd747;
      4'd8:    gain_entry = 10'd723;
      4'd9:    gain_entry = 10'd682;
      4'd10:   gain_entry = 10'd647;
      4'd11:   gain_entry = 10'd617;
      4'd12:   gain_entry = 10'd591;
      4'd13:   gain_entry = 10'd567;
      4'd14:   gain_entry = 10'd547;
      default: gain_entry = 10'd528;
    endcase
  endfunction

  // Find the leading one of the power word as a one-hot vector
  always_comb begin
    above[POWER_BITS-1] = 1'b0;
    for (int i = POWER_BITS - 2; i >= 0; i--) begin
      above[i] = above[i+1] | power[i+1];
    end
  end

  assign leading = power & ~above;

  // Encode its index and take the three bits below it, zero-filled
  always_comb begin
    exponent = 5'd0;
    mantissa = 3'd0;
    for (int i = 0; i < POWER_BITS; i++) begin
      exponent = exponent | (leading[i] ? 5'(i) : 5'd0);
      for (int k = 0; k < 3; k++) begin
        if (i - 3 + k >= 0) begin
          mantissa[k] = mantissa[k] | (leading[i] & power[i-3+k]);
        end
      end
    end
  end

  // Recode the gain into six Booth digits
  assign gain = {2'b00, gain_entry({exponent[0], mantissa})};

  lane_booth_recode #(
    .WIDTH (12)
  ) u_recode (
    .value    (gain),
    .negative (gain_negative),
    .single   (gain_single),
    .double   (gain_double)
  );

  // Derive the shift, its rounding constant and the bits that must match the sign
  assign shift_sum = {1'b0, exponent[4:1]} + {1'b0, norm_shift};
  assign shift_clamped = (shift_sum > SHIFT_LIMIT) ? SHIFT_LIMIT : shift_sum;

  // Register the burst gain and shift, constant while the power word is held
  always_ff @(posedge clk) begin
    negative_q <= gain_negative;
    single_q <= gain_single;
    double_q <= gain_double;
    shift_q <= shift_clamped;
    clip_mask_q <= 22'h3fffff << (shift_clamped + 5'd7);
    if (shift_clamped == 5'd0) begin
      round_q <= 21'd0;
    end else begin
      round_q <= 21'd1 << (shift_clamped - 5'd1);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_component
    logic [ROWS-1:0][21:0] reduced;
    logic [1:0][21:0]      rows_q;
    logic signed [21:0]    total_q;
    logic signed [21:0]    shifted;
    logic [7:0]            clipped;
    logic [7:0]            result_q;

    // N1: Booth rows of x g and the rounding constant, reduced to carry-save form
    assign reduced = compress(product_rows(data_r[11*c +: 11], negative_q, single_q, double_q, {1'b0, round_q}));

    always_ff @(posedge clk) begin
      rows_q <= reduced[1:0];
    end

    // N2: resolve the carry-save pair
    always_ff @(posedge clk) begin
      total_q <= rows_q[0] + rows_q[1];
    end

    // N3: shift, and saturate symmetrically to -127 .. 127
    // The bound is symmetric so that descrambling can never reach +128.
    assign shifted = total_q >>> shift_q;
    assign clip[c] = |((total_q ^ {22{total_q[21]}}) & clip_mask_q) || shifted[7:0] == 8'h80;
    assign clipped = total_q[21] ? 8'h81 : 8'h7f;

    always_ff @(posedge clk) begin
      result_q <= clip[c] ? clipped : shifted[7:0];
    end

    assign norm_data[8*c +: 8] = result_q;
  end

  // Flag an RE with any clipped component
  always_ff @(posedge clk) begin
    norm_saturated <= |clip;
  end

endmodule
