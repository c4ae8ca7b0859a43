// Clock roots and reset distribution

module clock_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       axi_rst_n,
  input  logic [7:0] smp_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  output logic       core_clk_root,
  output logic       axi_clk,
  output logic [7:0] smp_clk_root,
  output logic       axi_phase,
  output logic       core_sync_rst_n,
  output logic [7:0] lane_rst_n,
  output logic       core_logic_rst_n,
  output logic       core_in_reset,
  output logic       axi_sync_rst_n
);

  logic divider;
  logic phase_copy;
  logic core_release;
  logic core_release_seen;
  logic core_stage_rst_n;
  logic core_reset_tail;

  // Select the scan clock at each root
  clock_mux u_core_clk_mux (
    .clk_functional (core_clk),
    .clk_test       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (core_clk_root)
  );

  for (genvar k = 0; k < 8; k++) begin : gen_smp_root
    clock_mux u_smp_clk_mux (
      .clk_functional (smp_clk[k]),
      .clk_test       (scan_clk),
      .select_test    (scan_mode),
      .clk_out        (smp_clk_root[k])
    );
  end

  // Synchronize the core reset
  reset_sync u_core_reset_sync (
    .clk         (core_clk_root),
    .rst_async_n (core_rst_n),
    .rst_sync_n  (core_sync_rst_n)
  );

  // Detect the release of the synchronized core reset
  // The keep attribute stops synthesis from merging this flop with
  // core_stage_rst_n, which has the same input: the merged flop sat between
  // the divider and the lanes' reset flops, far from both.
  (* keep *)
  always_ff @(posedge core_clk_root) begin
    core_release_seen <= core_sync_rst_n;
  end

  assign core_release = core_sync_rst_n && !core_release_seen;

  // Divide core_clk by two
  // The divider has no reset, so axi_clk keeps running through a core reset.
  // It is set once at each release, which fixes its phase: where it is low
  // in the cycle before release edge 4, axi_clk rises at that edge as
  // axi_phase announced; where it is high, its high phase lasts one core_clk
  // cycle longer. A set never suppresses a rising edge.
  always_ff @(posedge core_clk_root) begin
    if (core_release) begin
      divider <= 1'b1;
    end else begin
      divider <= !divider;
    end
  end

  // Mirror the divider in a flop of its own beside the port
  // The divider output is a clock root, so the port gets a copy that the
  // flow can buffer and place like any other port register.
  always_ff @(posedge core_clk_root) begin
    if (core_release) begin
      phase_copy <= 1'b1;
    end else begin
      phase_copy <= !phase_copy;
    end
  end

  assign axi_phase = phase_copy;

  clock_mux u_axi_clk_mux (
    .clk_functional (divider),
    .clk_test       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (axi_clk)
  );

  // Pipeline the core reset to the lanes and the top logic
  always_ff @(posedge core_clk_root) begin
    core_stage_rst_n <= core_sync_rst_n;
  end

  // Give each lane a reset flop of its own
  // The keep attribute stops synthesis from merging the eight equal flops
  // into one that would have to reach every lane.
  for (genvar k = 0; k < 8; k++) begin : gen_lane_reset
    (* keep *)
    always_ff @(posedge core_clk_root) begin
      lane_rst_n[k] <= core_stage_rst_n;
    end
  end

  // The core logic's reset flop is kept apart from the lanes' flops too:
  // merged into lane_rst_n[7], it drove the core logic's reset from lane
  // 7's port, across the die from carrier 0's receivers.
  (* keep *)
  always_ff @(posedge core_clk_root) begin
    core_logic_rst_n <= core_stage_rst_n;
  end

  // Flag the core reset from the cycle after the synchronizer until the
  // logic has left it
  // The flag is registered alone, so no path runs from the synchronizer's
  // output across the die into the AXI register file. It rises one edge
  // after the synchronized reset, still two edges before the core logic
  // enters reset.
  always_ff @(posedge core_clk_root) begin
    core_reset_tail <= !core_sync_rst_n || !core_stage_rst_n || !core_logic_rst_n;
  end

  assign core_in_reset = core_reset_tail;

  // Synchronize the AXI reset
  reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .rst_async_n (axi_rst_n),
    .rst_sync_n  (axi_sync_rst_n)
  );

endmodule
