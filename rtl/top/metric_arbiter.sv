// Metric request arbiter

module metric_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] req_valid,
  output logic [7:0] grant,
  output logic [2:0] grant_lane
);

  logic [7:0] eligible;
  logic [7:0] after_last;
  logic [7:0] after_grant;
  logic [7:0] after_base;
  logic [7:0] grant_next;
  logic [2:0] grant_lane_next;
  logic [7:0] after_next;

  // Skip a lane in the cycle it is accepted, because its next request is not
  // known until the cycle after
  assign eligible = req_valid & ~grant;
  assign after_base = (|grant) ? after_grant : after_last;

  // Pick the first eligible lane after the last one served
  rr_pick u_pick (
    .request     (eligible),
    .after_last  (after_base),
    .grant       (grant_next),
    .index       (grant_lane_next),
    .after_grant (after_next)
  );

  // Register the grant, which is the lanes' ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      after_last <= '0;
    end else begin
      grant <= grant_next;
      after_last <= after_base;
    end
  end

  always_ff @(posedge clk) begin
    grant_lane <= grant_lane_next;
    after_grant <= after_next;
  end

endmodule
