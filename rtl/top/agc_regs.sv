// AXI4-Lite register file

module agc_regs
  import agc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // AXI4-Lite slave
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [15:0]         s_axi_awaddr,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  output logic [1:0]          s_axi_bresp,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  input  logic [15:0]         s_axi_araddr,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,

  // Core state, read on axi_clk
  input  logic                core_in_reset,
  input  logic [7:0][15:0]    sts_bursts,
  input  logic [7:0][15:0]    sts_abandoned,
  input  logic [7:0][15:0]    sts_saturated,
  input  logic [7:0][39:0]    dfe_word,
  input  logic [7:0][23:0]    power_held,

  // Configuration
  output logic [7:0]          ctrl_en,
  output logic [7:0]          ctrl_window,
  output logic [8:0]          gate_force,
  output logic [6:0][15:0]    th_ds,
  output logic [6:0][15:0]    th_dop,
  output logic [2:0][15:0]    th_snr,
  output lane_cfg_t [7:0]     lane_cfg,

  // Table access
  output logic                tbl_req,
  output logic [7:0]          tbl_index,
  output logic                tbl_table,
  output logic                tbl_write,
  output logic [255:0]        tbl_data,
  input  logic                tbl_done,
  input  logic [255:0]        tbl_word
);

  localparam logic [31:0] ID_VALUE = 32'h41474301;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // Reset value of both groups: NORM_SHIFT 4, KF 0x40, KT 0x40, KI 0x10,
  // KP 0x40, TARGET 0x8000, CINIT 0, SPACING 4, 10, 4 and SYMS 4
  localparam lane_cfg_t CFG_RESET = {4'd4, 8'h40, 8'h40, 8'h10, 8'h40, 16'h8000, 124'd0, 4'd4, 4'd10, 4'd4, 3'd4};

  // Global word addresses
  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_STATUS = 6'd1;
  localparam logic [5:0] WORD_GATE_FORCE = 6'd2;
  localparam logic [5:0] WORD_TBL_CTRL = 6'd32;

  // Carrier register offsets
  localparam logic [3:0] OFS_CTRL = 4'd0;
  localparam logic [3:0] OFS_COMMIT = 4'd1;
  localparam logic [3:0] OFS_BURST = 4'd2;
  localparam logic [3:0] OFS_AGC = 4'd3;
  localparam logic [3:0] OFS_LOOPS = 4'd4;
  localparam logic [3:0] OFS_STAT_BURSTS = 4'd9;
  localparam logic [3:0] OFS_STAT_SAT = 4'd10;
  localparam logic [3:0] OFS_STAT_DFE_LO = 4'd11;
  localparam logic [3:0] OFS_STAT_DFE_HI = 4'd12;
  localparam logic [3:0] OFS_STAT_POWER = 4'd13;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ADDR,
    READ_DATA,
    READ_RESP
  } read_state_t;

  logic              accepting;
  logic              aw_held;
  logic              w_held;
  logic [15:2]       write_addr;
  logic              write_global;
  logic              write_carrier;
  logic [2:0]        write_lane;
  logic [5:0]        write_word;
  logic [3:0]        write_offset;
  logic              write_mapped;
  logic [31:0]       write_data;
  logic              write_strobe_ok;
  logic              b_pending;
  logic [1:0]        b_resp;
  logic              write_perform;
  logic              write_ok;
  logic              write_allowed;
  logic [1:0]        write_resp;

  read_state_t       read_state;
  logic [15:2]       read_addr;
  logic              read_global;
  logic              read_carrier;
  logic [2:0]        read_lane;
  logic [5:0]        read_word;
  logic [3:0]        read_offset;
  logic              read_mapped;
  logic              read_core_status;
  logic [31:0]       read_data;
  logic [1:0]        read_resp;
  logic [31:0]       read_value;
  logic [1:0]        read_value_resp;

  logic              tbl_busy;
  logic              tbl_read_op;
  logic [7:0][31:0]  tbl_data_words;

  lane_cfg_t [7:0]   shadow;
  lane_cfg_t [7:0]   active;
  lane_cfg_t         read_shadow;

  logic [31:0]       stat_bursts_pick;
  logic [15:0]       stat_sat_pick;
  logic [39:0]       stat_dfe_pick;
  logic [23:0]       stat_power_pick;

  // Decode the held addresses
  reg_decode u_write_decode (
    .addr        (write_addr),
    .global_hit  (write_global),
    .carrier_hit (write_carrier),
    .carrier     (write_lane),
    .word        (write_word),
    .offset      (write_offset),
    .mapped      (write_mapped)
  );

  reg_decode u_read_decode (
    .addr        (read_addr),
    .global_hit  (read_global),
    .carrier_hit (read_carrier),
    .carrier     (read_lane),
    .word        (read_word),
    .offset      (read_offset),
    .mapped      (read_mapped)
  );

  assign read_shadow = shadow[read_lane];
  assign read_core_status = read_carrier && read_offset >= OFS_STAT_BURSTS && read_offset <= OFS_STAT_POWER;

  // Open the slave one cycle after the reset releases
  // The outputs are also gated by the reset itself, so they fall in the first
  // cycle of the synchronized reset rather than one cycle later.
  always_ff @(posedge clk) begin
    accepting <= rst_n;
  end

  // Accept write address and data, in either order
  assign s_axi_awready = rst_n && accepting && !aw_held;
  assign s_axi_wready = rst_n && accepting && !w_held;
  assign s_axi_bvalid = rst_n && b_pending;
  assign s_axi_bresp = b_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_pending <= 1'b0;
    end else begin
      if (b_pending && s_axi_bready) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        b_pending <= 1'b0;
      end else begin
        if (s_axi_awvalid && s_axi_awready) begin
          aw_held <= 1'b1;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          w_held <= 1'b1;
        end
        if (write_perform) begin
          b_pending <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_addr <= s_axi_awaddr[15:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe_ok <= s_axi_wstrb == 4'hF;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_resp <= RESP_OKAY;
    end else if (write_perform) begin
      b_resp <= write_resp;
    end
  end

  // Check the write
  // Registers outside the table access never see the table state, so their
  // write enables use write_allowed and do not wait for tbl_done from the
  // core side.
  assign write_perform = aw_held && w_held && !b_pending;
  assign tbl_busy = tbl_req || tbl_done;
  assign write_allowed = write_mapped && write_strobe_ok;

  always_comb begin
    write_ok = 1'b1;
    write_resp = RESP_OKAY;
    if (!write_mapped) begin
      write_ok = 1'b0;
      write_resp = RESP_DECERR;
    end else if (!write_strobe_ok) begin
      write_ok = 1'b0;
      write_resp = RESP_SLVERR;
    end else if (write_global && write_word == WORD_TBL_CTRL && write_data[31] && (core_in_reset || tbl_busy)) begin
      write_ok = 1'b0;
      write_resp = RESP_SLVERR;
    end else if (write_global && write_word[5:3] == 3'b101 && tbl_busy) begin
      write_ok = 1'b0;
      write_resp = RESP_SLVERR;
    end
  end

  // Write the global registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_force <= '0;
      th_ds <= '1;
      th_dop <= '1;
      th_snr <= '1;
    end else if (write_perform && write_allowed && write_global) begin
      if (write_word == WORD_GATE_FORCE) begin
        gate_force <= write_data[8:0];
      end
      for (int i = 0; i < 4; i++) begin
        if (write_word == 6'(4 + i)) begin
          th_ds[2*i] <= write_data[15:0];
          if (i < 3) begin
            th_ds[2*i+1] <= write_data[31:16];
          end
        end
        if (write_word == 6'(8 + i)) begin
          th_dop[2*i] <= write_data[15:0];
          if (i < 3) begin
            th_dop[2*i+1] <= write_data[31:16];
          end
        end
      end
      if (write_word == 6'd12) begin
        th_snr[0] <= write_data[15:0];
        th_snr[1] <= write_data[31:16];
      end
      if (write_word == 6'd13) begin
        th_snr[2] <= write_data[15:0];
      end
    end
  end

  // Start a table access and follow it to completion
  // A core reset abandons the access, because the core side forgets it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_index <= '0;
      tbl_table <= 1'b0;
      tbl_write <= 1'b0;
    end else if (write_perform && write_ok && write_global && write_word == WORD_TBL_CTRL) begin
      tbl_index <= write_data[7:0];
      tbl_table <= write_data[8];
      tbl_write <= write_data[9];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req <= 1'b0;
      tbl_read_op <= 1'b0;
    end else if (core_in_reset) begin
      tbl_req <= 1'b0;
    end else if (write_perform && write_ok && write_global && write_word == WORD_TBL_CTRL && write_data[31]) begin
      tbl_req <= 1'b1;
      tbl_read_op <= !write_data[9];
    end else if (tbl_done) begin
      tbl_req <= 1'b0;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : gen_tbl_data
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tbl_data_words[j] <= '0;
      end else if (write_perform && write_ok && write_global && write_word == 6'(40 + j)) begin
        tbl_data_words[j] <= write_data;
      end else if (tbl_req && tbl_done && tbl_read_op && !core_in_reset) begin
        tbl_data_words[j] <= tbl_word[32*j +: 32];
      end
    end
  end

  assign tbl_data = tbl_data_words;

  // Write the carrier registers
  for (genvar k = 0; k < 8; k++) begin : gen_carrier
    logic carrier_write;
    logic carrier_rst_n;
    lane_cfg_t shadow_load;

    assign carrier_write = write_perform && write_allowed && write_carrier && write_lane == 3'(k);

    // Give each carrier a registered copy of the synchronized AXI reset
    // The shadow and active groups hold about 340 flops a carrier, and one
    // reset net to all of them crossed the die from the synchronizer. The
    // keep attribute stops synthesis from merging the eight equal flops.
    // The copy follows rst_n one edge later; the AXI reset lasts at least
    // four edges and the first write can be performed only after that, so
    // both groups still load their reset value and miss no write.
    (* keep *)
    always_ff @(posedge clk) begin
      carrier_rst_n <= rst_n;
    end

    // Form the shadow load value, which is the reset value in reset
    // Sharing the reset term within the carrier leaves each flop a plain load.
    always_comb begin
      if (carrier_rst_n) begin
        shadow_load.symbols = write_data[2:0];
        shadow_load.spacing = write_data[15:4];
        shadow_load.norm_shift = write_data[19:16];
        shadow_load.target = write_data[15:0];
        shadow_load.kp = write_data[23:16];
        shadow_load.ki = write_data[31:24];
        shadow_load.kt = write_data[7:0];
        shadow_load.kf = write_data[15:8];
        shadow_load.cinit = {4{write_data[30:0]}};
      end else begin
        shadow_load = CFG_RESET;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctrl_en[k] <= 1'b0;
        ctrl_window[k] <= 1'b0;
      end else if (carrier_write && write_offset == OFS_CTRL) begin
        ctrl_en[k] <= write_data[0];
        ctrl_window[k] <= write_data[1];
      end
    end

    always_ff @(posedge clk) begin
      if (!carrier_rst_n || (carrier_write && write_offset == OFS_BURST)) begin
        shadow[k].symbols <= shadow_load.symbols;
        shadow[k].spacing <= shadow_load.spacing;
        shadow[k].norm_shift <= shadow_load.norm_shift;
      end
    end

    always_ff @(posedge clk) begin
      if (!carrier_rst_n || (carrier_write && write_offset == OFS_AGC)) begin
        shadow[k].target <= shadow_load.target;
        shadow[k].kp <= shadow_load.kp;
        shadow[k].ki <= shadow_load.ki;
      end
    end

    always_ff @(posedge clk) begin
      if (!carrier_rst_n || (carrier_write && write_offset == OFS_LOOPS)) begin
        shadow[k].kt <= shadow_load.kt;
        shadow[k].kf <= shadow_load.kf;
      end
    end

    for (genvar s = 0; s < 4; s++) begin : gen_cinit
      always_ff @(posedge clk) begin
        if (!carrier_rst_n || (carrier_write && write_offset == 4'(5 + s))) begin
          shadow[k].cinit[s] <= shadow_load.cinit[s];
        end
      end
    end

    // Copy the whole group on a commit
    // The active group also loads during the reset, which lasts at least two
    // edges, so it takes the shadow's reset value without a reset of its own.
    always_ff @(posedge clk) begin
      if (!carrier_rst_n || (carrier_write && write_offset == OFS_COMMIT && write_data[0])) begin
        active[k] <= shadow[k];
      end
    end
  end

  assign lane_cfg = active;

  // Accept one read at a time
  assign s_axi_arready = rst_n && accepting && read_state == READ_IDLE;
  assign s_axi_rvalid = rst_n && read_state == READ_RESP;
  assign s_axi_rdata = read_data;
  assign s_axi_rresp = read_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (s_axi_arvalid && s_axi_arready) begin
            read_state <= READ_ADDR;
          end
        end
        READ_ADDR: begin
          read_state <= READ_DATA;
        end
        READ_DATA: begin
          read_state <= READ_RESP;
        end
        default: begin
          if (s_axi_rready) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_addr <= s_axi_araddr[15:2];
    end
  end

  // Take the carrier's core status across in the first cycle
  always_ff @(posedge clk) begin
    if (read_state == READ_ADDR) begin
      stat_bursts_pick <= {sts_abandoned[read_lane], sts_bursts[read_lane]};
      stat_sat_pick <= sts_saturated[read_lane];
      stat_dfe_pick <= dfe_word[read_lane];
      stat_power_pick <= power_held[read_lane];
    end
  end

  // Select the register in the second cycle
  always_comb begin
    read_value = '0;
    read_value_resp = RESP_OKAY;
    if (!read_mapped) begin
      read_value_resp = RESP_DECERR;
    end else if (read_core_status && core_in_reset) begin
      read_value_resp = RESP_SLVERR;
    end else if (read_global) begin
      case (read_word)
        WORD_ID: begin
          read_value = ID_VALUE;
        end
        WORD_STATUS: begin
          read_value = {30'd0, tbl_busy, core_in_reset};
        end
        WORD_GATE_FORCE: begin
          read_value = {23'd0, gate_force};
        end
        6'd4: begin
          read_value = {th_ds[1], th_ds[0]};
        end
        6'd5: begin
          read_value = {th_ds[3], th_ds[2]};
        end
        6'd6: begin
          read_value = {th_ds[5], th_ds[4]};
        end
        6'd7: begin
          read_value = {16'd0, th_ds[6]};
        end
        6'd8: begin
          read_value = {th_dop[1], th_dop[0]};
        end
        6'd9: begin
          read_value = {th_dop[3], th_dop[2]};
        end
        6'd10: begin
          read_value = {th_dop[5], th_dop[4]};
        end
        6'd11: begin
          read_value = {16'd0, th_dop[6]};
        end
        6'd12: begin
          read_value = {th_snr[1], th_snr[0]};
        end
        6'd13: begin
          read_value = {16'd0, th_snr[2]};
        end
        WORD_TBL_CTRL: begin
          read_value = {22'd0, tbl_write, tbl_table, tbl_index};
        end
        default: begin
          read_value = tbl_data_words[read_word[2:0]];
        end
      endcase
    end else begin
      case (read_offset)
        OFS_CTRL: begin
          read_value = {30'd0, ctrl_window[read_lane], ctrl_en[read_lane]};
        end
        OFS_BURST: begin
          read_value = {12'd0, read_shadow.norm_shift, read_shadow.spacing, 1'b0, read_shadow.symbols};
        end
        OFS_AGC: begin
          read_value = {read_shadow.ki, read_shadow.kp, read_shadow.target};
        end
        OFS_LOOPS: begin
          read_value = {16'd0, read_shadow.kf, read_shadow.kt};
        end
        4'd5: begin
          read_value = {1'b0, read_shadow.cinit[0]};
        end
        4'd6: begin
          read_value = {1'b0, read_shadow.cinit[1]};
        end
        4'd7: begin
          read_value = {1'b0, read_shadow.cinit[2]};
        end
        4'd8: begin
          read_value = {1'b0, read_shadow.cinit[3]};
        end
        OFS_STAT_BURSTS: begin
          read_value = stat_bursts_pick;
        end
        OFS_STAT_SAT: begin
          read_value = {16'd0, stat_sat_pick};
        end
        OFS_STAT_DFE_LO: begin
          read_value = stat_dfe_pick[31:0];
        end
        OFS_STAT_DFE_HI: begin
          read_value = {24'd0, stat_dfe_pick[39:32]};
        end
        OFS_STAT_POWER: begin
          read_value = {8'd0, stat_power_pick};
        end
        default: begin
          read_value = '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_DATA) begin
      read_data <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_resp <= RESP_OKAY;
    end else if (read_state == READ_DATA) begin
      read_resp <= read_value_resp;
    end
  end

endmodule
