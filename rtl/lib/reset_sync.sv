// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic catch_n;
  logic settle_n;

  // Catch the assertion, however short
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      catch_n <= 1'b0;
    end else begin
      catch_n <= 1'b1;
    end
  end

  // Pass it through two plain flops so that it asserts and releases on the clock
  always_ff @(posedge clk) begin
    settle_n <= catch_n;
    rst_sync_n <= settle_n;
  end

endmodule
