// Columnar-AGC testbench

`timescale 1ns/1ps

module columnar_agc_tb;
  import agc_pkg::*;

  `include "bench_ops.svh"

  localparam int PROGRAM_WORDS = 1 << 17;
  localparam int LIBRARY_WORDS = 1 << 19;
  localparam int BURST_SLOTS = 4096;

  // Clocks, resets and test pins
  real         core_period = 0.8138;
  real         skew = 0.1;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        axi_phase;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;
  logic [7:0]  smp_clk = '0;
  logic [47:0] smp_data [8];

  // Carrier streams
  logic [7:0]  re_valid = '0;
  logic [7:0]  re_sos = '0;
  logic [43:0] re_data [8];
  logic [7:0]  re_ready;
  logic [7:0]  dfe_valid;
  logic [39:0] dfe_word [8];

  // Coefficient stream
  logic         coef_valid;
  logic         coef_ready = 1'b0;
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

`include "bench_dut.svh"

  // Case data
  logic [63:0] program_words [PROGRAM_WORDS];
  logic [43:0] library_words [LIBRARY_WORDS];
  string       test_name;
  bit          loaded = 1'b0;
  int unsigned cycle = 0;
  int unsigned max_cycles = 0;
  real         smp_half [8];

  // Completion and figures
  bit [7:0]    stream_done = '0;
  bit          axi_done = 1'b0;
  bit          reset_done = 1'b0;
  bit          misc_done = 1'b0;
  int unsigned worst_latency = 0;
  int unsigned stall_cycles = 0;
  int unsigned dfe_count = 0;
  int unsigned beat_count = 0;
  int unsigned skip_count = 0;
  int unsigned skips_min = 0;
  int unsigned release_min = 0;
  int unsigned end_cycle [8][BURST_SLOTS];
  bit          end_known [8][BURST_SLOTS];
  real         mark_ns [4];
  bit [3:0]    mark_seen = '0;

  // Symbols timed from a CTRL write, and last REs that the port refused
  int unsigned ctrl_planned [8];
  bit [7:0]    ctrl_plan_valid = '0;
  bit          burst_dropped [8][BURST_SLOTS];
  bit [7:0]    last_dropped = '0;
  int unsigned taken_count = 0;
  int unsigned dropped_count = 0;

  // Carrier enable as written over AXI
  bit [7:0]    en_state = '0;
  bit [7:0]    en_busy = '0;
  int unsigned en_time [8];

  task automatic fail(input string message);
    $display("[%0d] ERROR: %s", cycle, message);
    $display("BENCH FAIL");
    $fatal(1, "stopped at the first failure");
  endtask

  task automatic step();
    @(posedge core_clk);
    #(skew);
  endtask

  task automatic wait_cycle(input int unsigned target, input string who);
    if (cycle > target) begin
      fail($sformatf("%s behind its schedule: planned cycle %0d", who, target));
    end
    while (cycle < target) begin
      step();
    end
  endtask

  function automatic string note_text(input int unsigned pc, input int unsigned count);
    string text;
    text = "";
    for (int i = 0; i < count; i++) begin
      for (int b = 7; b >= 0; b--) begin
        byte character;
        character = program_words[pc + i][8 * b +: 8];
        if (character != 0) begin
          text = {text, string'(character)};
        end
      end
    end
    return text;
  endfunction

  // Load the case
  initial begin
    int unsigned smp_ps;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.8138;
    end
    $readmemh({"tests/cases/", test_name, ".hex"}, program_words);
    $readmemh("tests/cases/trs_res.hex", library_words);
    if (program_words[0] !== 64'hA6C0_0001) begin
      fail($sformatf("tests/cases/%s.hex is not a case file", test_name));
    end
    if (program_words[4] != 64'(CORR_LAGS)) begin
      fail($sformatf("case built for CORR_LAGS %0d, package has %0d", program_words[4], CORR_LAGS));
    end
    max_cycles = program_words[1][31:0];
    for (int k = 0; k < 8; k++) begin
      smp_ps = program_words[8 + k][31:0];
      smp_half[k] = smp_ps / 2000.0;
      smp_data[k] = '0;
      re_data[k] = '0;
      en_time[k] = 0;
      for (int b = 0; b < BURST_SLOTS; b++) begin
        end_known[k][b] = 1'b0;
        end_cycle[k][b] = 0;
      end
    end
    $display("[0] case %s: %0d cycles at most, core_clk %0.4f ns", test_name, max_cycles, core_period);
    loaded = 1'b1;
  end

  // Drive the clocks
  initial begin
    wait (loaded);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (loaded);
    forever begin
      #(program_words[5][31:0] / 2000.0);
      scan_clk = ~scan_clk;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_sample_clock
    initial begin
      wait (loaded);
      #(0.37 * (k + 1));
      forever begin
        #(smp_half[k]);
        smp_clk[k] = ~smp_clk[k];
      end
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Release the first reset
  initial begin
    wait (loaded);
    fork
      begin
        #(program_words[2][31:0] / 1000.0);
        core_rst_n = 1'b1;
      end
      begin
        #(program_words[3][31:0] / 1000.0);
        axi_rst_n = 1'b1;
      end
    join
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (loaded && cycle >= max_cycles) begin
      $display("[%0d] watchdog: axi %0d reset %0d misc %0d streams %b", cycle, axi_done, reset_done, misc_done,
               stream_done);
      fail("watchdog expired before the case completed");
    end
  end

`include "bench_reset.svh"
`include "bench_axi.svh"
`include "bench_stream.svh"
`include "bench_check.svh"

  // Finish once every thread and expectation is done
  initial begin
    wait (loaded);
    wait_cycle(1, "finish");
    while (!(axi_done && reset_done && misc_done && stream_done == 8'hFF && expectations_done())) begin
      step();
    end
    $display("[%0d] every thread and expectation done, watching for stray outputs", cycle);
    repeat (400) begin
      step();
    end
    if (skip_count < skips_min) begin
      fail($sformatf("%0d coefficient pairs overwritten, at least %0d expected", skip_count, skips_min));
    end
    if (release_handshakes < release_min) begin
      fail($sformatf("%0d AXI handshakes at core reset release edge 4, at least %0d expected", release_handshakes,
                     release_min));
    end
    if (taken_count + dropped_count > 0 && (taken_count == 0 || dropped_count == 0)) begin
      fail($sformatf("last REs under an AXI reset: %0d taken and %0d refused, both outcomes expected", taken_count,
                     dropped_count));
    end
    $display("[%0d] %0d DFE words and %0d coefficient beats checked, %0d pairs overwritten", cycle, dfe_count,
             beat_count, skip_count);
    $display("FIGURE update_latency_cycles %0d", worst_latency);
    $display("FIGURE re_stall_cycles %0d", stall_cycles);
    if (mark_seen[0] && mark_seen[1]) begin
      $display("FIGURE load_start_ns %0.1f", mark_ns[0]);
      $display("FIGURE load_end_ns %0.1f", mark_ns[1]);
    end
    if (mark_seen[2] && mark_seen[3]) begin
      $display("FIGURE idle_start_ns %0.1f", mark_ns[2]);
      $display("FIGURE idle_end_ns %0.1f", mark_ns[3]);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
