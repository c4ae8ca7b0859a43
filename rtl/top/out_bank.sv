// East-edge output registers

module out_bank (
  input  logic             clk,
  input  logic             coef_clk,
  input  logic             rst_n,

  // RE stream ready
  input  logic [7:0]       carrier_en,
  output logic [7:0]       re_ready,

  // DFE words
  input  logic [7:0]       lane_dfe_valid,
  input  logic [7:0][39:0] lane_dfe_word,
  output logic [7:0]       dfe_valid,
  output logic [7:0][39:0] dfe_word,

  // Coefficient beats from the tables
  input  logic             beat_valid,
  input  logic [255:0]     beat_data,
  input  logic [2:0]       beat_carrier,
  input  logic             beat_set,

  // Coefficient port
  input  logic             coef_ready,
  output logic             coef_valid,
  output logic [255:0]     coef_data,
  output logic [2:0]       coef_carrier,
  output logic             coef_set
);

  // Drive re_ready from the enable, low in the lane's reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      re_ready <= '0;
    end else begin
      re_ready <= carrier_en;
    end
  end

  // Relay the DFE words across the die
  // A lane's DFE word crosses up to 700 um to this bank, which took about
  // 1 ps/um routed (top run 17), so each word is registered once on the
  // way. The lane holds its word between bursts and clears it in reset, so
  // the relay needs no enable. Its valid bits keep their reset, so that a
  // word taken in the cycle before a core reset does not leave after it.
  logic [7:0]       relay_valid;
  logic [7:0][39:0] relay_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_valid <= '0;
    end else begin
      relay_valid <= lane_dfe_valid;
    end
  end

  always_ff @(posedge clk) begin
    relay_word <= lane_dfe_word;
  end

  // Register the DFE words at the edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfe_valid <= '0;
    end else begin
      dfe_valid <= relay_valid;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : gen_dfe
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dfe_word[k] <= '0;
      end else if (relay_valid[k]) begin
        dfe_word[k] <= relay_word[k];
      end
    end
  end

  // Hold each coefficient beat in the port register
  // A read is issued only while this register is empty and no other read is
  // in flight, so a landing beat always finds it free.
  always_ff @(posedge coef_clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= beat_valid || (coef_valid && !coef_ready);
    end
  end

  always_ff @(posedge coef_clk) begin
    if (beat_valid) begin
      coef_data <= beat_data;
    end
  end

  // Clear the beat's carrier and set, which are control outputs
  always_ff @(posedge coef_clk) begin
    if (!rst_n) begin
      coef_carrier <= 3'd0;
      coef_set <= 1'b0;
    end else if (beat_valid) begin
      coef_carrier <= beat_carrier;
      coef_set <= beat_set;
    end
  end

endmodule
