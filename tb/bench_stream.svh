// RE stream drivers

  for (genvar k = 0; k < 8; k++) begin : g_stream
    initial begin
      int unsigned pc;
      logic [63:0] op;
      logic [63:0] extra;
      int unsigned n_re;
      int unsigned gap;
      int unsigned address;
      int unsigned j;
      int unsigned run;
      int unsigned last;
      int unsigned burst_slot;
      int unsigned launch;
      int unsigned begin_cycle;
      int unsigned lead;
      int          offset;
      bit          refused;
      string       who;

      who = $sformatf("carrier %0d stream", k);
      wait (loaded);
      pc = program_words[16 + THREAD_STREAM + k][31:0];
      wait_cycle(1, who);
      forever begin
        op = program_words[pc];
        if (op[63:56] == OP_END) begin
          break;
        end
        case (op[63:56])
          OP_STROBE: begin
            wait_cycle(op[31:0], who);
            re_sos[k] = 1'b1;
            step();
            re_sos[k] = 1'b0;
            pc = pc + 1;
          end
          OP_SYMBOL: begin
            extra = program_words[pc + 1];
            n_re = extra[63:48];
            gap = extra[47:40];
            address = extra[31:0];
            burst_slot = op[47:32] % BURST_SLOTS;
            offset = int'($signed(extra[39:32]));
            begin_cycle = op[31:0];

            // Time the strobe or the last RE from the next CTRL write of this carrier. The write
            // is launched in the first cycle from op[31:0] on with axi_phase 0, accepted at the
            // edge that ends it and performed at the next axi_clk edge E.
            if (op[55:48] & (SYM_CTRL_LAST | SYM_CTRL_STROBE)) begin
              lead = (op[55:48] & SYM_CTRL_LAST) ? n_re + 24 : 24;
              wait_cycle(op[31:0] - lead, who);
              if ($isunknown(axi_phase)) begin
                fail($sformatf("%s: axi_phase unknown where a CTRL write is planned", who));
              end
              launch = op[31:0];
              if ((axi_phase ^ 1'((launch - cycle) & 1)) !== 1'b0) begin
                launch = launch + 1;
              end
              ctrl_planned[k] = launch + 1;
              ctrl_plan_valid[k] = 1'b1;
              begin_cycle = launch + 3 + offset;
              if (op[55:48] & SYM_CTRL_LAST) begin
                begin_cycle = begin_cycle - n_re;
              end
              $display("[%0d] carrier %0d burst %0d: %s planned in cycle E%s%0d, E = %0d", cycle, k, op[47:32],
                       (op[55:48] & SYM_CTRL_LAST) ? "last RE" : "strobe", offset < 0 ? "-" : "+",
                       offset < 0 ? -offset : offset, launch + 3);
            end
            wait_cycle(begin_cycle, who);

            // Strobe one cycle ahead of the first RE
            if (!(op[55:48] & SYM_NO_STROBE)) begin
              re_sos[k] = 1'b1;
              re_valid[k] = (op[55:48] & SYM_VALID_AT_STROBE) != 0;
              re_data[k] = 44'h5A5_A5A5_A5A5;
              step();
              re_sos[k] = 1'b0;
            end

            // Send the REs, with one idle cycle after every gap transfers
            j = 0;
            run = 0;
            last = cycle;
            refused = 1'b0;
            while (j < n_re) begin
              if (gap != 0 && run == gap) begin
                re_valid[k] = 1'b0;
                run = 0;
                step();
                continue;
              end
              re_valid[k] = 1'b1;
              re_data[k] = library_words[address + j];
              if (re_ready[k] === 1'b1) begin
                last = cycle;
                j = j + 1;
                run = run + 1;
              end else if (op[55:48] & SYM_GIVE_UP) begin
                refused = 1'b1;
              end
              step();
              if (refused) begin
                break;
              end
            end
            re_valid[k] = 1'b0;

            // Report where the symbol ended and whether the port took it whole
            if (op[55:48] & (SYM_CTRL_LAST | SYM_GIVE_UP)) begin
              if (refused) begin
                $display("[%0d] carrier %0d burst %0d: RE %0d refused in cycle %0d, rest of the symbol dropped", cycle,
                         k, op[47:32], j, cycle - 1);
              end else begin
                $display("[%0d] carrier %0d burst %0d: last RE taken in cycle %0d", cycle, k, op[47:32], last);
              end
            end
            if (op[55:48] & SYM_IF_TAKEN) begin
              burst_dropped[k][burst_slot] = refused;
              last_dropped[k] = refused;
              if (refused) begin
                dropped_count = dropped_count + 1;
              end else begin
                taken_count = taken_count + 1;
              end
            end
            if (op[55:48] & SYM_LAST) begin
              end_cycle[k][burst_slot] = last;
              end_known[k][burst_slot] = 1'b1;
            end
            pc = pc + 2;
          end
          default: begin
            fail($sformatf("bad stream opcode %h at %0d", op[63:56], pc));
          end
        endcase
      end
      stream_done[k] = 1'b1;
    end
  end
