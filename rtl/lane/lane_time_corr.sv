// Time correlator

module lane_time_corr
  import agc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                corr_valid,
  input  logic [9:0]          corr_index,
  input  logic [1:0]          corr_lane,
  input  logic                corr_reference,
  input  logic [15:0]         corr_negative,
  input  logic [15:0]         corr_single,
  input  logic [15:0]         corr_double,
  input  logic [127:0]        previous_word,
  output logic [ACC_BITS-1:0] acc_re,
  output logic                carry_re,
  output logic [ACC_BITS-1:0] acc_im,
  output logic                carry_im
);

  logic [31:0] previous;

  // Pick the RE of the previous symbol from its lane
  assign previous = previous_word[32*corr_lane +: 32];

  // Skip the burst's reference symbol
  lane_cmul #(
    .POWER (1'b0)
  ) u_cmul (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid       (corr_valid & !corr_reference),
    .first       (corr_index == 10'd0),
    .use_product      (1'b1),
    .current_negative (corr_negative),
    .current_single   (corr_single),
    .current_double   (corr_double),
    .prior            (previous),
    .acc_re           (acc_re),
    .carry_re         (carry_re),
    .acc_im           (acc_im),
    .carry_im         (carry_im)
  );

endmodule
