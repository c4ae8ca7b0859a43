// Power word receiver

module power_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        toggle,
  input  logic [23:0] power,
  output logic [23:0] held
);

  logic toggle_sync;
  logic toggle_seen;

  // Synchronize the toggle
  sync_bit u_toggle_sync (
    .clk      (clk),
    .data_in  (toggle),
    .data_out (toggle_sync)
  );

  // Follow the toggle through reset, so the release shows no false edge
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  // Copy the word on each toggle
  // The word has been stable for at least two cycles when it is copied.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else if (toggle_sync != toggle_seen) begin
      held <= power;
    end
  end

endmodule
