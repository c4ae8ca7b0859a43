// Wideband power meter

module lane_power_meter
  import agc_pkg::*;
(
  input  logic                  smp_clk,
  input  logic                  core_rst_n,
  input  logic [47:0]           smp_data,
  output logic [POWER_BITS-1:0] smp_power,
  output logic                  smp_toggle
);

  localparam int COUNT_BITS = 11;
  localparam int SUM_BITS = 36;

  localparam int ROWS = 29;

  logic                   rst_n;
  logic                   primed;
  logic [COUNT_BITS-1:0]  count;
  logic [SUM_BITS-1:0]    sum;
  logic [SUM_BITS-1:0]    sum_next;
  logic [23:0]            digit_negative;
  logic [23:0]            digit_single;
  logic [23:0]            digit_double;
  logic [1:0][24:0]       energy_pair;
  logic [24:0]            energy_q;

  // Booth rows of the four squares, each component by its own digits, reduced to two rows
  function automatic logic [1:0][24:0] energy_rows(
    input logic [47:0] sample,
    input logic [23:0] negative,
    input logic [23:0] single,
    input logic [23:0] double
  );
    logic [ROWS*25-1:0]    work;
    logic [ROWS*25-1:0]    next;
    logic [24:0]           majority;
    logic [12:0]           magnitude;
    logic [12:0]           selected;
    logic [24:0]           bias;
    int                    left;
    int                    groups;
    work = '0;
    bias = '0;
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 6; j++) begin
        if (single[6*c+j]) begin
          magnitude = {sample[12*c+11], sample[12*c +: 12]};
        end else if (double[6*c+j]) begin
          magnitude = {sample[12*c +: 12], 1'b0};
        end else begin
          magnitude = '0;
        end
        selected = magnitude ^ {13{negative[6*c+j]}};

        // Flip the sign bit so no extension is needed, the bias row takes it back
        work[25*(6*c+j) + 2*j +: 13] = {!selected[12], selected[11:0]};
        bias = bias - (25'd1 << (12 + 2 * j));

        // Carry the increment of an inverted row in the free low bits of the next
        if (j > 0) begin
          work[25*(6*c+j) + 2*j-2] = negative[6*c+j-1];
        end
      end
      work[25*(24+c) + 10] = negative[6*c+5];
    end
    work[25*(28) +: 25] = bias;

    // Compress groups of three rows until two remain
    left = ROWS;
    for (int level = 0; level < 8; level++) begin
      if (left > 2) begin
        groups = left / 3;
        next = '0;
        for (int g = 0; g < ROWS / 3; g++) begin
          if (g < groups) begin
            majority = (work[25*(3*g) +: 25] & work[25*(3*g+1) +: 25]) | (work[25*(3*g) +: 25] & work[25*(3*g+2) +: 25]) | (work[25*(3*g+1) +: 25] & work[25*(3*g+2) +: 25]);
            next[25*(2*g) +: 25] = work[25*(3*g) +: 25] ^ work[25*(3*g+1) +: 25] ^ work[25*(3*g+2) +: 25];
            next[25*(2*g+1) +: 25] = {majority[23:0], 1'b0};
          end
        end
        for (int r = 0; r < 2; r++) begin
          if (r < left % 3) begin
            next[25*(2*groups+r) +: 25] = work[25*(3*groups+r) +: 25];
          end
        end
        left = 2 * groups + left % 3;
        work = next;
      end
    end
    return work[2*25-1:0];
  endfunction

  // Bring the lane's core reset into the sample clock
  // The reset asserts at once, without waiting for sample clock edges, so the
  // meter publishes no window after the lane's reset falls; its release takes
  // the third smp_clk edge.
  reset_sync #(
    .ASSERT_ASYNC (1'b1)
  ) u_reset_sync (
    .clk         (smp_clk),
    .rst_async_n (core_rst_n),
    .rst_sync_n  (rst_n)
  );

  // Square the four components of the sample
  for (genvar c = 0; c < 4; c++) begin : g_recode
    lane_booth_recode #(
      .WIDTH (12)
    ) u_recode (
      .value    (smp_data[12*c +: 12]),
      .negative (digit_negative[6*c +: 6]),
      .single   (digit_single[6*c +: 6]),
      .double   (digit_double[6*c +: 6])
    );
  end

  assign energy_pair = energy_rows(smp_data, digit_negative, digit_single, digit_double);

  // The pair is exact modulo 2^25, where the energy fits
  always_ff @(posedge smp_clk) begin
    energy_q <= energy_pair[0] + energy_pair[1];
  end

  // Start a window at count 0, its first sample being the one taken at the reset release
  assign sum_next = ((count == '0) ? '0 : sum) + {11'd0, energy_q};

  always_ff @(posedge smp_clk) begin
    sum <= sum_next;
  end

  // Publish the window and toggle the flag
  always_ff @(posedge smp_clk) begin
    if (!rst_n) begin
      primed <= 1'b0;
      count <= '0;
      smp_power <= '0;
      smp_toggle <= 1'b0;
    end else begin
      primed <= 1'b1;
      if (primed) begin
        count <= count + COUNT_BITS'(1);
        if (count == '1) begin
          smp_power <= sum_next[SUM_BITS-1:12];
          smp_toggle <= !smp_toggle;
        end
      end
    end
  end

endmodule
