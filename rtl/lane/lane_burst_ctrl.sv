// Burst control

module lane_burst_ctrl
  import agc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Strobe edge
  input  logic                     re_sos,
  input  logic                     cfg_start_ok,
  input  logic [LANE_CFG_BITS-1:0] cfg_lane,
  input  logic [POWER_BITS-1:0]    power_held,

  // Input registers and normalizer flag
  input  logic                     valid_r,
  input  logic                     sos_r,
  input  logic                     window_r,
  input  logic                     norm_saturated,

  // Burst configuration
  output lane_cfg_t                cfg,
  output logic [POWER_BITS-1:0]    power,
  output logic [2:0]               symbols,

  // Control stage, beside the descrambler
  output logic                     re_take,
  output logic [9:0]               re_index,
  output logic                     gold_load,
  output logic [1:0]               seed_index,
  output logic                     burst_start,
  output logic                     alive,

  // Token of the descrambled RE
  output logic                     token_valid,
  output logic [9:0]               token_index,
  output logic                     token_reference,

  // Completion
  input  logic                     port_idle,
  input  logic                     burst_complete,
  input  logic                     dfe_valid,

  // Status
  output logic                     lane_active,
  output logic [15:0]              sts_bursts,
  output logic [15:0]              sts_abandoned,
  output logic [15:0]              sts_saturated
);

  localparam logic [9:0] LAST_INDEX = 10'(SYMBOL_RES - 1);
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  typedef enum logic [2:0] {
    IDLE,
    SYMBOL,
    GAP,
    DONE,
    DROP
  } state_t;

  state_t      state;
  state_t      state_after_re;
  state_t      state_after_sos;
  state_t      state_next;
  logic        start_r;
  logic [2:0]  valid_pipe;
  logic [2:0]  sos_pipe;
  logic [2:0]  start_pipe;
  logic [2:0]  window_pipe;
  logic        valid_c;
  logic        sos_c;
  logic        start_c;
  logic        window_c;
  logic [1:0]  symbol;
  logic        last_symbol;
  logic        symbol_complete;
  logic        next_symbol;
  logic        abandon;
  logic        finish;
  logic [3:0]  drain;
  logic [11:0] saturated_count;
  logic        start_edge;

  // Start a burst on an armed strobe while the lane is free
  assign start_edge = re_sos & cfg_start_ok & !lane_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_r <= 1'b0;
    end else begin
      start_r <= start_edge;
    end
  end

  // Latch configuration and power word at the first strobe: follow the inputs
  // while the lane is free and hold them from the strobe edge on
  always_ff @(posedge clk) begin
    if (!lane_active) begin
      cfg <= lane_cfg_t'(cfg_lane);
      power <= power_held;
    end
  end

  // Count 0 as one symbol and limit the count to four
  always_comb begin
    if (cfg.symbols == 3'd0) begin
      symbols = 3'd1;
    end else if (cfg.symbols > 3'(MAX_SYMBOLS)) begin
      symbols = 3'(MAX_SYMBOLS);
    end else begin
      symbols = cfg.symbols;
    end
  end

  // Delay the stream controls to the normalizer output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      sos_pipe <= '0;
      start_pipe <= '0;
      window_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], valid_r};
      sos_pipe <= {sos_pipe[1:0], sos_r};
      start_pipe <= {start_pipe[1:0], start_r};
      window_pipe <= {window_pipe[1:0], window_r};
    end
  end

  assign valid_c = valid_pipe[2];
  assign sos_c = sos_pipe[2];
  assign start_c = start_pipe[2];
  assign window_c = window_pipe[2];

  // Take the RE, then the strobe, then the window of the same cycle
  assign last_symbol = ({1'b0, symbol} == symbols - 3'd1);
  assign re_take = valid_c & (state == SYMBOL);
  assign symbol_complete = re_take & (re_index == LAST_INDEX);

  always_comb begin
    state_after_re = state;
    if (symbol_complete & last_symbol) begin
      state_after_re = DONE;
    end else if (symbol_complete) begin
      state_after_re = GAP;
    end
  end

  assign burst_start = sos_c & start_c & (state == IDLE);
  assign next_symbol = sos_c & (state_after_re == GAP);
  assign gold_load = burst_start | next_symbol;

  always_comb begin
    state_after_sos = state_after_re;
    if (burst_start | next_symbol) begin
      state_after_sos = SYMBOL;
    end else if (sos_c & (state_after_re == SYMBOL)) begin
      state_after_sos = DROP;
    end
  end

  assign abandon = (state_after_sos == DROP) & (state != DROP)
                 | !window_c & ((state_after_sos == SYMBOL) | (state_after_sos == GAP));

  assign finish = (state == DONE) & dfe_valid
                | (state == DROP) & (drain == 4'd0) & port_idle;

  always_comb begin
    state_next = state_after_sos;
    if (abandon) begin
      state_next = DROP;
    end else if (finish) begin
      state_next = IDLE;
    end
  end

  // Advance the symbol state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      re_index <= 10'd0;
      symbol <= 2'd0;
      drain <= 4'd0;
    end else begin
      state <= state_next;
      if (gold_load) begin
        re_index <= 10'd0;
      end else if (re_take) begin
        re_index <= re_index + 10'd1;
      end
      if (burst_start) begin
        symbol <= 2'd0;
      end else if (next_symbol) begin
        symbol <= symbol + 2'd1;
      end
      if (abandon) begin
        drain <= DRAIN_CYCLES;
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
    end
  end

  assign seed_index = (state == IDLE) ? 2'd0 : symbol + 2'd1;
  assign alive = (state != DROP);

  // Pass the RE token to the descrambler stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= re_take;
    end
  end

  always_ff @(posedge clk) begin
    token_index <= re_index;
    token_reference <= (symbol == 2'd0);
  end

  // Hold the gate open from the first strobe until the burst has finished
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
    end else if (start_edge) begin
      lane_active <= 1'b1;
    end else if (finish) begin
      lane_active <= 1'b0;
    end
  end

  // Count saturated REs of the burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated_count <= 12'd0;
    end else if (burst_start) begin
      saturated_count <= 12'd0;
    end else if (re_take & norm_saturated) begin
      saturated_count <= saturated_count + 12'd1;
    end
  end

  // Update the status counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_bursts <= 16'd0;
      sts_abandoned <= 16'd0;
      sts_saturated <= 16'd0;
    end else begin
      if (burst_complete) begin
        sts_bursts <= sts_bursts + 16'd1;
        sts_saturated <= {4'd0, saturated_count};
      end
      if (abandon) begin
        sts_abandoned <= sts_abandoned + 16'd1;
      end
    end
  end

endmodule
