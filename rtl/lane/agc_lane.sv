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

endmodule
