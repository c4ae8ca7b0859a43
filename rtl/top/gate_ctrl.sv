// Regional clock gate control

module gate_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_sync_rst_n,
  input  logic       scan_en,
  input  logic [7:0] ctrl_en,
  input  logic [7:0] ctrl_window,
  input  logic [8:0] gate_force,
  input  logic [7:0] re_sos,
  input  logic [7:0] lane_active,
  input  logic       engine_busy,
  input  logic       stream_busy,
  input  logic       tbl_req,
  output logic [7:0] carrier_en,
  output logic [7:0] window_open,
  output logic [7:0] armed,
  output logic [7:0] lane_clk,
  output logic       engine_clk
);

  logic [7:0] window_q;
  logic [7:0] window_prev;
  logic [8:0] force_q;
  logic       tbl_req_q;
  logic [7:0] armed_next;
  logic [7:0] lane_enable;
  logic       engine_enable;
  logic [8:0] reset_open;

  // Register the controls beside the gates
  // window_open takes the window from window_q, one register later than EN:
  // the lane registers it once more beside the RE, so an RE meets the new
  // window in the cycle in which re_ready and the arming follow the write,
  // while the lane still sees EN fall one cycle before re_ready falls.
  always_ff @(posedge clk) begin
    carrier_en <= ctrl_en;
    window_q <= ctrl_window;
    window_prev <= window_q;
    window_open <= ctrl_en & window_q;
    force_q <= gate_force;
  end

  // Register the table request beside the engine gate
  // tbl_req comes from the axi_clk register file across the die. Straight
  // into the gate's enable it left a core_clk cycle less the gate's early
  // clock for that run (-109 ps after the tree in top run 6). Registered
  // here, the gate opens one cycle later, and the stream, which holds the
  // request until it is done, starts its access one cycle later.
  always_ff @(posedge clk) begin
    tbl_req_q <= tbl_req;
  end

  // Arm on an opening window, disarm on a strobe or a closing window
  // window_prev runs through a core reset, so a window left open across the
  // release shows no opening edge and does not arm the carrier.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (armed[k]) begin
        armed_next[k] = carrier_en[k] & window_q[k] & !re_sos[k];
      end else begin
        armed_next[k] = carrier_en[k] & window_q[k] & !window_prev[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= '0;
    end else begin
      armed <= armed_next;
    end
  end

  // Copy the synchronized core reset beside each gate
  // The copies load on the falling edge. A gate takes its enable in the low
  // phase, so each gate still opens and closes on the same rising edges as
  // with core_sync_rst_n itself, and the run across the die gets half a
  // cycle. The keep attribute stops synthesis from merging the nine flops.
  for (genvar j = 0; j < 9; j++) begin : gen_reset_open
    (* keep *)
    always_ff @(negedge clk) begin
      reset_open[j] <= !core_sync_rst_n;
    end
  end

  // Form the gate enables
  // The strobe term comes straight from the re_sos port, because a registered
  // strobe would open the lane's gate one cycle late.
  assign lane_enable = (armed & re_sos) | lane_active | force_q[7:0] | reset_open[7:0];
  assign engine_enable = engine_busy | stream_busy | tbl_req_q | force_q[8] | reset_open[8];

  // Gate each region, held open in scan shift
  for (genvar k = 0; k < 8; k++) begin : gen_lane_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[k])
    );
  end

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

endmodule
