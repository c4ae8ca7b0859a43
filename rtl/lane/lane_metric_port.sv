// Metric request port

module lane_metric_port
  import agc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Correlator stage token and burst state
  input  logic                               corr_valid,
  input  logic [9:0]                         corr_index,
  input  logic                               corr_reference,
  input  logic                               alive,

  // Symbol sums
  input  logic [CORR_LAGS-1:0][ACC_BITS-1:0] freq_re,
  input  logic [CORR_LAGS-1:0]               freq_carry_re,
  input  logic [CORR_LAGS-1:0][ACC_BITS-1:0] freq_im,
  input  logic [CORR_LAGS-1:0]               freq_carry_im,
  input  logic [ACC_BITS-1:0]                time_re,
  input  logic                               time_carry_re,
  input  logic [ACC_BITS-1:0]                time_im,
  input  logic                               time_carry_im,
  input  logic [ACC_BITS-1:0]                power,
  input  logic                               power_carry,

  // Binning request
  input  logic                               bin_request,
  input  logic [15:0]                        bin_ds,
  input  logic [15:0]                        bin_dop,
  input  logic [15:0]                        bin_snr,
  output logic                               bin_taken,

  // Response count
  input  logic                               response_seen,
  output logic                               port_idle,

  // Metric engine
  output logic                               mt_req_valid,
  input  logic                               mt_req_ready,
  output logic [3:0]                         mt_req_tag,
  output logic [METRIC_BITS-1:0]             mt_req_re,
  output logic [METRIC_BITS-1:0]             mt_req_im
);

  localparam int SLOTS = CORR_LAGS + 2;
  localparam int SLOT_TIME = CORR_LAGS;
  localparam int SLOT_POWER = CORR_LAGS + 1;
  localparam logic [9:0] LAST_INDEX = 10'(SYMBOL_RES - 1);
  localparam int SLOT_BITS = 3;
  localparam int CARRY_BIT = 14;

  logic [2:0]                       end_pipe;
  logic [2:0]                       reference_pipe;
  logic [SLOTS-1:0][ACC_BITS-1:0]   result_re;
  logic [SLOTS-2:0][ACC_BITS-1:0]   result_im;
  logic [SLOTS-1:0]                 result_carry_re;
  logic [SLOTS-2:0]                 result_carry_im;
  logic [ACC_BITS-1:0]              slot_stored_re;
  logic [ACC_BITS-1:0]              slot_stored_im;
  logic                             slot_carry_re;
  logic                             slot_carry_im;
  logic                             skip_time;
  logic                             pending;
  logic [SLOT_BITS-1:0]             slot;
  logic [3:0]                       outstanding;
  logic                             accepted;
  logic                             free;
  logic                             issue;
  logic [3:0]                       slot_tag;
  logic [ACC_BITS-1:0]              slot_re;
  logic [ACC_BITS-1:0]              slot_im;
  logic [SLOT_BITS-1:0]             slot_next;

  // Follow the symbol's last RE through the three correlator stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pipe <= '0;
    end else begin
      end_pipe <= {end_pipe[1:0], corr_valid & (corr_index == LAST_INDEX)};
    end
  end

  always_ff @(posedge clk) begin
    reference_pipe <= {reference_pipe[1:0], corr_reference};
  end

  // Capture the symbol's sums once the last RE is in
  always_ff @(posedge clk) begin
    if (end_pipe[2]) begin
      for (int k = 0; k < CORR_LAGS; k++) begin
        result_re[k] <= freq_re[k];
        result_im[k] <= freq_im[k];
        result_carry_re[k] <= freq_carry_re[k];
        result_carry_im[k] <= freq_carry_im[k];
      end
      result_re[SLOT_TIME] <= time_re;
      result_im[SLOT_TIME] <= time_im;
      result_carry_re[SLOT_TIME] <= time_carry_re;
      result_carry_im[SLOT_TIME] <= time_carry_im;
      result_re[SLOT_POWER] <= power;
      result_carry_re[SLOT_POWER] <= power_carry;
      skip_time <= reference_pipe[2];
    end
  end

  // Select the slot's tag and value, folding in the accumulator's pending carry
  always_comb begin
    slot_tag = 4'(slot);
    slot_stored_re = result_re[slot];
    slot_carry_re = result_carry_re[slot];
    slot_stored_im = '0;
    slot_carry_im = 1'b0;
    if (slot < SLOT_BITS'(SLOT_POWER)) begin
      slot_stored_im = result_im[slot];
      slot_carry_im = result_carry_im[slot];
    end
    slot_re = slot_stored_re + (ACC_BITS'(slot_carry_re) << CARRY_BIT);
    slot_im = slot_stored_im + (ACC_BITS'(slot_carry_im) << CARRY_BIT);
    if (slot == SLOT_BITS'(SLOT_TIME)) begin
      slot_tag = TAG_TIME;
    end else if (slot == SLOT_BITS'(SLOT_POWER)) begin
      slot_tag = TAG_POWER;
    end
  end

  // Step through the lags, then time unless the symbol is the reference, then power
  always_comb begin
    slot_next = slot + SLOT_BITS'(1);
    if (skip_time & (slot == SLOT_BITS'(SLOT_TIME - 1))) begin
      slot_next = SLOT_BITS'(SLOT_POWER);
    end
  end

  // Present one request at a time and hold it until accepted
  assign accepted = mt_req_valid & mt_req_ready;
  assign free = !mt_req_valid | accepted;
  assign issue = free & pending & alive;
  assign bin_taken = free & !(pending & alive) & bin_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      slot <= '0;
      mt_req_valid <= 1'b0;
      mt_req_tag <= 4'd0;
    end else begin
      if (end_pipe[2] & alive) begin
        pending <= 1'b1;
        slot <= '0;
      end else if (!alive) begin
        pending <= 1'b0;
      end else if (issue) begin
        slot <= slot_next;
        if (slot == SLOT_BITS'(SLOT_POWER)) begin
          pending <= 1'b0;
        end
      end
      if (issue) begin
        mt_req_valid <= 1'b1;
        mt_req_tag <= slot_tag;
      end else if (bin_taken) begin
        mt_req_valid <= 1'b1;
        mt_req_tag <= TAG_BIN;
      end else if (free) begin
        mt_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      mt_req_re <= {{(METRIC_BITS - ACC_BITS){slot_re[ACC_BITS-1]}}, slot_re};
      mt_req_im <= {{(METRIC_BITS - ACC_BITS){slot_im[ACC_BITS-1]}}, slot_im};
    end else if (bin_taken) begin
      mt_req_re <= {bin_dop, bin_ds};
      mt_req_im <= {16'd0, bin_snr};
    end
  end

  // Count requests still to be answered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + {3'd0, accepted} - {3'd0, response_seen};
    end
  end

  assign port_idle = !mt_req_valid & (outstanding == 4'd0);

endmodule
