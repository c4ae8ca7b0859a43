// Shared metric engine

module metric_engine
  import agc_pkg::*;
(
  input  logic                  clk,
  input  logic                  free_clk,
  input  logic                  rst_n,

  // Lane requests
  input  logic [7:0]            req_valid,
  output logic [7:0]            req_ready,
  input  logic [7:0][3:0]       req_tag,
  input  logic [7:0][31:0]      req_re,
  input  logic [7:0][31:0]      req_im,

  // Responses, data shared by the lanes
  output logic [7:0]            rsp_valid,
  output logic [3:0]            rsp_tag,
  output logic [15:0]           rsp_level,
  output logic [15:0]           rsp_angle,

  // Binning thresholds
  input  logic [6:0][15:0]      th_ds,
  input  logic [6:0][15:0]      th_dop,
  input  logic [2:0][15:0]      th_snr,

  // Filter index to the coefficient stream
  output logic                  slot_write,
  output logic [2:0]            slot_carrier,
  output logic [7:0]            slot_index,

  output logic                  busy
);

  // Stages: 0 capture, 1 sign and compares, 2 to 17 iterations,
  // 18 leading zeros, 19 normalize, 20 partial products
  localparam int LAST = 20;

  // Give round(65536 * atan(2^-i) / (2 pi))
  function automatic logic [15:0] atan_step(input int i);
    case (i)
      0: return 16'd8192;
      1: return 16'd4836;
      2: return 16'd2555;
      3: return 16'd1297;
      4: return 16'd651;
      5: return 16'd326;
      6: return 16'd163;
      7: return 16'd81;
      8: return 16'd41;
      9: return 16'd20;
      10: return 16'd10;
      11: return 16'd5;
      12: return 16'd3;
      13: return 16'd1;
      14: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  logic [7:0]            grant;
  logic [2:0]            grant_lane;

  logic [LAST:0]         stage_valid;
  logic [LAST:0][2:0]    stage_lane;
  logic [LAST:0][3:0]    stage_tag;
  logic [LAST:2][7:0]    stage_bin;

  logic [3:0]            pick_tag;
  logic [31:0]           pick_re;
  logic [31:0]           pick_im;
  logic signed [31:0]    capture_re;
  logic [6:0][15:0]      th_ds_copy;
  logic [6:0][15:0]      th_dop_copy;
  logic [2:0][15:0]      th_snr_copy;
  logic signed [31:0]    capture_im;
  logic                  flip;
  logic [34:0]           start_x;
  logic [34:0]           start_y;

  logic [6:0]            ds_above;
  logic [6:0]            dop_above;
  logic [2:0]            snr_above;
  logic [2:0]            ds_bin;
  logic [2:0]            dop_bin;
  logic [1:0]            snr_bin;

  logic signed [34:0]    cordic_x [17];
  logic signed [34:0]    cordic_y [17];
  logic [15:0]           cordic_z [17];

  logic [33:0]           magnitude;
  logic [33:0]           lead_x;
  logic [5:0]            lead_zeros;
  logic [5:0]            lead_zeros_next;
  logic [7:0]            fraction;
  logic [5:0]            msb;
  logic [13:0]           log_code;
  logic [14:0]           log_times3;
  logic [16:0]           log_times5;
  logic [23:0]           level_product;
  logic [15:0]           angle_hold [3];
  logic                  is_bin;

  // Arbitrate over the lanes
  metric_arbiter u_arbiter (
    .clk        (free_clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .grant      (grant),
    .grant_lane (grant_lane)
  );

  assign req_ready = grant;

  // Capture the granted request
  always_comb begin
    pick_tag = '0;
    pick_re = '0;
    pick_im = '0;
    for (int k = 0; k < 8; k++) begin
      pick_tag = pick_tag | (req_tag[k] & {4{grant[k]}});
      pick_re = pick_re | (req_re[k] & {32{grant[k]}});
      pick_im = pick_im | (req_im[k] & {32{grant[k]}});
    end
  end

  always_ff @(posedge clk) begin
    capture_re <= pick_re;
    capture_im <= pick_im;
    stage_tag[0] <= pick_tag;
    stage_lane[0] <= grant_lane;
  end

  // Advance the stage flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:0], |grant};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s <= LAST; s++) begin
      stage_lane[s] <= stage_lane[s-1];
      stage_tag[s] <= stage_tag[s-1];
    end
    for (int s = 3; s <= LAST; s++) begin
      stage_bin[s] <= stage_bin[s-1];
    end
  end

  // Turn the vector into the right half plane
  // Negation is the complement plus a carry in.
  assign flip = capture_re[31];

  prefix_adder #(
    .WIDTH (35)
  ) u_x_negate (
    .a        (35'(capture_re) ^ {35{flip}}),
    .b        (35'd0),
    .carry_in (flip),
    .sum      (start_x)
  );

  prefix_adder #(
    .WIDTH (35)
  ) u_y_negate (
    .a        (35'(capture_im) ^ {35{flip}}),
    .b        (35'd0),
    .carry_in (flip),
    .sum      (start_y)
  );

  always_ff @(posedge clk) begin
    cordic_x[0] <= start_x;
    cordic_y[0] <= start_y;
    cordic_z[0] <= {flip, 15'd0};
  end

  // Copy the thresholds onto core_clk beside the compare
  // Binning uses a copy one core_clk cycle old, so the compare starts from a
  // core_clk register instead of an axi_clk register across the die.
  always_ff @(posedge free_clk) begin
    th_ds_copy <= th_ds;
    th_dop_copy <= th_dop;
    th_snr_copy <= th_snr;
  end

  // Compare the binning request with the thresholds
  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      ds_above[i] <= capture_re[15:0] >= th_ds_copy[i];
      dop_above[i] <= capture_re[31:16] >= th_dop_copy[i];
    end
    for (int i = 0; i < 3; i++) begin
      snr_above[i] <= capture_im[15:0] >= th_snr_copy[i];
    end
  end

  // Count the thresholds passed
  always_comb begin
    ds_bin = '0;
    dop_bin = '0;
    snr_bin = '0;
    for (int i = 0; i < 7; i++) begin
      ds_bin = ds_bin + 3'(ds_above[i]);
      dop_bin = dop_bin + 3'(dop_above[i]);
    end
    for (int i = 0; i < 3; i++) begin
      snr_bin = snr_bin + 2'(snr_above[i]);
    end
  end

  always_ff @(posedge clk) begin
    stage_bin[2] <= {ds_bin, dop_bin, snr_bin};
  end

  // Iterate, one rotation a stage
  for (genvar i = 0; i < 16; i++) begin : gen_iteration
    cordic_stage #(
      .SHIFT (i),
      .ANGLE (atan_step(i))
    ) u_stage (
      .clk   (clk),
      .x_in  (cordic_x[i]),
      .y_in  (cordic_y[i]),
      .z_in  (cordic_z[i]),
      .x_out (cordic_x[i+1]),
      .y_out (cordic_y[i+1]),
      .z_out (cordic_z[i+1])
    );
  end

  // Count the leading zeros of the magnitude
  // x never goes negative, so its top bit is dropped. A zero magnitude takes
  // the count of a magnitude of one, and both give level 0.
  assign magnitude = cordic_x[16][33:0];

  always_comb begin
    lead_zeros_next = 6'd33;
    for (int b = 0; b < 34; b++) begin
      if (magnitude[b]) begin
        lead_zeros_next = 6'(33 - b);
      end
    end
  end

  always_ff @(posedge clk) begin
    lead_zeros <= lead_zeros_next;
    lead_x <= magnitude;
    angle_hold[0] <= cordic_z[16];
  end

  // Normalize to the exponent and eight fraction bits
  assign fraction = 8'((lead_x << lead_zeros) >> 25);
  assign msb = 6'd33 - lead_zeros;

  always_ff @(posedge clk) begin
    log_code <= {msb, fraction};
    angle_hold[1] <= angle_hold[0];
  end

  // Scale by 1541, as 3 * 512 + 5
  always_ff @(posedge clk) begin
    log_times3 <= 15'(log_code) + {log_code, 1'b0};
    log_times5 <= 17'(log_code) + {1'b0, log_code, 2'b00};
    angle_hold[2] <= angle_hold[1];
  end

  assign level_product = {log_times3, 9'b0} + 24'(log_times5);

  // Answer the requesting lane
  assign is_bin = stage_tag[LAST] == TAG_BIN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        rsp_valid[k] <= stage_valid[LAST] && stage_lane[LAST] == 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag <= stage_tag[LAST];
    if (is_bin) begin
      rsp_level <= {8'h00, stage_bin[LAST]};
      rsp_angle <= '0;
    end else begin
      rsp_level <= 16'(level_product >> 8);
      rsp_angle <= angle_hold[2];
    end
  end

  // Write the filter index into the carrier's slot with the response
  assign slot_write = stage_valid[LAST] && is_bin;
  assign slot_carrier = stage_lane[LAST];
  assign slot_index = stage_bin[LAST];

  // Hold the gate open while anything is in flight
  assign busy = (|grant) || (|stage_valid) || (|rsp_valid);

endmodule
