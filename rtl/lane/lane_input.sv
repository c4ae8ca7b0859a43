// Lane input registers

module lane_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        re_valid,
  input  logic        re_sos,
  input  logic [43:0] re_data,
  input  logic        cfg_window,
  output logic        valid_r,
  output logic        sos_r,
  output logic        window_r,
  output logic [43:0] data_r
);

  // Register the stream controls and the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_r <= 1'b0;
      sos_r <= 1'b0;
      window_r <= 1'b0;
    end else begin
      valid_r <= re_valid;
      sos_r <= re_sos;
      window_r <= cfg_window;
    end
  end

  // Register the RE
  always_ff @(posedge clk) begin
    data_r <= re_data;
  end

endmodule
