// Resets, samples and coefficient back-pressure

  // Reset state seen at the ports, with the specified latencies
  real core_fall_time = 0.0;
  real core_rise_time = -1.0;
  int  core_fall_edges = 0;
  int  core_rise_edges = 0;
  bit  lane_rst = 1'b0;
  bit  core_acted = 1'b0;
  bit  phase_clear = 1'b0;
  bit  phase_known = 1'b0;
  bit  power_up = 1'b1;
  real release_edge5_time = -1.0;
  real smp_edge_time [8] = '{default: -1.0};
  int unsigned lead_radius [8];
  bit [7:0]    lead_armed = '0;

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    core_fall_edges = 0;
    power_up = 1'b0;
  end

  always @(posedge core_rst_n) begin
    core_rise_time = $realtime;
    core_rise_edges = 0;
  end

  // Count edges at least 100 ps after each change of core_rst_n
  always @(posedge core_clk) begin
    if ($realtime >= core_fall_time + 0.1 && core_fall_edges < 1000000) begin
      core_fall_edges = core_fall_edges + 1;
    end
    if (core_rise_time > core_fall_time && $realtime >= core_rise_time + 0.1 && core_rise_edges < 1000000) begin
      core_rise_edges = core_rise_edges + 1;
    end
    // Allow one edge more for the reset held from power-up, which has no falling
    // edge, so a synchronizer that starts released clears only at the first edge.
    if (core_fall_edges == (power_up ? 6 : 5)) begin
      lane_rst <= 1'b1;
      core_acted <= 1'b1;
    end
    if (core_rise_time > core_fall_time && core_rise_edges == 6) begin
      lane_rst <= 1'b0;
    end
    if (core_rise_time > core_fall_time && core_rise_edges == 5) begin
      release_edge5_time = $realtime;
      for (int k = 0; k < 8; k++) begin
        check_edge_apart(k, smp_edge_time[k]);
      end
    end
    phase_clear <= core_rise_time > core_fall_time && core_rise_edges == 4;
    if (core_rise_time > core_fall_time && core_rise_edges == 4) begin
      phase_known <= 1'b1;
    end
  end

  // Fail on an smp_clk edge too close to release edge 5 to say which side it falls on
  localparam real EDGE_APART_NS = 0.02;

  task automatic check_edge_apart(input int k, input real edge_time);
    if (lead_armed[k] && edge_time >= 0.0 && $realtime - edge_time < EDGE_APART_NS) begin
      fail($sformatf("smp_clk%0d edge %0.3f ns from release edge 5, too close to place the first power window", k,
                     $realtime - edge_time));
    end
  endtask

  // The core side is out of reset from the cycle after release edge 6
  function automatic bit core_quiet();
    return core_rst_n === 1'b1 && core_rise_time > core_fall_time && core_rise_edges >= 6 && !lane_rst;
  endfunction

  function automatic bit enabled(input int k);
    return en_state[k] && !en_busy[k] && cycle >= en_time[k] + CTRL_SETTLE;
  endfunction

  // Reset thread
  task automatic pulse_core(input int unsigned low_ps);
    core_rst_n = 1'b0;
    #(low_ps / 1000.0);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_axi(input int unsigned low_ps);
    axi_rst_n = 1'b0;
    en_state = '0;
    en_busy = '0;
    for (int k = 0; k < 8; k++) begin
      en_time[k] = cycle;
    end
    #(low_ps / 1000.0);
    axi_rst_n = 1'b1;
  endtask

  initial begin : reset_thread
    int unsigned pc;
    logic [63:0] op;
    logic [63:0] extra;
    wait (loaded);
    pc = program_words[16 + THREAD_RESET][31:0];
    wait_cycle(1, "reset thread");
    forever begin
      op = program_words[pc];
      if (op[63:56] == OP_END) begin
        break;
      end
      if (op[63:56] != OP_RESET) begin
        fail($sformatf("bad reset opcode %h at %0d", op[63:56], pc));
      end
      extra = program_words[pc + 1];
      pc = pc + 2;
      wait_cycle(op[31:0], "reset thread");
      #(extra[63:48] / 1000.0 - skew);
      $display("[%0d] reset: core %0d ps, axi %0d ps, %0d ps after the edge", cycle,
               op[48] ? extra[47:24] : 0, op[49] ? extra[23:0] : 0, extra[63:48]);
      fork
        begin
          if (op[48]) begin
            pulse_core(extra[47:24]);
          end
        end
        begin
          if (op[49]) begin
            pulse_axi(extra[23:0]);
          end
        end
      join
      step();
    end
    reset_done = 1'b1;
  end

  // Misc thread: back-pressure mode, sample power, figure marks
  int unsigned coef_mode = COEF_HIGH;
  int unsigned coef_param = 0;
  int unsigned radius [8];
  bit          seen_fixed_beat = 1'b0;

  initial begin : misc_thread
    int unsigned pc;
    logic [63:0] op;
    for (int k = 0; k < 8; k++) begin
      radius[k] = 0;
      lead_radius[k] = 0;
    end
    wait (loaded);
    pc = program_words[16 + THREAD_MISC][31:0];
    forever begin
      op = program_words[pc];
      if (op[63:56] == OP_END) begin
        break;
      end
      case (op[63:56])
        OP_WAIT: begin
          wait_cycle(op[31:0], "misc thread");
          pc = pc + 1;
        end
        OP_COEF: begin
          coef_mode = op[55:48];
          coef_param = op[31:0];
          seen_fixed_beat = 1'b0;
          $display("[%0d] coef_ready mode %0d", cycle, coef_mode);
          pc = pc + 1;
        end
        OP_SAMPLE: begin
          radius[op[34:32]] = op[31:0];
          $display("[%0d] samples of carrier %0d at radius %0d", cycle, op[34:32], op[31:0]);
          pc = pc + 1;
        end
        OP_SAMPLE_LEAD: begin
          lead_radius[op[34:32]] = op[31:0];
          lead_armed[op[34:32]] = 1'b1;
          $display("[%0d] samples of carrier %0d at radius %0d before each first power window", cycle, op[34:32],
                   op[31:0]);
          pc = pc + 1;
        end
        OP_MARK: begin
          mark_ns[op[33:32]] = $realtime;
          mark_seen[op[33:32]] = 1'b1;
          $display("[%0d] figure mark %0d at %0.1f ns", cycle, op[33:32], $realtime);
          pc = pc + 1;
        end
        OP_SKIPS_MIN: begin
          skips_min = op[31:0];
          pc = pc + 1;
        end
        OP_RELEASE_MIN: begin
          release_min = op[31:0];
          pc = pc + 1;
        end
        OP_NOTE: begin
          $display("[%0d] %s", cycle, note_text(pc + 1, op[47:32]));
          pc = pc + 1 + op[47:32];
        end
        default: begin
          fail($sformatf("bad misc opcode %h at %0d", op[63:56], pc));
        end
      endcase
    end
    misc_done = 1'b1;
  end

  // Drive coef_ready
  initial begin : coef_driver
    logic [15:0] lfsr;
    int          high_left;
    int          low_left;
    int unsigned drops;
    lfsr = 16'hACE1;
    high_left = -1;
    low_left = 0;
    drops = 0;
    wait (loaded);
    wait_cycle(1, "coef_ready driver");
    forever begin
      case (coef_mode)
        COEF_LOW: begin
          coef_ready = 1'b0;
        end
        COEF_RANDOM: begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          coef_ready = lfsr[7:0] >= coef_param[7:0];
        end
        COEF_DROP: begin
          if (low_left > 0) begin
            coef_ready = 1'b0;
            low_left = low_left - 1;
          end else if (high_left == 0) begin
            coef_ready = 1'b0;
            low_left = drops % 3;
            high_left = -1;
          end else begin
            coef_ready = 1'b1;
            if (high_left > 0) begin
              high_left = high_left - 1;
            end
          end
          if (coef_ready && coef_valid === 1'b1) begin
            high_left = drops % 4;
            drops = drops + 1;
          end
        end
        default: begin
          coef_ready = 1'b1;
        end
      endcase
      step();
    end
  end

  // Drive constant-envelope samples, so every power window of one radius gives one word
  localparam int POINT_I [12] = '{5, 4, 3, 0, -3, -4, -5, -4, -3, 0, 3, 4};
  localparam int POINT_Q [12] = '{0, 3, 4, 5, 4, 3, 0, -3, -4, -5, -4, -3};

  for (genvar k = 0; k < 8; k++) begin : g_samples
    int unsigned count = 0;
    int unsigned release_edges = 0;

    // Count smp_clk edges after release edge 5, the third taking the first window's first sample
    always @(negedge core_rst_n) begin
      release_edges = 0;
    end

    always @(posedge smp_clk[k]) begin
      smp_edge_time[k] = $realtime;
      if (core_rst_n === 1'b1 && core_rise_time > core_fall_time && core_rise_edges >= 5 && release_edges < 3) begin
        check_edge_apart(k, release_edge5_time);
        release_edges = release_edges + 1;
      end
    end

    // Give the samples before the first window their own radius once the case asks for it, so a
    // window that starts early reads a different word
    always @(negedge smp_clk[k]) begin
      int first;
      int second;
      int level;
      first = count % 12;
      second = (5 * count + 3) % 12;
      level = (lead_armed[k] && release_edges < 2) ? int'(lead_radius[k]) : int'(radius[k]);
      smp_data[k] <= {12'(POINT_Q[second] * level), 12'(POINT_I[second] * level),
                      12'(POINT_Q[first] * level), 12'(POINT_I[first] * level)};
      count <= count + 1;
    end
  end
