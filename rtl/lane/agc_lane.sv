// TRS measurement lane

module agc_lane
  import agc_pkg::*;
(
  // Clocks and reset
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       smp_clk,

  // RE stream
  input  logic                       re_valid,
  input  logic                       re_sos,
  input  logic [43:0]                re_data,

  // Samples and power word
  input  logic [47:0]                smp_data,
  output logic [POWER_BITS-1:0]      smp_power,
  output logic                       smp_toggle,
  input  logic [POWER_BITS-1:0]      smp_power_held,

  // DFE word
  output logic                       dfe_valid,
  output logic [DFE_BITS-1:0]        dfe_word,

  // TRS store port
  output logic                       st_ce,
  output logic                       st_we,
  output logic [7:0]                 st_addr,
  output logic [127:0]               st_wdata,
  input  logic [127:0]               st_rdata,

  // Metric engine port
  output logic                       mt_req_valid,
  input  logic                       mt_req_ready,
  output logic [3:0]                 mt_req_tag,
  output logic [METRIC_BITS-1:0]     mt_req_re,
  output logic [METRIC_BITS-1:0]     mt_req_im,
  input  logic                       mt_rsp_valid,
  input  logic [3:0]                 mt_rsp_tag,
  input  logic [LEVEL_BITS-1:0]      mt_rsp_level,
  input  logic [ANGLE_BITS-1:0]      mt_rsp_angle,

  // Configuration and status
  input  logic                       cfg_start_ok,
  input  logic                       cfg_window,
  input  logic [LANE_CFG_BITS-1:0]   cfg_lane,
  output logic [15:0]                sts_bursts,
  output logic [15:0]                sts_abandoned,
  output logic [15:0]                sts_saturated,
  output logic                       lane_active,

  // Scan
  input  logic                       scan_en,
  input  logic [1:0]                 scan_in,
  output logic [1:0]                 scan_out
);

  logic                               valid_r;
  logic                               sos_r;
  logic                               window_r;
  logic [43:0]                        data_r;
  lane_cfg_t                          cfg;
  logic [POWER_BITS-1:0]              power;
  logic [2:0]                         symbols;
  logic [31:0]                        norm_data;
  logic                               norm_saturated;
  logic                               re_take;
  logic [9:0]                         re_index;
  logic                               gold_load;
  logic [1:0]                         seed_index;
  logic                               burst_start;
  logic                               alive;
  logic                               token_valid;
  logic [9:0]                         token_index;
  logic                               token_reference;
  logic                               c_even;
  logic                               c_odd;
  logic [31:0]                        descrambled;
  logic [31:0]                        descrambled_q;
  logic                               corr_valid;
  logic [9:0]                         corr_index;
  logic [1:0]                         corr_lane;
  logic                               corr_reference;
  logic [31:0]                        corr_data;
  logic [15:0]                        corr_negative;
  logic [15:0]                        corr_single;
  logic [15:0]                        corr_double;
  logic [127:0]                       previous_word;
  logic [CORR_LAGS-1:0][ACC_BITS-1:0] freq_re;
  logic [CORR_LAGS-1:0]               freq_carry_re;
  logic [CORR_LAGS-1:0][ACC_BITS-1:0] freq_im;
  logic [CORR_LAGS-1:0]               freq_carry_im;
  logic [ACC_BITS-1:0]                time_re;
  logic                               time_carry_re;
  logic [ACC_BITS-1:0]                time_im;
  logic                               time_carry_im;
  logic [ACC_BITS-1:0]                symbol_power;
  logic                               power_carry;
  logic [ACC_BITS-1:0]                power_unused;
  logic                               power_carry_unused;
  logic                               bin_request;
  logic [15:0]                        bin_ds;
  logic [15:0]                        bin_dop;
  logic [15:0]                        bin_snr;
  logic                               bin_taken;
  logic                               response_seen;
  logic                               port_idle;
  logic                               burst_complete;

  // R: input registers
  lane_input u_input (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .re_valid   (re_valid),
    .re_sos     (re_sos),
    .re_data    (re_data),
    .cfg_window (cfg_window),
    .valid_r    (valid_r),
    .sos_r      (sos_r),
    .window_r   (window_r),
    .data_r     (data_r)
  );

  // Burst control, configuration latch and status
  lane_burst_ctrl u_burst_ctrl (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .re_sos          (re_sos),
    .cfg_start_ok    (cfg_start_ok),
    .cfg_lane        (cfg_lane),
    .power_held      (smp_power_held),
    .valid_r         (valid_r),
    .sos_r           (sos_r),
    .window_r        (window_r),
    .norm_saturated  (norm_saturated),
    .cfg             (cfg),
    .power           (power),
    .symbols         (symbols),
    .re_take         (re_take),
    .re_index        (re_index),
    .gold_load       (gold_load),
    .seed_index      (seed_index),
    .burst_start     (burst_start),
    .alive           (alive),
    .token_valid     (token_valid),
    .token_index     (token_index),
    .token_reference (token_reference),
    .port_idle       (port_idle),
    .burst_complete  (burst_complete),
    .dfe_valid       (dfe_valid),
    .lane_active     (lane_active),
    .sts_bursts      (sts_bursts),
    .sts_abandoned   (sts_abandoned),
    .sts_saturated   (sts_saturated)
  );

  // N1 to N3: normalizer
  lane_normalizer u_normalizer (
    .clk            (core_clk),
    .power          (power),
    .norm_shift     (cfg.norm_shift),
    .data_r         (data_r),
    .norm_data      (norm_data),
    .norm_saturated (norm_saturated)
  );

  // D: Gold sequence and descrambler
  lane_gold u_gold (
    .clk        (core_clk),
    .cinit      (cfg.cinit),
    .seed_index (seed_index),
    .load       (gold_load),
    .advance    (re_take),
    .c_even     (c_even),
    .c_odd      (c_odd)
  );

  lane_descrambler u_descrambler (
    .clk           (core_clk),
    .norm_data     (norm_data),
    .c_even        (c_even),
    .c_odd         (c_odd),
    .descrambled   (descrambled),
    .descrambled_q (descrambled_q)
  );

  // W: store port and alignment with the read-back word
  lane_store_port u_store_port (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .re_take         (re_take),
    .re_index        (re_index),
    .descrambled     (descrambled),
    .token_valid     (token_valid),
    .token_index     (token_index),
    .token_reference (token_reference),
    .descrambled_q   (descrambled_q),
    .st_ce           (st_ce),
    .st_we           (st_we),
    .st_addr         (st_addr),
    .st_wdata        (st_wdata),
    .st_rdata        (st_rdata),
    .corr_valid      (corr_valid),
    .corr_index      (corr_index),
    .corr_lane       (corr_lane),
    .corr_reference  (corr_reference),
    .corr_data       (corr_data),
    .corr_negative   (corr_negative),
    .corr_single     (corr_single),
    .corr_double     (corr_double),
    .previous_word   (previous_word)
  );

  // F1 to F3, T1 to T3 and P: correlators and power
  lane_freq_corr u_freq_corr (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .corr_valid (corr_valid),
    .corr_index (corr_index),
    .corr_data     (corr_data),
    .corr_negative (corr_negative),
    .corr_single   (corr_single),
    .corr_double   (corr_double),
    .acc_re        (freq_re),
    .carry_re      (freq_carry_re),
    .acc_im        (freq_im),
    .carry_im      (freq_carry_im)
  );

  lane_time_corr u_time_corr (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .corr_valid     (corr_valid),
    .corr_index     (corr_index),
    .corr_lane      (corr_lane),
    .corr_reference (corr_reference),
    .corr_negative  (corr_negative),
    .corr_single    (corr_single),
    .corr_double    (corr_double),
    .previous_word  (previous_word),
    .acc_re         (time_re),
    .carry_re       (time_carry_re),
    .acc_im         (time_im),
    .carry_im       (time_carry_im)
  );

  lane_cmul #(
    .POWER (1'b1)
  ) u_power_acc (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .valid            (corr_valid),
    .first            (corr_index == 10'd0),
    .use_product      (1'b1),
    .current_negative (corr_negative),
    .current_single   (corr_single),
    .current_double   (corr_double),
    .prior            (corr_data),
    .acc_re           (symbol_power),
    .carry_re         (power_carry),
    .acc_im           (power_unused),
    .carry_im         (power_carry_unused)
  );

  // Metric requests
  lane_metric_port u_metric_port (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .corr_valid     (corr_valid),
    .corr_index     (corr_index),
    .corr_reference (corr_reference),
    .alive          (alive),
    .freq_re        (freq_re),
    .freq_carry_re  (freq_carry_re),
    .freq_im        (freq_im),
    .freq_carry_im  (freq_carry_im),
    .time_re        (time_re),
    .time_carry_re  (time_carry_re),
    .time_im        (time_im),
    .time_carry_im  (time_carry_im),
    .power          (symbol_power),
    .power_carry    (power_carry),
    .bin_request    (bin_request),
    .bin_ds         (bin_ds),
    .bin_dop        (bin_dop),
    .bin_snr        (bin_snr),
    .bin_taken      (bin_taken),
    .response_seen  (response_seen),
    .port_idle      (port_idle),
    .mt_req_valid   (mt_req_valid),
    .mt_req_ready   (mt_req_ready),
    .mt_req_tag     (mt_req_tag),
    .mt_req_re      (mt_req_re),
    .mt_req_im      (mt_req_im)
  );

  // Burst results, loops and DFE word
  lane_loops u_loops (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .mt_rsp_valid   (mt_rsp_valid),
    .mt_rsp_tag     (mt_rsp_tag),
    .mt_rsp_level   (mt_rsp_level),
    .mt_rsp_angle   (mt_rsp_angle),
    .response_seen  (response_seen),
    .burst_start    (burst_start),
    .alive          (alive),
    .symbols        (symbols),
    .cfg            (cfg),
    .bin_request    (bin_request),
    .bin_ds         (bin_ds),
    .bin_dop        (bin_dop),
    .bin_snr        (bin_snr),
    .bin_taken      (bin_taken),
    .dfe_valid      (dfe_valid),
    .dfe_word       (dfe_word),
    .burst_complete (burst_complete)
  );

  // Power meter on the sample clock
  lane_power_meter u_power_meter (
    .smp_clk    (smp_clk),
    .core_rst_n (core_rst_n),
    .smp_data   (smp_data),
    .smp_power  (smp_power),
    .smp_toggle (smp_toggle)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

endmodule
