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
            wait_cycle(op[31:0], who);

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
              end
              step();
            end
            re_valid[k] = 1'b0;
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
