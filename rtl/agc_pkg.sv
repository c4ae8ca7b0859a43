// Columnar-AGC package

package agc_pkg;

  // Lane sizing
  // Three lags bring the lane nearest its planned size (runs/lane_size.rst).
  localparam int CORR_LAGS = 3;
  localparam int CARRIERS = 8;

  // TRS symbol geometry
  localparam int SYMBOL_RES = 819;
  localparam int STORE_WORDS = 205;
  localparam int MAX_SYMBOLS = 4;

  // Sample and RE formats
  localparam int SAMPLE_BITS = 12;
  localparam int RE_BITS = 11;
  localparam int NORM_BITS = 8;

  // Accumulator and metric widths
  localparam int ACC_BITS = 28;
  localparam int METRIC_BITS = 32;
  localparam int LEVEL_BITS = 16;
  localparam int ANGLE_BITS = 16;
  localparam int POWER_BITS = 24;
  localparam int POWER_WINDOW = 2048;

  // Metric request tags
  localparam logic [3:0] TAG_TIME = 4'd6;
  localparam logic [3:0] TAG_POWER = 4'd7;
  localparam logic [3:0] TAG_BIN = 4'd8;

  // DFE word fields
  localparam int GAIN_BITS = 8;
  localparam int TIMING_BITS = 14;
  localparam int FREQ_BITS = 18;
  localparam int DFE_BITS = GAIN_BITS + TIMING_BITS + FREQ_BITS;

  // Coefficient tables
  localparam int TABLE_WORDS = 256;
  localparam int COEF_BITS = 256;

  // Lane configuration bundle, latched at a burst's first strobe
  typedef struct packed {
    logic [3:0] norm_shift;
    logic [7:0] kf;
    logic [7:0] kt;
    logic [7:0] ki;
    logic [7:0] kp;
    logic [15:0] target;
    logic [3:0][30:0] cinit;
    logic [2:0][3:0] spacing;
    logic [2:0] symbols;
  } lane_cfg_t;

  localparam int LANE_CFG_BITS = $bits(lane_cfg_t);

endpackage
