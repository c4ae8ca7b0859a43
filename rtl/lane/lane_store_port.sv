// TRS store port

module lane_store_port
  import agc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Control stage
  input  logic         re_take,
  input  logic [9:0]   re_index,
  input  logic [31:0]  descrambled,

  // Descrambler stage
  input  logic         token_valid,
  input  logic [9:0]   token_index,
  input  logic         token_reference,
  input  logic [31:0]  descrambled_q,

  // Store
  output logic         st_ce,
  output logic         st_we,
  output logic [7:0]   st_addr,
  output logic [127:0] st_wdata,
  input  logic [127:0] st_rdata,

  // Correlator stage
  output logic         corr_valid,
  output logic [9:0]   corr_index,
  output logic [1:0]   corr_lane,
  output logic         corr_reference,
  output logic [31:0]  corr_data,
  output logic [15:0]  corr_negative,
  output logic [15:0]  corr_single,
  output logic [15:0]  corr_double,
  output logic [127:0] previous_word
);

  localparam logic [9:0] LAST_INDEX = 10'(SYMBOL_RES - 1);
  localparam logic [9:0] LAST_WORD_INDEX = 10'((STORE_WORDS - 1) * 4);

  logic        write_word;
  logic        read_word;
  logic        read_issued;
  logic        read_returning;
  logic [1:0]  valid_pipe;
  logic [1:0]  reference_pipe;
  logic [1:0][9:0]  index_pipe;
  logic [1:0][31:0] data_pipe;
  logic [15:0]      negative;
  logic [15:0]      single;
  logic [15:0]      double;

  // Write a word once its fourth RE, or the symbol's last RE, is descrambled
  assign write_word = re_take & ((re_index[1:0] == 2'd3) | (re_index == LAST_INDEX));

  // Read the previous symbol's word at its first RE, two cycles ahead of the write
  assign read_word = token_valid & !token_reference & (token_index[1:0] == 2'd0);

  // Pack REs into the write register, oldest in the low lane
  always_ff @(posedge clk) begin
    if (re_take) begin
      st_wdata <= {descrambled, st_wdata[127:32]};
    end
  end

  // Drive the single port, a write and a read never fall in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_ce <= 1'b0;
      st_we <= 1'b0;
    end else begin
      st_ce <= write_word | read_word;
      st_we <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      st_addr <= re_index[9:2];
    end else if (read_word) begin
      st_addr <= token_index[9:2];
    end
  end

  // Capture read data in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      read_issued <= read_word & !write_word;
      read_returning <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_returning) begin
      previous_word <= st_rdata;
    end
  end

  // Delay the RE to meet the word read back; the last word is packed one lane higher
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      corr_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[0], token_valid};
      corr_valid <= valid_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    reference_pipe <= {reference_pipe[0], token_reference};
    index_pipe <= {index_pipe[0], token_index};
    data_pipe <= {data_pipe[0], descrambled_q};
    corr_reference <= reference_pipe[1];
    corr_index <= index_pipe[1];
    corr_lane <= index_pipe[1][1:0] + {1'b0, index_pipe[1] >= LAST_WORD_INDEX};
    corr_data <= data_pipe[1];
  end

  // Recode the RE once for every correlator
  for (genvar c = 0; c < 4; c++) begin : g_recode
    lane_booth_recode #(
      .WIDTH (8)
    ) u_recode (
      .value    (data_pipe[1][8*c +: 8]),
      .negative (negative[4*c +: 4]),
      .single   (single[4*c +: 4]),
      .double   (double[4*c +: 4])
    );
  end

  always_ff @(posedge clk) begin
    corr_negative <= negative;
    corr_single <= single;
    corr_double <= double;
  end

endmodule
