// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 0.8138;
  localparam real SAMPLE_PERIOD = 8.138;
  localparam int CORE_RELEASE_CYCLES = 8;
  localparam int AXI_RELEASE_CYCLES = 8;
  localparam int RUN_CYCLES = 3000;

  // Clocks, resets and test pins
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        axi_rst_n = 1'bx;
  logic        axi_phase;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;
  logic [7:0]  smp_clk = '0;

  // Carrier streams
  logic [7:0]  re_valid = '0;
  logic [7:0]  re_sos = '0;
  logic [7:0]  re_ready;
  logic [7:0]  dfe_valid;
  logic [39:0] dfe_word [8];

  // Coefficient stream
  logic         coef_valid;
  logic         coef_ready = 1'b1;
  logic [255:0] coef_data;
  logic [2:0]   coef_carrier;
  logic         coef_set;

  // AXI4-Lite
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  columnar_agc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_phase     (axi_phase),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_clk0      (smp_clk[0]),
    .smp_data0     (48'd0),
    .smp_clk1      (smp_clk[1]),
    .smp_data1     (48'd0),
    .smp_clk2      (smp_clk[2]),
    .smp_data2     (48'd0),
    .smp_clk3      (smp_clk[3]),
    .smp_data3     (48'd0),
    .smp_clk4      (smp_clk[4]),
    .smp_data4     (48'd0),
    .smp_clk5      (smp_clk[5]),
    .smp_data5     (48'd0),
    .smp_clk6      (smp_clk[6]),
    .smp_data6     (48'd0),
    .smp_clk7      (smp_clk[7]),
    .smp_data7     (48'd0),
    .re_valid0     (re_valid[0]),
    .re_sos0       (re_sos[0]),
    .re_data0      (44'd0),
    .re_ready0     (re_ready[0]),
    .re_valid1     (re_valid[1]),
    .re_sos1       (re_sos[1]),
    .re_data1      (44'd0),
    .re_ready1     (re_ready[1]),
    .re_valid2     (re_valid[2]),
    .re_sos2       (re_sos[2]),
    .re_data2      (44'd0),
    .re_ready2     (re_ready[2]),
    .re_valid3     (re_valid[3]),
    .re_sos3       (re_sos[3]),
    .re_data3      (44'd0),
    .re_ready3     (re_ready[3]),
    .re_valid4     (re_valid[4]),
    .re_sos4       (re_sos[4]),
    .re_data4      (44'd0),
    .re_ready4     (re_ready[4]),
    .re_valid5     (re_valid[5]),
    .re_sos5       (re_sos[5]),
    .re_data5      (44'd0),
    .re_ready5     (re_ready[5]),
    .re_valid6     (re_valid[6]),
    .re_sos6       (re_sos[6]),
    .re_data6      (44'd0),
    .re_ready6     (re_ready[6]),
    .re_valid7     (re_valid[7]),
    .re_sos7       (re_sos[7]),
    .re_data7      (44'd0),
    .re_ready7     (re_ready[7]),
    .dfe_valid0    (dfe_valid[0]),
    .dfe_word0     (dfe_word[0]),
    .dfe_valid1    (dfe_valid[1]),
    .dfe_word1     (dfe_word[1]),
    .dfe_valid2    (dfe_valid[2]),
    .dfe_word2     (dfe_word[2]),
    .dfe_valid3    (dfe_valid[3]),
    .dfe_word3     (dfe_word[3]),
    .dfe_valid4    (dfe_valid[4]),
    .dfe_word4     (dfe_word[4]),
    .dfe_valid5    (dfe_valid[5]),
    .dfe_word5     (dfe_word[5]),
    .dfe_valid6    (dfe_valid[6]),
    .dfe_word6     (dfe_word[6]),
    .dfe_valid7    (dfe_valid[7]),
    .dfe_word7     (dfe_word[7]),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_data     (coef_data),
    .coef_carrier  (coef_carrier),
    .coef_set      (coef_set),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // Run the clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  for (genvar k = 0; k < 8; k++) begin : g_sample_clock
    initial begin
      #(0.37 * (k + 1));
      forever #(SAMPLE_PERIOD / 2.0) smp_clk[k] = ~smp_clk[k];
    end
  end

  // Count edges of each clock
  // An axi_clk rising edge is a core_clk edge that ends a cycle with axi_phase 0.
  int unsigned core_edges = 0;
  int unsigned axi_edges = 0;
  bit          axi_phase_known = 1'b0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (axi_phase === 1'b0) begin
      axi_edges <= axi_edges + 1;
    end
  end

  // Groups of control outputs and when each must be known
  localparam int GROUPS = 4;
  localparam int CORE_GROUP = 0;
  localparam int PHASE_GROUP = 1;
  localparam int AXI_GROUP = 2;
  localparam int RESPONSE_GROUP = 3;
  bit          group_armed [GROUPS];
  real         group_start_ns [GROUPS];
  int unsigned samples [GROUPS];
  int unsigned unknown_samples [GROUPS];
  string       first_unknown [GROUPS];

  function automatic string core_unknowns();
    string text;
    text = "";
    for (int k = 0; k < 8; k++) begin
      if ($isunknown(re_ready[k])) text = {text, $sformatf(" re_ready%0d=%b", k, re_ready[k])};
      if ($isunknown(dfe_valid[k])) text = {text, $sformatf(" dfe_valid%0d=%b", k, dfe_valid[k])};
    end
    if ($isunknown(coef_valid)) text = {text, $sformatf(" coef_valid=%b", coef_valid)};
    if ($isunknown(coef_carrier)) text = {text, $sformatf(" coef_carrier=%b", coef_carrier)};
    if ($isunknown(coef_set)) text = {text, $sformatf(" coef_set=%b", coef_set)};
    if ($isunknown(scan_out)) text = {text, $sformatf(" scan_out=%b", scan_out)};
    return text;
  endfunction

  function automatic string phase_unknowns();
    return $isunknown(axi_phase) ? $sformatf(" axi_phase=%b", axi_phase) : "";
  endfunction

  function automatic string axi_unknowns();
    string text;
    text = "";
    if ($isunknown(s_axi_awready)) text = {text, $sformatf(" s_axi_awready=%b", s_axi_awready)};
    if ($isunknown(s_axi_wready)) text = {text, $sformatf(" s_axi_wready=%b", s_axi_wready)};
    if ($isunknown(s_axi_bvalid)) text = {text, $sformatf(" s_axi_bvalid=%b", s_axi_bvalid)};
    if ($isunknown(s_axi_arready)) text = {text, $sformatf(" s_axi_arready=%b", s_axi_arready)};
    if ($isunknown(s_axi_rvalid)) text = {text, $sformatf(" s_axi_rvalid=%b", s_axi_rvalid)};
    return text;
  endfunction

  function automatic string response_unknowns();
    string text;
    text = "";
    if ($isunknown(s_axi_bresp)) text = {text, $sformatf(" s_axi_bresp=%b", s_axi_bresp)};
    if ($isunknown(s_axi_rresp)) text = {text, $sformatf(" s_axi_rresp=%b", s_axi_rresp)};
    return text;
  endfunction

  task automatic arm(input int group, input string reason);
    group_armed[group] = 1'b1;
    group_start_ns[group] = $realtime;
    $display("four_state: %0.1f ns, checking %s from here (%s)", $realtime, group_name(group), reason);
  endtask

  function automatic string group_name(input int group);
    case (group)
      CORE_GROUP: return "re_ready0-7 dfe_valid0-7 coef_valid coef_carrier coef_set scan_out";
      PHASE_GROUP: return "axi_phase";
      AXI_GROUP: return "s_axi_awready wready bvalid arready rvalid";
      default: return "s_axi_bresp rresp";
    endcase
  endfunction

  // Sample the outputs in the middle of every core_clk cycle
  always @(negedge core_clk) begin
    string found;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_armed[group]) begin
        case (group)
          CORE_GROUP: found = core_unknowns();
          PHASE_GROUP: found = phase_unknowns();
          AXI_GROUP: found = axi_unknowns();
          default: found = response_unknowns();
        endcase
        samples[group]++;
        if (found != "") begin
          if (unknown_samples[group] == 0) begin
            first_unknown[group] = $sformatf("%0.1f ns:%s", $realtime, found);
            $display("four_state: %0.1f ns, unknown output:%s", $realtime, found);
          end
          unknown_samples[group]++;
        end
      end
    end
  end

  // Perform one AXI access on axi_clk rising edges
  task automatic axi_edge();
    do @(posedge core_clk); while (axi_phase !== 1'b0);
    #0.1;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int unsigned waited;
    bit          address_taken;
    bit          data_taken;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < 64) begin
      address_taken = s_axi_awready === 1'b1;
      data_taken = s_axi_wready === 1'b1;
      axi_edge();
      waited++;
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
    end
    while (s_axi_bvalid !== 1'b1 && waited < 64) begin
      axi_edge();
      waited++;
    end
    axi_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    $display("four_state: %0.1f ns, write 0x%04h = 0x%08h, response %b after %0d axi_clk cycles", $realtime, address,
             data, s_axi_bresp, waited);
  endtask

  task automatic axi_read(input logic [15:0] address);
    int unsigned waited;
    bit          address_taken;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    while (s_axi_arvalid && waited < 64) begin
      address_taken = s_axi_arready === 1'b1;
      axi_edge();
      waited++;
      if (address_taken) s_axi_arvalid = 1'b0;
    end
    while (s_axi_rvalid !== 1'b1 && waited < 64) begin
      axi_edge();
      waited++;
    end
    $display("four_state: %0.1f ns, read 0x%04h = 0x%08h, response %b after %0d axi_clk cycles", $realtime, address,
             s_axi_rdata, s_axi_rresp, waited);
    axi_edge();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Apply the resets and watch the outputs
  initial begin
    int unsigned release_edge;
    int unsigned axi_start;
    int unsigned start_edge;
    int misses;

    // Assert both resets from an unknown power-up level
    #0.1;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    $display("four_state: %0.1f ns, both resets asserted, scan_mode and scan_en low", $realtime);

    // Release the core reset after 8 core_clk cycles
    wait (core_edges == CORE_RELEASE_CYCLES);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    release_edge = core_edges;
    $display("four_state: %0.1f ns, core_rst_n released", $realtime);

    // Divider cleared at edge 4 of the release
    wait (core_edges == release_edge + 4);
    #0.1;
    arm(PHASE_GROUP, "core reset release edge 4");

    // Synchronized AXI reset asserted at axi_clk edge 2 once axi_clk runs
    axi_start = axi_edges;
    wait (axi_edges == axi_start + 2);
    #0.1;
    arm(AXI_GROUP, "axi_clk edge 2 with axi_rst_n low");

    // AXI responses once the synchronized reset has cleared the AXI state
    wait (axi_edges == axi_start + 3);
    #0.1;
    arm(RESPONSE_GROUP, "axi_clk edge 3 with axi_rst_n low");

    // Core-side outputs once the registers behind them are cleared too
    // re_ready follows EN, which is unknown until the AXI reset has acted,
    // so the check starts one axi_clk cycle after the registers are cleared
    // plus the two core_clk cycles of CTRL and the output register.
    start_edge = core_edges;
    wait (core_edges == start_edge + 3);
    #0.1;
    arm(CORE_GROUP, "core reset acted and registers cleared");

    // Release the AXI reset at least 4 axi_clk cycles after the core reset
    wait (axi_edges == axi_start + AXI_RELEASE_CYCLES);
    #(CORE_PERIOD / 4.0);
    axi_rst_n = 1'b1;
    $display("four_state: %0.1f ns, axi_rst_n released, %0d axi_clk cycles after core_rst_n", $realtime,
             AXI_RELEASE_CYCLES);

    // Exercise the slave and enable every carrier
    repeat (8) axi_edge();
    axi_read(16'h0000);
    axi_read(16'h0004);
    for (int k = 0; k < 8; k++) begin
      axi_write(16'h0100 + 16'h0040 * k, 32'h0000_0001);
    end
    axi_read(16'h0100);

    repeat (RUN_CYCLES) @(posedge core_clk);

    // Reset the core side alone for its minimum length
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b0;
    $display("four_state: %0.1f ns, core_rst_n asserted alone for 4 core_clk cycles", $realtime);
    repeat (4) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);

    // Reset the AXI side alone for its minimum length
    axi_edge();
    axi_rst_n = 1'b0;
    $display("four_state: %0.1f ns, axi_rst_n asserted alone for 4 axi_clk cycles", $realtime);
    repeat (4) axi_edge();
    axi_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);
    axi_read(16'h0100);
    repeat (200) @(posedge core_clk);

    // Report each group
    misses = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (samples[group] == 0) begin
        $display("four_state: MISS %s never sampled", group_name(group));
        misses++;
      end else if (unknown_samples[group] != 0) begin
        $display("four_state: MISS %s unknown in %0d of %0d cycles from %0.1f ns, first at %s", group_name(group),
                 unknown_samples[group], samples[group], group_start_ns[group], first_unknown[group]);
        misses++;
      end else begin
        $display("four_state: pass %s known in all %0d cycles from %0.1f ns", group_name(group), samples[group],
                 group_start_ns[group]);
      end
    end
    if (misses == 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CORE_PERIOD * (RUN_CYCLES + 8000));
    $display("four_state: watchdog expired");
    $display("FOUR_STATE FAIL");
    $finish;
  end

endmodule
