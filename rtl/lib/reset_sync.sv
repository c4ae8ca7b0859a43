// Reset synchronizer

module reset_sync #(
  // Clear all three flops with the asynchronous reset, so that the reset
  // asserts without a clock edge; the release still passes the two flops
  parameter bit ASSERT_ASYNC = 1'b0
) (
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

  if (ASSERT_ASYNC) begin : g_assert_async
    // Clear the two flops with the catch flop, and release through them
    always_ff @(posedge clk or negedge rst_async_n) begin
      if (!rst_async_n) begin
        settle_n <= 1'b0;
        rst_sync_n <= 1'b0;
      end else begin
        settle_n <= catch_n;
        rst_sync_n <= settle_n;
      end
    end
  end else begin : g_assert_clocked
    // Pass it through two plain flops so that it asserts and releases on the clock
    always_ff @(posedge clk) begin
      settle_n <= catch_n;
      rst_sync_n <= settle_n;
    end
  end

endmodule
