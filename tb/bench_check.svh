// Output checkers and port assertions

  int unsigned dfe_pc [8];
  int unsigned beat_pc [8];
  logic [39:0] last_dfe [8];
  bit          pair_open = 1'b0;
  int          open_carrier = 0;
  int unsigned open_pc = 0;
  logic         prev_coef_valid = 1'b0;
  logic         prev_coef_ready = 1'b0;
  logic [255:0] prev_coef_data = '0;
  logic [2:0]   prev_coef_carrier = '0;
  logic         prev_coef_set = 1'b0;
  bit           prev_lane_rst = 1'b1;

  initial begin
    wait (loaded);
    for (int k = 0; k < 8; k++) begin
      dfe_pc[k] = program_words[16 + THREAD_DFE + k][31:0];
      beat_pc[k] = program_words[16 + THREAD_BEAT + k][31:0];
      last_dfe[k] = '0;
    end
  end

  // Pass over the expectations of bursts whose last RE the port refused
  function automatic void skip_dropped(input int k);
    logic [63:0] op;
    op = program_words[dfe_pc[k]];
    while (op[63:56] == OP_DFE && (op[55:48] & EXP_IF_TAKEN) != 0 && burst_dropped[k][op[47:32] % BURST_SLOTS]) begin
      $display("[%0d] carrier %0d burst %0d: no DFE word expected, its last RE was refused", cycle, k, op[47:32]);
      dfe_pc[k] = dfe_pc[k] + 2;
      op = program_words[dfe_pc[k]];
    end
    op = program_words[beat_pc[k]];
    while (op[63:56] == OP_PAIR && (op[55:48] & EXP_IF_TAKEN) != 0 && burst_dropped[k][op[47:32] % BURST_SLOTS]) begin
      beat_pc[k] = beat_pc[k] + entry_length(beat_pc[k]);
      op = program_words[beat_pc[k]];
    end
  endfunction

  function automatic bit expectations_done();
    for (int k = 0; k < 8; k++) begin
      skip_dropped(k);
    end
    for (int k = 0; k < 8; k++) begin
      if (program_words[dfe_pc[k]][63:56] != OP_END || program_words[beat_pc[k]][63:56] != OP_END) begin
        return 1'b0;
      end
    end
    return !pair_open;
  endfunction

  function automatic int unsigned entry_length(input int unsigned pc);
    return (program_words[pc][55:48] & EXP_ALT) ? 17 : 9;
  endfunction

  function automatic logic [255:0] entry_data(input int unsigned pc, input int which);
    int unsigned base;
    base = pc + 1 + 4 * which;
    return {program_words[base + 3], program_words[base + 2], program_words[base + 1], program_words[base]};
  endfunction

  function automatic bit entry_match(input int unsigned pc, input int set, input logic [255:0] data);
    if (data === entry_data(pc, set)) begin
      return 1'b1;
    end
    return (program_words[pc][55:48] & EXP_ALT) != 0 && data === entry_data(pc, 2 + set);
  endfunction

  task automatic note_latency(input int k, input logic [15:0] burst_id, input bit limited, input string what);
    int unsigned slot;
    int unsigned latency;
    slot = burst_id % BURST_SLOTS;
    if (!end_known[k][slot]) begin
      return;
    end
    latency = cycle - end_cycle[k][slot];
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if (limited && latency > LATENCY_LIMIT) begin
      fail($sformatf("%s of carrier %0d burst %0d left %0d cycles after its last RE", what, k, burst_id, latency));
    end
  endtask

  task automatic check_dfe(input int k);
    logic [63:0] op;
    logic [39:0] expected;
    op = program_words[dfe_pc[k]];
    if (op[63:56] != OP_DFE) begin
      fail($sformatf("unexpected DFE word %h on carrier %0d", dfe_word[k], k));
    end
    expected = program_words[dfe_pc[k] + 1][39:0];
    if (dfe_word[k] !== expected) begin
      fail($sformatf("carrier %0d burst %0d DFE word %h, model %h (gain %0d/%0d, time %0d/%0d, freq %0d/%0d)", k,
                     op[47:32], dfe_word[k], expected, dfe_word[k][39:32], expected[39:32],
                     $signed(dfe_word[k][31:18]), $signed(expected[31:18]), $signed(dfe_word[k][17:0]),
                     $signed(expected[17:0])));
    end
    note_latency(k, op[47:32], (op[55:48] & EXP_LATENCY) != 0, "DFE word");
    $display("[%0d] carrier %0d burst %0d DFE word %h matches (gain %0d, time %0d, freq %0d)", cycle, k, op[47:32],
             dfe_word[k], dfe_word[k][39:32], $signed(dfe_word[k][31:18]), $signed(dfe_word[k][17:0]));
    dfe_pc[k] = dfe_pc[k] + 2;
    dfe_count = dfe_count + 1;
    last_dfe[k] = dfe_word[k];
  endtask

  task automatic check_beat();
    int          k;
    int unsigned pc;
    logic [63:0] op;
    k = int'(coef_carrier);
    if (pair_open) begin
      op = program_words[open_pc];
      if (k != open_carrier || coef_set !== 1'b1) begin
        fail($sformatf("beat of carrier %0d set %0d where the table-1 beat of carrier %0d was due", k, coef_set,
                       open_carrier));
      end
      if (!entry_match(open_pc, 1, coef_data)) begin
        fail($sformatf("carrier %0d burst %0d table-1 beat %h does not match the table word", k, op[47:32],
                       coef_data));
      end
      note_latency(k, op[47:32], (op[55:48] & EXP_LATENCY) != 0, "table-1 beat");
      $display("[%0d] carrier %0d burst %0d coefficient pair for index %0d matches", cycle, k, op[47:32], op[7:0]);
      beat_pc[k] = open_pc + entry_length(open_pc);
      pair_open = 1'b0;
    end else begin
      if (coef_set !== 1'b0) begin
        fail($sformatf("table-1 beat of carrier %0d without its table-0 beat", k));
      end
      pc = beat_pc[k];
      forever begin
        op = program_words[pc];
        if (op[63:56] != OP_PAIR) begin
          fail($sformatf("unexpected coefficient beat for carrier %0d: %h", k, coef_data));
        end
        if (entry_match(pc, 0, coef_data)) begin
          break;
        end
        if (!(op[55:48] & EXP_MAY_SKIP)) begin
          fail($sformatf("carrier %0d burst %0d table-0 beat %h does not match the word of index %0d", k, op[47:32],
                         coef_data, op[7:0]));
        end
        $display("[%0d] carrier %0d burst %0d pair overwritten by a newer index", cycle, k, op[47:32]);
        skip_count = skip_count + 1;
        pc = pc + entry_length(pc);
        beat_pc[k] = pc;
      end
      if (op[55:48] & EXP_MAY_SKIP) begin
        if (seen_fixed_beat) begin
          fail($sformatf("carrier %0d burst %0d pair left after newer pairs, so its slot was not overwritten", k,
                         op[47:32]));
        end
      end else begin
        seen_fixed_beat = 1'b1;
      end
      note_latency(k, op[47:32], (op[55:48] & EXP_LATENCY) != 0, "table-0 beat");
      pair_open = 1'b1;
      open_carrier = k;
      open_pc = pc;
    end
    beat_count = beat_count + 1;
  endtask

  always @(negedge core_clk) begin
    if (loaded && core_acted) begin
      for (int k = 0; k < 8; k++) begin
        skip_dropped(k);
        if (lane_rst) begin
          if (re_ready[k] !== 1'b0) begin
            fail($sformatf("re_ready%0d high while the lane is in reset", k));
          end
          if (dfe_valid[k] !== 1'b0 || dfe_word[k] !== 40'h0) begin
            fail($sformatf("dfe_valid%0d or dfe_word%0d not cleared while the lane is in reset", k, k));
          end
          last_dfe[k] = '0;
        end else begin
          if ($isunknown({re_ready[k], dfe_valid[k]})) begin
            fail($sformatf("re_ready%0d or dfe_valid%0d unknown after reset", k, k));
          end
          if (core_quiet() && enabled(k)) begin
            if (re_valid[k] && re_ready[k] !== 1'b1) begin
              stall_cycles = stall_cycles + 1;
            end
            if (re_ready[k] !== 1'b1) begin
              fail($sformatf("re_ready%0d low while carrier %0d is enabled and out of reset", k, k));
            end
          end
          if (dfe_valid[k] === 1'b1) begin
            check_dfe(k);
          end else if (dfe_word[k] !== last_dfe[k]) begin
            fail($sformatf("dfe_word%0d changed to %h without dfe_valid", k, dfe_word[k]));
          end
        end
      end

      if (lane_rst) begin
        if (coef_valid !== 1'b0) begin
          fail("coef_valid high while the core side is in reset");
        end
        if (pair_open) begin
          fail($sformatf("core reset cut the coefficient pair of carrier %0d", open_carrier));
        end
      end else begin
        if ($isunknown(coef_valid)) begin
          fail("coef_valid unknown after reset");
        end
        if (!prev_lane_rst && prev_coef_valid === 1'b1 && prev_coef_ready !== 1'b1 &&
            (coef_valid !== 1'b1 || coef_data !== prev_coef_data || coef_carrier !== prev_coef_carrier ||
             coef_set !== prev_coef_set)) begin
          fail("coef_valid dropped or its beat changed before coef_ready");
        end
        if (coef_valid === 1'b1 && coef_ready === 1'b1) begin
          check_beat();
        end
      end
      prev_coef_valid = coef_valid;
      prev_coef_ready = coef_ready;
      prev_coef_data = coef_data;
      prev_coef_carrier = coef_carrier;
      prev_coef_set = coef_set;
      prev_lane_rst = lane_rst;
    end
  end
