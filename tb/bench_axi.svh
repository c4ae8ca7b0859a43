// AXI4-Lite master aligned by axi_phase, and its port monitor

  // Mid-cycle snapshot of the AXI ports, taken at every falling core_clk edge
  logic        mid_phase = 1'b0;
  logic        mid_awvalid = 1'b0;
  logic        mid_awready = 1'b0;
  logic        mid_wvalid = 1'b0;
  logic        mid_wready = 1'b0;
  logic        mid_bvalid = 1'b0;
  logic        mid_bready = 1'b0;
  logic [1:0]  mid_bresp = '0;
  logic        mid_arvalid = 1'b0;
  logic        mid_arready = 1'b0;
  logic        mid_rvalid = 1'b0;
  logic        mid_rready = 1'b0;
  logic [31:0] mid_rdata = '0;
  logic [1:0]  mid_rresp = '0;

  real axi_fall_time = 0.0;
  real axi_rise_time = -1.0;
  int  axi_fall_edges = 0;
  int  axi_rise_edges = 0;
  bit  axi_out_low = 1'b0;
  bit  axi_zone = 1'b1;
  bit  aw_pending = 1'b0;
  bit  w_pending = 1'b0;
  bit  ar_pending = 1'b0;
  int unsigned axi_rises = 0;
  int unsigned release_handshakes = 0;
  bit          phase_sampled = 1'b0;

  bit  axi_power_up = 1'b1;

  always @(negedge axi_rst_n) begin
    axi_fall_time = $realtime;
    axi_fall_edges = 0;
    axi_power_up = 1'b0;
  end

  always @(posedge axi_rst_n) begin
    axi_rise_time = $realtime;
    axi_rise_edges = 0;
  end

  always @(negedge core_clk) begin
    logic prev_phase;
    logic prev_awvalid;
    logic prev_awready;
    logic prev_wvalid;
    logic prev_wready;
    logic prev_bvalid;
    logic prev_bready;
    logic [1:0] prev_bresp;
    logic prev_arvalid;
    logic prev_arready;
    logic prev_rvalid;
    logic prev_rready;
    logic [31:0] prev_rdata;
    logic [1:0] prev_rresp;
    real edge_time;

    // Keep the previous cycle and take this one
    prev_phase = mid_phase;
    prev_awvalid = mid_awvalid;
    prev_awready = mid_awready;
    prev_wvalid = mid_wvalid;
    prev_wready = mid_wready;
    prev_bvalid = mid_bvalid;
    prev_bready = mid_bready;
    prev_bresp = mid_bresp;
    prev_arvalid = mid_arvalid;
    prev_arready = mid_arready;
    prev_rvalid = mid_rvalid;
    prev_rready = mid_rready;
    prev_rdata = mid_rdata;
    prev_rresp = mid_rresp;
    mid_phase = axi_phase;
    mid_awvalid = s_axi_awvalid;
    mid_awready = s_axi_awready;
    mid_wvalid = s_axi_wvalid;
    mid_wready = s_axi_wready;
    mid_bvalid = s_axi_bvalid;
    mid_bready = s_axi_bready;
    mid_bresp = s_axi_bresp;
    mid_arvalid = s_axi_arvalid;
    mid_arready = s_axi_arready;
    mid_rvalid = s_axi_rvalid;
    mid_rready = s_axi_rready;
    mid_rdata = s_axi_rdata;
    mid_rresp = s_axi_rresp;

    // Check the divider: it alternates, except for the set at a core reset release
    if (phase_known && core_acted) begin
      if ($isunknown(axi_phase)) begin
        fail("axi_phase unknown after reset");
      end
      if (phase_clear) begin
        if (axi_phase !== 1'b1) begin
          fail("axi_phase is not 1 in the cycle after core reset release edge 4");
        end
      end else if (axi_phase === prev_phase) begin
        fail("axi_phase did not toggle");
      end
    end

    // Count the AXI handshakes that a master counts at release edge 4
    if (phase_clear && prev_phase === 1'b0 &&
        ((prev_awvalid === 1'b1 && prev_awready === 1'b1) || (prev_wvalid === 1'b1 && prev_wready === 1'b1) ||
         (prev_arvalid === 1'b1 && prev_arready === 1'b1) || (prev_bvalid === 1'b1 && prev_bready === 1'b1) ||
         (prev_rvalid === 1'b1 && prev_rready === 1'b1))) begin
      release_handshakes = release_handshakes + 1;
      $display("[%0d] AXI handshake at core reset release edge 4 (aw %b%b w %b%b ar %b%b b %b%b r %b%b)", cycle,
               prev_awvalid, prev_awready, prev_wvalid, prev_wready, prev_arvalid, prev_arready, prev_bvalid,
               prev_bready, prev_rvalid, prev_rready);
    end

    // Take every core_clk edge that ends a cycle with axi_phase 0 as an axi_clk edge
    // The first edge has no sampled cycle before it, so it is not counted.
    if (phase_sampled && prev_phase === 1'b0) begin
      axi_rises = axi_rises + 1;
      edge_time = $realtime - core_period / 2.0;

      // Count axi_clk edges after each change of axi_rst_n
      if (edge_time >= axi_fall_time + 0.1 && axi_fall_edges < 1000000) begin
        axi_fall_edges = axi_fall_edges + 1;
      end
      if (axi_rise_time > axi_fall_time && edge_time >= axi_rise_time + 0.1 && axi_rise_edges < 1000000) begin
        axi_rise_edges = axi_rise_edges + 1;
      end
      // Allow one edge more for the reset held from power-up, which has no
      // falling edge, so its synchronizer clears only at the first edge.
      if (axi_fall_edges == (axi_power_up ? 3 : 2)) begin
        axi_out_low = 1'b1;
        aw_pending = 1'b0;
        w_pending = 1'b0;
        ar_pending = 1'b0;
      end
      if (axi_rise_time > axi_fall_time && axi_rise_edges == 4) begin
        axi_out_low = 1'b0;
      end
      axi_zone = axi_rst_n !== 1'b1 || axi_out_low || axi_fall_edges < (axi_power_up ? 3 : 2);

      // Check the handshake rules at this axi_clk edge
      if (!axi_zone) begin
        if (prev_bvalid === 1'b1 && prev_bready !== 1'b1 && (mid_bvalid !== 1'b1 || mid_bresp !== prev_bresp)) begin
          fail("s_axi_bvalid or s_axi_bresp changed before the response was accepted");
        end
        if (prev_rvalid === 1'b1 && prev_rready !== 1'b1 &&
            (mid_rvalid !== 1'b1 || mid_rdata !== prev_rdata || mid_rresp !== prev_rresp)) begin
          fail("s_axi_rvalid, s_axi_rdata or s_axi_rresp changed before the data were accepted");
        end
        if (prev_bvalid === 1'b1 && prev_bready === 1'b1) begin
          aw_pending = 1'b0;
          w_pending = 1'b0;
        end
        if (prev_rvalid === 1'b1 && prev_rready === 1'b1) begin
          ar_pending = 1'b0;
        end
        if (prev_awvalid === 1'b1 && prev_awready === 1'b1) begin
          if (aw_pending) begin
            fail("second write address accepted before the write response");
          end
          aw_pending = 1'b1;
        end
        if (prev_wvalid === 1'b1 && prev_wready === 1'b1) begin
          if (w_pending) begin
            fail("second write data accepted before the write response");
          end
          w_pending = 1'b1;
        end
        if (prev_arvalid === 1'b1 && prev_arready === 1'b1) begin
          if (ar_pending) begin
            fail("second read address accepted before the read data");
          end
          ar_pending = 1'b1;
        end
        if (aw_pending && mid_awready !== 1'b0) begin
          fail("s_axi_awready high while a write is open");
        end
        if (w_pending && mid_wready !== 1'b0) begin
          fail("s_axi_wready high while a write is open");
        end
        if (ar_pending && mid_arready !== 1'b0) begin
          fail("s_axi_arready high while a read is open");
        end
        if (mid_bvalid === 1'b1 && !(aw_pending && w_pending)) begin
          fail("s_axi_bvalid without an accepted write");
        end
        if (mid_rvalid === 1'b1 && !ar_pending) begin
          fail("s_axi_rvalid without an accepted read");
        end
      end
    end

    // Check the AXI outputs in reset and for unknowns
    if (axi_out_low && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
                        s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
      fail($sformatf("AXI ready or valid output high while the AXI side is in reset (aw %b w %b ar %b b %b r %b, edges after release %0d, after assertion %0d, fall %0.3f rise %0.3f now %0.3f)", s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, axi_rise_edges, axi_fall_edges, axi_fall_time, axi_rise_time, $realtime));
    end
    if (axi_fall_edges >= 2 && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      fail("AXI control output unknown after reset");
    end
    phase_sampled = 1'b1;
  end

  // Master
  int unsigned last_write_cycle = 0;
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  logic [1:0]  write_resp;
  int unsigned write_cycle;
  int unsigned read_cycle;
  int          write_behind;
  bit          axi_lost_flag;

  // Update and sample at the edges that end a cycle with axi_phase 0, as a
  // master with the enable axi_phase == 0 does
  function automatic bit axi_rise();
    return mid_phase === 1'b0;
  endfunction

  function automatic int ctrl_carrier(input logic [15:0] address);
    if (address >= CARRIER_BASE && address < CARRIER_BASE + 8 * CARRIER_STRIDE && address[5:0] == 6'h00) begin
      return int'((address - CARRIER_BASE) / CARRIER_STRIDE);
    end
    return -1;
  endfunction

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Run one write, one read, or both at once; flags and delays as in the case file
  task automatic axi_transfer(input bit do_write, input bit do_read, input logic [7:0] flags,
                              input logic [15:0] write_address, input logic [31:0] write_data,
                              input logic [3:0] strobe, input int lag, input int bready_delay,
                              input logic [15:0] read_address, input int rready_delay, input int write_at);
    int  rises;
    int  aw_at;
    int  w_at;
    bit  aw_done;
    bit  w_done;
    bit  b_done;
    bit  ar_done;
    bit  r_done;
    int  write_rise;
    int  read_rise;
    int unsigned start;
    int  carrier;

    rises = 0;
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    write_rise = -1;
    read_rise = -1;
    axi_lost_flag = 1'b0;
    write_behind = 0;
    aw_at = write_at + ((flags & AXI_W_FIRST) ? lag : 0);
    w_at = write_at + ((flags & AXI_AW_FIRST) ? lag : 0);
    carrier = do_write ? ctrl_carrier(write_address) : -1;

    if (flags & AXI_START_PHASE0) begin
      while (axi_phase !== 1'b0) begin
        step();
      end
    end
    if (carrier >= 0) begin
      en_busy[carrier] = 1'b1;
    end
    if (do_write) begin
      s_axi_awaddr = write_address;
      s_axi_wdata = write_data;
      s_axi_wstrb = strobe;
      s_axi_awvalid = aw_at == 0;
      s_axi_wvalid = w_at == 0;
    end
    if (do_read) begin
      s_axi_araddr = read_address;
      s_axi_arvalid = 1'b1;
    end
    start = cycle;

    while (!(b_done && r_done)) begin
      step();
      if (axi_rst_n !== 1'b1) begin
        axi_idle();
        if (!(flags & AXI_MAY_LOSE)) begin
          fail($sformatf("AXI access to %h lost to an AXI reset", do_write ? write_address : read_address));
        end
        $display("[%0d] AXI access lost to the AXI reset, as allowed", cycle);
        while (axi_rst_n !== 1'b1) begin
          step();
        end
        axi_lost_flag = 1'b1;
        return;
      end
      if (cycle > start + 4000) begin
        fail($sformatf("AXI access to %h not answered within 4000 cycles", do_write ? write_address : read_address));
      end
      if (!axi_rise()) begin
        continue;
      end
      rises = rises + 1;

      // Handshakes at this axi_clk edge
      if (!aw_done && mid_awvalid && mid_awready) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (!w_done && mid_wvalid && mid_wready) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (do_write && aw_done && w_done && write_rise < 0) begin
        write_rise = rises;
        write_cycle = cycle;
        last_write_cycle = cycle;
        if (carrier >= 0 && ctrl_plan_valid[carrier]) begin
          if (write_cycle != ctrl_planned[carrier]) begin
            fail($sformatf("CTRL%0d write accepted at %0d, its stream planned %0d", carrier, write_cycle,
                           ctrl_planned[carrier]));
          end
          ctrl_plan_valid[carrier] = 1'b0;
        end
      end
      if (!ar_done && mid_arvalid && mid_arready) begin
        ar_done = 1'b1;
        s_axi_arvalid = 1'b0;
        read_rise = rises;
        read_cycle = cycle;
      end
      if (!b_done && mid_bvalid && mid_bready) begin
        b_done = 1'b1;
        s_axi_bready = 1'b0;
        write_resp = mid_bresp;
      end
      if (!r_done && mid_rvalid && mid_rready) begin
        r_done = 1'b1;
        s_axi_rready = 1'b0;
        read_data = mid_rdata;
        read_resp = mid_rresp;
      end

      // Raise what is due
      if (!aw_done && rises >= aw_at) begin
        s_axi_awvalid = 1'b1;
      end
      if (!w_done && rises >= w_at) begin
        s_axi_wvalid = 1'b1;
      end
      if (!b_done && write_rise >= 0 && rises >= write_rise + bready_delay) begin
        s_axi_bready = 1'b1;
      end
      if (!r_done && read_rise >= 0 && rises >= read_rise + rready_delay) begin
        s_axi_rready = 1'b1;
      end
    end
    write_behind = write_rise - read_rise;

    if (carrier >= 0) begin
      en_busy[carrier] = 1'b0;
      if (write_resp == 2'b00) begin
        en_state[carrier] = write_data[0];
        en_time[carrier] = write_cycle;
      end
    end
  endtask

  function automatic bit resp_allowed(input logic [7:0] mask, input logic [1:0] resp);
    return mask[resp];
  endfunction

  task automatic check_read(input logic [15:0] address, input logic [31:0] expect_data, input logic [31:0] mask,
                            input logic [7:0] resp_mask, input bit alt_valid, input logic [31:0] alternative);
    if (!resp_allowed(resp_mask, read_resp)) begin
      fail($sformatf("read of %h answered %0d, allowed mask %b", address, read_resp, resp_mask));
    end
    if (read_resp != 2'b00) begin
      if (read_data !== 32'h0) begin
        fail($sformatf("read of %h answered %0d with data %h, not 0", address, read_resp, read_data));
      end
    end else if (((read_data ^ expect_data) & mask) != 0 &&
                 !(alt_valid && ((read_data ^ alternative) & mask) == 0)) begin
      if (alt_valid) begin
        fail($sformatf("read of %h gave %h, expected %h or %h (mask %h)", address, read_data, expect_data,
                       alternative, mask));
      end else begin
        fail($sformatf("read of %h gave %h, expected %h (mask %h)", address, read_data, expect_data, mask));
      end
    end
  endtask

  initial begin : axi_master
    int unsigned pc;
    logic [63:0] op;
    logic [63:0] extra;
    logic [63:0] third;
    int unsigned reference;
    int          carrier_index;
    bit          matched;

    wait (loaded);
    pc = program_words[16 + THREAD_AXI][31:0];
    wait_cycle(1, "AXI thread");
    forever begin
      op = program_words[pc];
      if (op[63:56] == OP_END) begin
        break;
      end
      extra = program_words[pc + 1];
      third = program_words[pc + 2];
      case (op[63:56])
        OP_WAIT: begin
          wait_cycle(op[31:0], "AXI thread");
          pc = pc + 1;
        end
        OP_WRITE: begin
          axi_transfer(1'b1, 1'b0, op[55:48], op[47:32], op[31:0], extra[55:52], extra[47:40], extra[39:32], 16'h0, 0, 0);
          if (!axi_lost_flag && !resp_allowed(extra[63:56], write_resp)) begin
            fail($sformatf("write of %h to %h answered %0d, allowed mask %b", op[31:0], op[47:32], write_resp,
                           extra[63:56]));
          end
          pc = pc + 2;
        end
        OP_READ: begin
          axi_transfer(1'b0, 1'b1, op[55:48], 16'h0, 32'h0, 4'h0, 0, 0, op[47:32], third[47:40], 0);
          if (axi_lost_flag) begin
            // nothing to check
          end else if (op[55:48] & AXI_ALT_IF_DROPPED) begin
            // Expect the alternative exactly when the carrier's last RE was refused
            carrier_index = ctrl_carrier({op[47:38], 6'h00});
            if (carrier_index < 0) begin
              fail($sformatf("read of %h marked for a refused RE is not a carrier register", op[47:32]));
            end
            check_read(op[47:32], last_dropped[carrier_index] ? third[31:0] : op[31:0], extra[31:0], extra[63:56],
                       1'b0, 32'h0);
          end else begin
            check_read(op[47:32], op[31:0], extra[31:0], extra[63:56], third[32], third[31:0]);
          end
          pc = pc + 3;
        end
        OP_POLL: begin
          reference = (op[55:48] & AXI_FROM_LAST_WRITE) ? last_write_cycle : cycle;
          matched = 1'b0;
          while (!matched) begin
            axi_transfer(1'b0, 1'b1, 8'h0, 16'h0, 32'h0, 4'h0, 0, 0, op[47:32], 0, 0);
            if (read_resp != 2'b00) begin
              fail($sformatf("poll of %h answered %0d", op[47:32], read_resp));
            end
            matched = (read_data & extra[31:0]) == (op[31:0] & extra[31:0]);
            if (!matched && read_cycle > reference + extra[63:32]) begin
              fail($sformatf("%h still %h at %0d cycles, expected %h under mask %h", op[47:32], read_data,
                             read_cycle - reference, op[31:0], extra[31:0]));
            end
          end
          pc = pc + 2;
        end
        OP_RW_SAME: begin
          // The write is performed in the cycle after its acceptance and the read samples in the second cycle
          // after its own, so the read sees the old value only when the write is accepted one or more edges later
          axi_transfer(1'b1, 1'b1, 8'h0, op[47:32], op[31:0], 4'hF, 0, 0, op[47:32], 0, extra[39:32]);
          if (write_resp != 2'b00 || read_resp != 2'b00) begin
            fail($sformatf("read and write of %h answered %0d and %0d", op[47:32], read_resp, write_resp));
          end
          if (write_behind >= 1 && read_data !== extra[31:0]) begin
            fail($sformatf("read of %h with the write accepted %0d edges later gave %h, not the old value %h",
                           op[47:32], write_behind, read_data, extra[31:0]));
          end
          if (write_behind < 1 && read_data !== op[31:0]) begin
            fail($sformatf("read of %h with the write accepted %0d edges later gave %h, not the new value %h",
                           op[47:32], write_behind, read_data, op[31:0]));
          end
          $display("[%0d] read and write of %h, write accepted %0d edges after the read, read %h", cycle, op[47:32],
                   write_behind, read_data);
          pc = pc + 2;
        end
        OP_NOTE: begin
          $display("[%0d] %s", cycle, note_text(pc + 1, op[47:32]));
          pc = pc + 1 + op[47:32];
        end
        default: begin
          fail($sformatf("bad AXI opcode %h at %0d", op[63:56], pc));
        end
      endcase
    end
    axi_done = 1'b1;
  end
