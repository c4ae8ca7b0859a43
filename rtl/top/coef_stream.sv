// Coefficient stream and table access

module coef_stream (
  input  logic                clk,
  input  logic                rst_n,

  // Filter index from the metric engine
  input  logic                slot_write,
  input  logic [2:0]          slot_carrier,
  input  logic [7:0]          slot_index,

  // Output entries
  input  logic                port_valid,
  output logic                beat_valid,
  output logic [255:0]        beat_data,
  output logic [2:0]          beat_carrier,
  output logic                beat_set,

  // Table access from the registers
  input  logic                tbl_req,
  input  logic [7:0]          tbl_index,
  input  logic                tbl_table,
  input  logic                tbl_write,
  input  logic [255:0]        tbl_data,
  output logic                tbl_done,
  output logic [255:0]        tbl_word,

  // Table ports
  output logic [1:0]          table_ce,
  output logic [1:0]          table_we,
  output logic [7:0]          table_addr,
  output logic [255:0]        table_wdata,
  input  logic [1:0][255:0]   table_rdata,

  output logic                busy
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_CAPTURE,
    ACCESS_DONE
  } access_state_t;

  logic [7:0]       pending;
  logic [7:0][7:0]  pending_index;
  logic [7:0]       after_last;
  logic [7:0]       after_pick;
  logic [7:0]       pick;
  logic [2:0]       pick_carrier;
  logic [7:0]       pick_index;

  logic             second_due;
  logic [2:0]       serve_carrier;
  logic [7:0]       serve_index;
  logic             room;
  logic             read_issue;
  logic             read_start;
  logic [7:0]       read_addr;

  access_state_t    access_state;
  logic [7:0]       access_index;
  logic             access_table;
  logic             access_write;
  logic             access_go;

  // Pick the next pending carrier after the last one served
  rr_pick u_pick (
    .request     (pending),
    .after_last  (after_last),
    .grant       (pick),
    .index       (pick_carrier),
    .after_grant (after_pick)
  );

  always_comb begin
    pick_index = '0;
    for (int k = 0; k < 8; k++) begin
      pick_index = pick_index | (pending_index[k] & {8{pick[k]}});
    end
  end

  // Issue a read only into a free port register, counting the read in flight
  // Reads are therefore never issued in two cycles in a row, so a table access
  // waits one cycle at most.
  assign room = !port_valid && !beat_valid;
  assign read_issue = (second_due || (|pending)) && room;
  assign read_start = read_issue && !second_due;
  assign read_addr = second_due ? serve_index : pick_index;

  // Keep one pending index per carrier
  // A newer index replaces one whose reads have not started. An index written
  // in the cycle its carrier starts stays pending behind it.
  for (genvar k = 0; k < 8; k++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[k] <= 1'b0;
      end else if (slot_write && slot_carrier == 3'(k)) begin
        pending[k] <= 1'b1;
      end else if (read_start && pick[k]) begin
        pending[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_write && slot_carrier == 3'(k)) begin
        pending_index[k] <= slot_index;
      end
    end
  end

  // Serve a carrier with table 0, then table 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
      second_due <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      if (read_start) begin
        after_last <= after_pick;
      end
      second_due <= read_start || (second_due && !read_issue);
      beat_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      serve_carrier <= pick_carrier;
      serve_index <= pick_index;
    end
    if (read_issue) begin
      beat_set <= second_due;
      beat_carrier <= second_due ? serve_carrier : pick_carrier;
    end
  end

  // Take the read data in the cycle after the read
  assign beat_data = beat_set ? table_rdata[1] : table_rdata[0];

  // Run a table access in a gap between coefficient reads
  assign access_go = access_state == ACCESS_WAIT && !read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (tbl_req) begin
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (access_go && access_write) begin
            access_state <= ACCESS_DONE;
          end else if (access_go) begin
            access_state <= ACCESS_CAPTURE;
          end
        end
        ACCESS_CAPTURE: begin
          access_state <= ACCESS_DONE;
        end
        default: begin
          if (!tbl_req) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Latch the request and stage the word beside the tables
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE && tbl_req) begin
      access_index <= tbl_index;
      access_table <= tbl_table;
      access_write <= tbl_write;
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE && tbl_req && tbl_write) begin
      tbl_word <= tbl_data;
    end else if (access_state == ACCESS_CAPTURE) begin
      tbl_word <= access_table ? table_rdata[1] : table_rdata[0];
    end
  end

  // Flag the finished access from a register of its own
  // tbl_done crosses to the axi_clk register file, so it is set together with
  // the DONE state instead of being decoded from the state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_done <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_WAIT: begin
          tbl_done <= access_go && access_write;
        end
        ACCESS_CAPTURE: begin
          tbl_done <= 1'b1;
        end
        ACCESS_DONE: begin
          tbl_done <= tbl_req;
        end
        default: begin
          tbl_done <= 1'b0;
        end
      endcase
    end
  end

  // Drive the table ports
  assign table_ce[0] = (read_issue && !second_due) || (access_go && !access_table);
  assign table_ce[1] = (read_issue && second_due) || (access_go && access_table);
  assign table_we[0] = access_go && access_write && !access_table;
  assign table_we[1] = access_go && access_write && access_table;
  assign table_addr = access_go ? access_index : read_addr;
  assign table_wdata = tbl_word;

  // Hold the gate open while work remains
  // A waiting table request opens the gate through its own register in the
  // gate control, so tbl_req itself stays out of this term.
  assign busy = (|pending) || second_due || beat_valid || port_valid || access_state != ACCESS_IDLE;

endmodule
