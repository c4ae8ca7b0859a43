// Round-robin pick

module rr_pick (
  input  logic [7:0] request,
  input  logic [7:0] after_last,
  output logic [7:0] grant,
  output logic [2:0] index,
  output logic [7:0] after_grant
);

  logic [7:0] upper;
  logic [7:0] candidates;
  logic [7:0] below;

  // Prefer requests above the last grant, else wrap to the lowest
  assign upper = request & after_last;
  assign candidates = (|upper) ? upper : request;

  // Keep the lowest candidate
  assign below[0] = 1'b0;
  for (genvar i = 1; i < 8; i++) begin : gen_below
    assign below[i] = |candidates[i-1:0];
  end

  assign grant = candidates & ~below;

  // Encode the grant and mark the positions after it
  assign index = {|grant[7:4], |{grant[7:6], grant[3:2]}, |{grant[7], grant[5], grant[3], grant[1]}};

  assign after_grant[0] = 1'b0;
  for (genvar i = 1; i < 8; i++) begin : gen_after
    assign after_grant[i] = |grant[i-1:0];
  end

endmodule
