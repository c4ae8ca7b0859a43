// Frequency correlator

module lane_freq_corr
  import agc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                corr_valid,
  input  logic [9:0]                          corr_index,
  input  logic [31:0]                         corr_data,
  input  logic [15:0]                         corr_negative,
  input  logic [15:0]                         corr_single,
  input  logic [15:0]                         corr_double,
  output logic [CORR_LAGS-1:0][ACC_BITS-1:0]  acc_re,
  output logic [CORR_LAGS-1:0]                carry_re,
  output logic [CORR_LAGS-1:0][ACC_BITS-1:0]  acc_im,
  output logic [CORR_LAGS-1:0]                carry_im
);

  localparam int DEPTH = 1 << (CORR_LAGS - 1);

  logic [DEPTH-1:0][31:0] history;

  // Keep the last REs of the symbol, x(n-1) in entry 0
  always_ff @(posedge clk) begin
    if (corr_valid) begin
      history <= {history[DEPTH-2:0], corr_data};
    end
  end

  // Correlate at distances 1, 2, 4 and so on, from n = d
  for (genvar k = 0; k < CORR_LAGS; k++) begin : g_lag
    logic in_range;

    assign in_range = (corr_index >= 10'(1 << k));

    lane_cmul #(
      .POWER (1'b0)
    ) u_cmul (
      .clk         (clk),
      .rst_n       (rst_n),
      .valid       (corr_valid),
      .first       (corr_index == 10'd0),
      .use_product      (in_range),
      .current_negative (corr_negative),
      .current_single   (corr_single),
      .current_double   (corr_double),
      .prior            (history[(1 << k) - 1]),
      .acc_re           (acc_re[k]),
      .carry_re         (carry_re[k]),
      .acc_im           (acc_im[k]),
      .carry_im         (carry_im[k])
    );
  end

endmodule
