// Burst results, loops and DFE word

module lane_loops
  import agc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Metric responses
  input  logic                 mt_rsp_valid,
  input  logic [3:0]           mt_rsp_tag,
  input  logic [LEVEL_BITS-1:0] mt_rsp_level,
  input  logic [ANGLE_BITS-1:0] mt_rsp_angle,
  output logic                 response_seen,

  // Burst state and configuration
  input  logic                 burst_start,
  input  logic                 alive,
  input  logic [2:0]           symbols,
  input  lane_cfg_t            cfg,

  // Binning request
  output logic                 bin_request,
  output logic [15:0]          bin_ds,
  output logic [15:0]          bin_dop,
  output logic [15:0]          bin_snr,
  input  logic                 bin_taken,

  // DFE word
  output logic                 dfe_valid,
  output logic [DFE_BITS-1:0]  dfe_word,
  output logic                 burst_complete
);

  typedef enum logic [3:0] {
    OP_TIME_ANGLE,
    OP_DS,
    OP_DOP,
    OP_SNR,
    OP_POWER,
    OP_ERR_T,
    OP_ERR_F,
    OP_GAIN_I,
    OP_GAIN_P,
    OP_TIME,
    OP_FREQ
  } op_t;

  localparam logic [3:0] TAG_LAST_LAG = 4'(CORR_LAGS - 1);

  // Each step loads its operands, multiplies in two cycles, applies its result
  // and, for an integrator, clips it a cycle later
  localparam logic [2:0] RESULT_PHASE = 3'd3;
  localparam logic [2:0] LAST_PHASE = 3'd4;

  logic                   rsp_valid_q;
  logic [3:0]             rsp_tag_q;
  logic [15:0]            rsp_level_q;
  logic [15:0]            rsp_angle_q;
  logic                   take;

  logic [15:0]            level_f0;
  logic [15:0]            level_t;
  logic signed [15:0]     angle_t;
  logic signed [15:0]     rsp_angle_signed;
  logic [1:0]             spacing_index;
  logic [2:0]             responded;
  logic [17:0]            sum_power;
  logic [17:0]            sum_ds;
  logic [18:0]            sum_ds_next;
  logic [17:0]            sum_dop;
  logic [17:0]            sum_snr;
  logic signed [17:0]     sum_angle_f0;
  logic signed [17:0]     sum_angle_t;
  logic [15:0]            gap_ds;
  logic signed [15:0]     term_angle_f0;
  logic [15:0]            term_ds;
  logic                   lag_decay;
  logic [15:0]            term_power;
  logic [15:0]            term_snr;
  logic [15:0]            term_dop;
  logic [15:0]            gap_dop;
  logic [15:0]            gap_snr;

  logic                   time_pending;
  logic                   end_pending;
  logic                   loops_done;
  logic                   bin_done;
  logic                   busy;
  op_t                    op;
  logic [2:0]             phase;
  logic signed [24:0]     update_q;

  logic [8:0]             scale_n;
  logic [8:0]             scale_n1;
  logic [8:0]             spacing_scale;
  logic [11:0]            spacing_all;
  logic signed [18:0]     operand_a;
  logic [8:0]             operand_b;
  logic [18:0]            operand_a_q;
  logic [4:0]             digit_negative;
  logic [4:0]             digit_single;
  logic [4:0]             digit_double;
  logic [4:0]             negative_q;
  logic [4:0]             single_q;
  logic [4:0]             double_q;
  logic [1:0][27:0]       product_rows_q;
  logic signed [27:0]     product_q;
  logic signed [15:0]     product_shift8_low;
  logic [15:0]            product_ds;
  logic signed [19:0]     product_shift8;
  logic signed [21:0]     product_shift6;

  logic signed [16:0]     err_g;
  logic signed [15:0]     err_t;
  logic signed [15:0]     err_f;
  logic signed [19:0]     int_g;
  logic signed [21:0]     int_t;
  logic signed [23:0]     int_f;
  logic signed [15:0]     gain_level_q;
  logic [7:0]             gain;

  logic signed [21:0]     gain_i_sum;
  logic signed [21:0]     gain_p_sum;
  logic signed [22:0]     time_sum;
  logic signed [24:0]     freq_sum;
  logic signed [15:0]     gain_level;
  logic [13:0]            time_field;
  logic [17:0]            freq_field;
  logic                   emit;

  // R(n) = round(256 / n) for n = 1 to 4, and R(0) = 0
  function automatic logic [8:0] burst_scale(input logic [2:0] count);
    case (count)
      3'd1:    burst_scale = 9'd256;
      3'd2:    burst_scale = 9'd128;
      3'd3:    burst_scale = 9'd85;
      3'd4:    burst_scale = 9'd64;
      default: burst_scale = 9'd0;
    endcase
  endfunction

  // SR(d) = round(256 / d) for d = 1 to 15, and SR(0) = 0
  function automatic logic [8:0] spacing_weight(input logic [3:0] spacing);
    case (spacing)
      4'd1:    spacing_weight = 9'd256;
      4'd2:    spacing_weight = 9'd128;
      4'd3:    spacing_weight = 9'd85;
      4'd4:    spacing_weight = 9'd64;
      4'd5:    spacing_weight = 9'd51;
      4'd6:    spacing_weight = 9'd43;
      4'd7:    spacing_weight = 9'd37;
      4'd8:    spacing_weight = 9'd32;
      4'd9:    spacing_weight = 9'd28;
      4'd10:   spacing_weight = 9'd26;
      4'd11:   spacing_weight = 9'd23;
      4'd12:   spacing_weight = 9'd21;
      4'd13:   spacing_weight = 9'd20;
      4'd14:   spacing_weight = 9'd18;
      4'd15:   spacing_weight = 9'd17;
      default: spacing_weight = 9'd0;
    endcase
  endfunction

  // Booth rows of the 19-bit operand by five digits of the 9-bit one, reduced to two rows
  function automatic logic [1:0][27:0] product_rows(
    input logic [18:0] multiplicand,
    input logic [4:0]  negative,
    input logic [4:0]  single,
    input logic [4:0]  double
  );
    logic [7*28-1:0]  work;
    logic [7*28-1:0]  next;
    logic [27:0]      majority;
    logic [19:0]      magnitude;
    logic [19:0]      selected;
    int               left;
    int               groups;
    work = '0;
    for (int j = 0; j < 5; j++) begin
      if (single[j]) begin
        magnitude = {multiplicand[18], multiplicand};
      end else if (double[j]) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end
      selected = magnitude ^ {20{negative[j]}};

      // Flip the sign bit so no extension is needed, the bias row takes it back
      work[28*(j) + 2*j +: 20] = {!selected[19], selected[18:0]};

      // Carry the increment of an inverted row in the free low bits of the next
      if (j > 0) begin
        work[28*(j) + 2*j-2] = negative[j-1];
      end
    end
    work[28*(5) + 8] = negative[4];
    work[28*(6) +: 28] = 28'(-(2 ** 19 + 2 ** 21 + 2 ** 23 + 2 ** 25 + 2 ** 27));

    // Compress groups of three rows until two remain
    left = 7;
    for (int level = 0; level < 4; level++) begin
      if (left > 2) begin
        groups = left / 3;
        next = '0;
        for (int g = 0; g < 2; g++) begin
          if (g < groups) begin
            majority = (work[28*(3*g) +: 28] & work[28*(3*g+1) +: 28]) | (work[28*(3*g) +: 28] & work[28*(3*g+2) +: 28]) | (work[28*(3*g+1) +: 28] & work[28*(3*g+2) +: 28]);
            next[28*(2*g) +: 28] = work[28*(3*g) +: 28] ^ work[28*(3*g+1) +: 28] ^ work[28*(3*g+2) +: 28];
            next[28*(2*g+1) +: 28] = {majority[26:0], 1'b0};
          end
        end
        for (int r = 0; r < 2; r++) begin
          if (r < left % 3) begin
            next[28*(2*groups+r) +: 28] = work[28*(3*groups+r) +: 28];
          end
        end
        left = 2 * groups + left % 3;
        work = next;
      end
    end
    return work[2*28-1:0];
  endfunction

  // Take max(0, a - b) from the borrow of one subtraction
  function automatic logic [15:0] positive_gap(input logic [15:0] minuend, input logic [15:0] subtrahend);
    logic [16:0] difference;
    difference = {1'b0, minuend} - {1'b0, subtrahend};
    positive_gap = difference[16] ? 16'd0 : difference[15:0];
  endfunction

  // Register the responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= mt_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag_q <= mt_rsp_tag;
    rsp_level_q <= mt_rsp_level;
    rsp_angle_q <= mt_rsp_angle;
  end

  assign response_seen = rsp_valid_q;
  assign rsp_angle_signed = rsp_angle_q;
  assign take = rsp_valid_q & alive;

  // Collect the levels and angles of each symbol by tag, and form the terms
  assign gap_ds = positive_gap(level_f0, rsp_level_q);
  assign gap_dop = positive_gap(rsp_level_q, level_t);
  assign gap_snr = positive_gap(rsp_level_q, level_f0);
  assign lag_decay = (rsp_tag_q != 4'd0) & (rsp_tag_q <= TAG_LAST_LAG);

  always_ff @(posedge clk) begin
    if (take & (rsp_tag_q == 4'd0)) begin
      level_f0 <= rsp_level_q;
    end
    if (take & (rsp_tag_q == TAG_TIME)) begin
      level_t <= rsp_level_q;
      angle_t <= rsp_angle_q;
      spacing_index <= 2'(responded - 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    term_angle_f0 <= (take & (rsp_tag_q == 4'd0)) ? rsp_angle_signed : 16'sd0;
    term_ds <= (take & lag_decay) ? gap_ds : 16'd0;
    term_power <= (take & (rsp_tag_q == TAG_POWER)) ? rsp_level_q : 16'd0;
    term_snr <= (take & (rsp_tag_q == TAG_POWER)) ? gap_snr : 16'd0;
    term_dop <= (take & (rsp_tag_q == TAG_POWER) & (responded != 3'd0)) ? gap_dop : 16'd0;
  end

  // Add the terms to the burst sums a cycle later
  // The delay-spread sum takes CORR_LAGS - 1 terms per symbol, so it can pass
  // 18 bits and is held at its maximum instead of wrapping.
  assign sum_ds_next = {1'b0, sum_ds} + {3'd0, term_ds};

  always_ff @(posedge clk) begin
    if (burst_start) begin
      sum_power <= '0;
      sum_ds <= '0;
      sum_dop <= '0;
      sum_snr <= '0;
      sum_angle_f0 <= '0;
    end else begin
      sum_power <= sum_power + {2'd0, term_power};
      sum_ds <= sum_ds_next[18] ? 18'h3ffff : sum_ds_next[17:0];
      sum_dop <= sum_dop + {2'd0, term_dop};
      sum_snr <= sum_snr + {2'd0, term_snr};
      sum_angle_f0 <= sum_angle_f0 + term_angle_f0;
    end
  end

  // Pick the operands of the step
  assign scale_n = burst_scale(symbols);
  assign scale_n1 = burst_scale(symbols - 3'd1);
  assign spacing_all = cfg.spacing;
  assign spacing_scale = spacing_weight(spacing_all[4*spacing_index +: 4]);

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    case (op)
      OP_TIME_ANGLE: begin
        operand_a = angle_t;
        operand_b = spacing_scale;
      end
      OP_DS: begin
        operand_a = {1'b0, sum_ds};
        operand_b = scale_n;
      end
      OP_DOP: begin
        operand_a = {1'b0, sum_dop};
        operand_b = scale_n1;
      end
      OP_SNR: begin
        operand_a = {1'b0, sum_snr};
        operand_b = scale_n;
      end
      OP_POWER: begin
        operand_a = {1'b0, sum_power};
        operand_b = scale_n;
      end
      OP_ERR_T: begin
        operand_a = sum_angle_f0;
        operand_b = scale_n;
      end
      OP_ERR_F: begin
        operand_a = sum_angle_t;
        operand_b = scale_n1;
      end
      OP_GAIN_I: begin
        operand_a = err_g;
        operand_b = {1'b0, cfg.ki};
      end
      OP_GAIN_P: begin
        operand_a = err_g;
        operand_b = {1'b0, cfg.kp};
      end
      OP_TIME: begin
        operand_a = err_t;
        operand_b = {1'b0, cfg.kt};
      end
      default: begin
        operand_a = err_f;
        operand_b = {1'b0, cfg.kf};
      end
    endcase
  end

  // Multiply in two stages, the step holding its operands for all its phases
  lane_booth_recode #(
    .WIDTH (10)
  ) u_recode (
    .value    ({1'b0, operand_b}),
    .negative (digit_negative),
    .single   (digit_single),
    .double   (digit_double)
  );

  always_ff @(posedge clk) begin
    operand_a_q <= operand_a;
    negative_q <= digit_negative;
    single_q <= digit_single;
    double_q <= digit_double;
    product_rows_q <= product_rows(operand_a_q, negative_q, single_q, double_q);
    product_q <= product_rows_q[0] + product_rows_q[1];
  end

  // Sequence the steps: the time angle of each symbol, then the burst results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      op <= OP_TIME_ANGLE;
      phase <= 3'd0;
      time_pending <= 1'b0;
      end_pending <= 1'b0;
      loops_done <= 1'b0;
      bin_done <= 1'b0;
      bin_request <= 1'b0;
      responded <= 3'd0;
    end else if (burst_start) begin
      busy <= 1'b0;
      time_pending <= 1'b0;
      end_pending <= 1'b0;
      loops_done <= 1'b0;
      bin_done <= 1'b0;
      bin_request <= 1'b0;
      responded <= 3'd0;
    end else begin
      if (take & (rsp_tag_q == TAG_TIME)) begin
        time_pending <= 1'b1;
      end
      if (take & (rsp_tag_q == TAG_POWER)) begin
        responded <= responded + 3'd1;
        if (responded + 3'd1 == symbols) begin
          end_pending <= 1'b1;
        end
      end
      if (take & (rsp_tag_q == TAG_BIN)) begin
        bin_done <= 1'b1;
      end
      if (bin_taken) begin
        bin_request <= 1'b0;
      end
      if (!busy) begin
        phase <= 3'd0;
        if (time_pending) begin
          busy <= 1'b1;
          op <= OP_TIME_ANGLE;
          time_pending <= 1'b0;
        end else if (end_pending) begin
          busy <= 1'b1;
          op <= OP_DS;
          end_pending <= 1'b0;
        end
      end else begin
        phase <= phase + 3'd1;
        if (phase == LAST_PHASE) begin
          if ((op == OP_TIME_ANGLE) | (op == OP_FREQ)) begin
            busy <= 1'b0;
          end else begin
            op <= op_t'(op + 4'd1);
          end
          if (op == OP_SNR) begin
            bin_request <= 1'b1;
          end
          if (op == OP_FREQ) begin
            loops_done <= 1'b1;
          end
        end
      end
      if (emit) begin
        loops_done <= 1'b0;
        bin_done <= 1'b0;
      end
    end
  end

  // Apply each step's result. Because N R(N) <= 256, every level sum but the
  // delay spread scaled by R(N) >> 8 fits 16 bits unsigned and every angle sum
  // 16 bits signed, so the saturations to 16 and 17 bits never act and are left
  // out. The scaled delay spread can reach 18 bits and is clipped to 16.
  assign product_shift8_low = product_q[23:8];
  assign product_shift8 = product_q[27:8];
  assign product_ds = (product_q[25:24] != 2'd0) ? 16'hffff : product_q[23:8];
  assign product_shift6 = product_q[27:6];
  assign gain_i_sum = int_g + product_shift6;
  assign gain_p_sum = product_shift8 + int_g;
  assign gain_level = gain_p_sum[21:6];
  assign time_sum = int_t + product_shift8;
  assign freq_sum = int_f + product_shift8;

  always_ff @(posedge clk) begin
    if (burst_start) begin
      sum_angle_t <= '0;
    end else if (busy & (phase == RESULT_PHASE)) begin
      case (op)
        OP_TIME_ANGLE: sum_angle_t <= sum_angle_t + product_shift8_low;
        OP_DS:         bin_ds <= product_ds;
        OP_DOP:        bin_dop <= product_q[23:8];
        OP_SNR:        bin_snr <= product_q[23:8];
        OP_POWER:      err_g <= {1'b0, cfg.target} - {1'b0, product_q[23:8]};
        OP_ERR_T:      err_t <= product_q[23:8];
        OP_ERR_F:      err_f <= product_q[23:8];
        OP_GAIN_P:     gain_level_q <= gain_level;
        default: ;
      endcase
    end
  end

  // Update the integrators, which only a reset clears: add in one cycle, clip in the next
  always_ff @(posedge clk) begin
    if (busy & (phase == RESULT_PHASE)) begin
      case (op)
        OP_GAIN_I: update_q <= gain_i_sum;
        OP_TIME:   update_q <= time_sum;
        default:   update_q <= freq_sum;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      int_g <= '0;
      int_t <= '0;
      int_f <= '0;
    end else if (busy & (phase == LAST_PHASE)) begin
      if (op == OP_GAIN_I) begin
        int_g <= saturate_20(update_q[21:0]);
      end
      if (op == OP_TIME) begin
        int_t <= saturate_22(update_q[22:0]);
      end
      if (op == OP_FREQ) begin
        int_f <= saturate_24(update_q);
      end
    end
  end

  // Clip to the signed range when the bits above it differ from the sign
  function automatic logic signed [19:0] saturate_20(input logic signed [21:0] value);
    if (value[21:19] != {3{value[21]}}) begin
      saturate_20 = value[21] ? 20'sh80000 : 20'sh7ffff;
    end else begin
      saturate_20 = value[19:0];
    end
  endfunction

  function automatic logic signed [21:0] saturate_22(input logic signed [22:0] value);
    if (value[22:21] != {2{value[22]}}) begin
      saturate_22 = value[22] ? 22'sh200000 : 22'sh1fffff;
    end else begin
      saturate_22 = value[21:0];
    end
  endfunction

  function automatic logic signed [23:0] saturate_24(input logic signed [24:0] value);
    if (value[24:23] != {2{value[24]}}) begin
      saturate_24 = value[24] ? 24'sh800000 : 24'sh7fffff;
    end else begin
      saturate_24 = value[23:0];
    end
  endfunction

  // Form the DFE fields from the updated integrators, gain = sat_u8(128 + level)
  always_comb begin
    if (gain_level_q[15:7] != {9{gain_level_q[15]}}) begin
      gain = gain_level_q[15] ? 8'd0 : 8'd255;
    end else begin
      gain = {!gain_level_q[7], gain_level_q[6:0]};
    end
    if (int_t[21:17] != {5{int_t[21]}}) begin
      time_field = int_t[21] ? 14'h2000 : 14'h1fff;
    end else begin
      time_field = int_t[17:4];
    end
    if (int_f[23:19] != {5{int_f[23]}}) begin
      freq_field = int_f[23] ? 18'h20000 : 18'h1ffff;
    end else begin
      freq_field = int_f[19:2];
    end
  end

  // Send the word once the loops are done and the binning is answered
  assign emit = loops_done & bin_done;
  assign burst_complete = emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfe_valid <= 1'b0;
      dfe_word <= '0;
    end else begin
      dfe_valid <= emit;
      if (emit) begin
        dfe_word <= {gain, time_field, freq_field};
      end
    end
  end

endmodule
