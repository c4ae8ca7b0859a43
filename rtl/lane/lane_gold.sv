// Gold sequence generator

module lane_gold (
  input  logic             clk,
  input  logic [3:0][30:0] cinit,
  input  logic [1:0]       seed_index,
  input  logic             load,
  input  logic             advance,
  output logic             c_even,
  output logic             c_odd
);

  localparam int NC = 1600;

  // State of x1 after NC steps from x1 = 1
  function automatic logic [30:0] x1_jump();
    logic [30:0] state;
    state = 31'd1;
    for (int step = 0; step < NC; step++) begin
      state = {state[3] ^ state[0], state[30:1]};
    end
    return state;
  endfunction

  // Row i, at bits 31i and up, holds the initial x2 bits whose sum is bit i after NC steps
  function automatic logic [960:0] x2_jump();
    logic [960:0] rows;
    logic [30:0]  feedback;
    rows = '0;
    for (int i = 0; i < 31; i++) begin
      rows[31*i +: 31] = 31'd1 << i;
    end
    for (int step = 0; step < NC; step++) begin
      feedback = rows[3*31 +: 31] ^ rows[2*31 +: 31] ^ rows[31 +: 31] ^ rows[0 +: 31];
      rows = {feedback, rows[960:31]};
    end
    return rows;
  endfunction

  localparam logic [30:0] X1_START = x1_jump();
  localparam logic [960:0] X2_MATRIX = x2_jump();

  logic [30:0] cinit_selected;
  logic [30:0] seed_next;
  logic [30:0] seed_q;
  logic [30:0] x1;
  logic [30:0] x2;

  // Jump the x2 seed of the coming symbol ahead of its strobe
  assign cinit_selected = cinit[seed_index];

  always_comb begin
    for (int i = 0; i < 31; i++) begin
      seed_next[i] = ^(X2_MATRIX[31*i +: 31] & cinit_selected);
    end
  end

  always_ff @(posedge clk) begin
    seed_q <= seed_next;
  end

  // Load at the symbol start and step twice per RE
  always_ff @(posedge clk) begin
    if (load) begin
      x1 <= X1_START;
      x2 <= seed_q;
    end else if (advance) begin
      x1 <= {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};
      x2 <= {x2[4] ^ x2[3] ^ x2[2] ^ x2[1], x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:2]};
    end
  end

  assign c_even = x1[0] ^ x2[0];
  assign c_odd = x1[1] ^ x2[1];

endmodule
