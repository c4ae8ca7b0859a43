// Columnar-AGC top

module columnar_agc
  import agc_pkg::*;
(
  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         axi_phase,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out,

  // Samples, carriers 0 to 7
  input  logic         smp_clk0,
  input  logic [47:0]  smp_data0,
  input  logic         smp_clk1,
  input  logic [47:0]  smp_data1,
  input  logic         smp_clk2,
  input  logic [47:0]  smp_data2,
  input  logic         smp_clk3,
  input  logic [47:0]  smp_data3,
  input  logic         smp_clk4,
  input  logic [47:0]  smp_data4,
  input  logic         smp_clk5,
  input  logic [47:0]  smp_data5,
  input  logic         smp_clk6,
  input  logic [47:0]  smp_data6,
  input  logic         smp_clk7,
  input  logic [47:0]  smp_data7,

  // RE streams, carriers 0 to 7
  input  logic         re_valid0,
  input  logic         re_sos0,
  input  logic [43:0]  re_data0,
  output logic         re_ready0,
  input  logic         re_valid1,
  input  logic         re_sos1,
  input  logic [43:0]  re_data1,
  output logic         re_ready1,
  input  logic         re_valid2,
  input  logic         re_sos2,
  input  logic [43:0]  re_data2,
  output logic         re_ready2,
  input  logic         re_valid3,
  input  logic         re_sos3,
  input  logic [43:0]  re_data3,
  output logic         re_ready3,
  input  logic         re_valid4,
  input  logic         re_sos4,
  input  logic [43:0]  re_data4,
  output logic         re_ready4,
  input  logic         re_valid5,
  input  logic         re_sos5,
  input  logic [43:0]  re_data5,
  output logic         re_ready5,
  input  logic         re_valid6,
  input  logic         re_sos6,
  input  logic [43:0]  re_data6,
  output logic         re_ready6,
  input  logic         re_valid7,
  input  logic         re_sos7,
  input  logic [43:0]  re_data7,
  output logic         re_ready7,

  // DFE words, carriers 0 to 7
  output logic         dfe_valid0,
  output logic [39:0]  dfe_word0,
  output logic         dfe_valid1,
  output logic [39:0]  dfe_word1,
  output logic         dfe_valid2,
  output logic [39:0]  dfe_word2,
  output logic         dfe_valid3,
  output logic [39:0]  dfe_word3,
  output logic         dfe_valid4,
  output logic [39:0]  dfe_word4,
  output logic         dfe_valid5,
  output logic [39:0]  dfe_word5,
  output logic         dfe_valid6,
  output logic [39:0]  dfe_word6,
  output logic         dfe_valid7,
  output logic [39:0]  dfe_word7,

  // Coefficient stream
  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [255:0] coef_data,
  output logic [2:0]   coef_carrier,
  output logic         coef_set,

  // AXI4-Lite
  input  logic         axi_rst_n,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  logic              core_clk_root;
  logic              axi_clk;
  logic [7:0]        smp_clk_root;
  logic              core_sync_rst_n;
  logic [7:0]        lane_rst_n;
  logic              core_logic_rst_n;
  logic              core_in_reset;
  logic              axi_sync_rst_n;
  logic [7:0]        lane_clk;
  logic              engine_clk;

  logic [7:0]        smp_clk_bus;
  logic [7:0][47:0]  smp_data_bus;
  logic [7:0][47:0]  smp_sample;
  logic [7:0]        re_sos_bus;
  logic [7:0]        re_ready_bus;
  logic [7:0]        dfe_valid_bus;
  logic [7:0][39:0]  dfe_word_bus;

  logic [7:0][23:0]  lane_power;
  logic [7:0]        lane_toggle;
  logic [7:0][23:0]  power_held;
  logic [7:0]        lane_dfe_valid;
  logic [7:0][39:0]  lane_dfe_word;
  logic [7:0]        lane_active;
  logic [7:0][15:0]  sts_bursts;
  logic [7:0][15:0]  sts_abandoned;
  logic [7:0][15:0]  sts_saturated;

  logic [7:0]        st_ce;
  logic [7:0]        st_we;
  logic [7:0][7:0]   st_addr;
  logic [7:0][127:0] st_wdata;
  logic [7:0][127:0] st_rdata;

  logic [7:0]        mt_req_valid;
  logic [7:0]        mt_req_ready;
  logic [7:0][3:0]   mt_req_tag;
  logic [7:0][31:0]  mt_req_re;
  logic [7:0][31:0]  mt_req_im;
  logic [7:0]        mt_rsp_valid;
  logic [3:0]        mt_rsp_tag;
  logic [15:0]       mt_rsp_level;
  logic [15:0]       mt_rsp_angle;

  logic [7:0]        ctrl_en;
  logic [7:0]        ctrl_window;
  logic [8:0]        gate_force;
  logic [7:0]        carrier_en;
  logic [7:0]        window_open;
  logic [7:0]        armed;
  logic [6:0][15:0]  th_ds;
  logic [6:0][15:0]  th_dop;
  logic [2:0][15:0]  th_snr;
  lane_cfg_t [7:0]   lane_cfg;

  logic              slot_write;
  logic [2:0]        slot_carrier;
  logic [7:0]        slot_index;
  logic              engine_busy;
  logic              stream_busy;

  logic              tbl_req;
  logic [7:0]        tbl_index;
  logic              tbl_table;
  logic              tbl_write;
  logic [255:0]      tbl_data;
  logic              tbl_done;
  logic [255:0]      tbl_word;
  logic [1:0]        table_ce;
  logic [1:0]        table_we;
  logic [7:0]        table_addr;
  logic [255:0]      table_wdata;
  logic [1:0][255:0] table_rdata;

  logic              beat_valid;
  logic [255:0]      beat_data;
  logic [2:0]        beat_carrier;
  logic              beat_set;

  // Gather the carrier ports
  assign smp_clk_bus = {smp_clk7, smp_clk6, smp_clk5, smp_clk4, smp_clk3, smp_clk2, smp_clk1, smp_clk0};
  assign smp_data_bus = {smp_data7, smp_data6, smp_data5, smp_data4, smp_data3, smp_data2, smp_data1, smp_data0};
  assign re_sos_bus = {re_sos7, re_sos6, re_sos5, re_sos4, re_sos3, re_sos2, re_sos1, re_sos0};

  // Spread the carrier outputs
  assign re_ready0 = re_ready_bus[0];
  assign re_ready1 = re_ready_bus[1];
  assign re_ready2 = re_ready_bus[2];
  assign re_ready3 = re_ready_bus[3];
  assign re_ready4 = re_ready_bus[4];
  assign re_ready5 = re_ready_bus[5];
  assign re_ready6 = re_ready_bus[6];
  assign re_ready7 = re_ready_bus[7];
  assign dfe_valid0 = dfe_valid_bus[0];
  assign dfe_valid1 = dfe_valid_bus[1];
  assign dfe_valid2 = dfe_valid_bus[2];
  assign dfe_valid3 = dfe_valid_bus[3];
  assign dfe_valid4 = dfe_valid_bus[4];
  assign dfe_valid5 = dfe_valid_bus[5];
  assign dfe_valid6 = dfe_valid_bus[6];
  assign dfe_valid7 = dfe_valid_bus[7];
  assign dfe_word0 = dfe_word_bus[0];
  assign dfe_word1 = dfe_word_bus[1];
  assign dfe_word2 = dfe_word_bus[2];
  assign dfe_word3 = dfe_word_bus[3];
  assign dfe_word4 = dfe_word_bus[4];
  assign dfe_word5 = dfe_word_bus[5];
  assign dfe_word6 = dfe_word_bus[6];
  assign dfe_word7 = dfe_word_bus[7];

  // Clock roots and resets
  clock_reset u_clock_reset (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .axi_rst_n        (axi_rst_n),
    .smp_clk          (smp_clk_bus),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .core_clk_root    (core_clk_root),
    .axi_clk          (axi_clk),
    .smp_clk_root     (smp_clk_root),
    .axi_phase        (axi_phase),
    .core_sync_rst_n  (core_sync_rst_n),
    .lane_rst_n       (lane_rst_n),
    .core_logic_rst_n (core_logic_rst_n),
    .core_in_reset    (core_in_reset),
    .axi_sync_rst_n   (axi_sync_rst_n)
  );

  // Regional gates
  gate_ctrl u_gate_ctrl (
    .clk             (core_clk_root),
    .rst_n           (core_logic_rst_n),
    .core_sync_rst_n (core_sync_rst_n),
    .scan_en         (scan_en),
    .ctrl_en         (ctrl_en),
    .ctrl_window     (ctrl_window),
    .gate_force      (gate_force),
    .re_sos          (re_sos_bus),
    .lane_active     (lane_active),
    .engine_busy     (engine_busy),
    .stream_busy     (stream_busy),
    .tbl_req         (tbl_req),
    .carrier_en      (carrier_en),
    .window_open     (window_open),
    .armed           (armed),
    .lane_clk        (lane_clk),
    .engine_clk      (engine_clk)
  );

  // Registers
  agc_regs u_regs (
    .clk           (axi_clk),
    .rst_n         (axi_sync_rst_n),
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
    .s_axi_rresp   (s_axi_rresp),
    .core_in_reset (core_in_reset),
    .sts_bursts    (sts_bursts),
    .sts_abandoned (sts_abandoned),
    .sts_saturated (sts_saturated),
    .dfe_word      (dfe_word_bus),
    .power_held    (power_held),
    .ctrl_en       (ctrl_en),
    .ctrl_window   (ctrl_window),
    .gate_force    (gate_force),
    .th_ds         (th_ds),
    .th_dop        (th_dop),
    .th_snr        (th_snr),
    .lane_cfg      (lane_cfg),
    .tbl_req       (tbl_req),
    .tbl_index     (tbl_index),
    .tbl_table     (tbl_table),
    .tbl_write     (tbl_write),
    .tbl_data      (tbl_data),
    .tbl_done      (tbl_done),
    .tbl_word      (tbl_word)
  );

  // Metric engine
  metric_engine u_engine (
    .clk          (engine_clk),
    .free_clk     (core_clk_root),
    .rst_n        (core_logic_rst_n),
    .req_valid    (mt_req_valid),
    .req_ready    (mt_req_ready),
    .req_tag      (mt_req_tag),
    .req_re       (mt_req_re),
    .req_im       (mt_req_im),
    .rsp_valid    (mt_rsp_valid),
    .rsp_tag      (mt_rsp_tag),
    .rsp_level    (mt_rsp_level),
    .rsp_angle    (mt_rsp_angle),
    .th_ds        (th_ds),
    .th_dop       (th_dop),
    .th_snr       (th_snr),
    .slot_write   (slot_write),
    .slot_carrier (slot_carrier),
    .slot_index   (slot_index),
    .busy         (engine_busy)
  );

  // Coefficient stream and table access
  coef_stream u_coef_stream (
    .clk          (engine_clk),
    .rst_n        (core_logic_rst_n),
    .slot_write   (slot_write),
    .slot_carrier (slot_carrier),
    .slot_index   (slot_index),
    .port_valid   (coef_valid),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_carrier (beat_carrier),
    .beat_set     (beat_set),
    .tbl_req      (tbl_req),
    .tbl_index    (tbl_index),
    .tbl_table    (tbl_table),
    .tbl_write    (tbl_write),
    .tbl_data     (tbl_data),
    .tbl_done     (tbl_done),
    .tbl_word     (tbl_word),
    .table_ce     (table_ce),
    .table_we     (table_we),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table_rdata  (table_rdata),
    .busy         (stream_busy)
  );

  filter_table u_table0 (
    .clk   (engine_clk),
    .ce    (table_ce[0]),
    .we    (table_we[0]),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata[0])
  );

  filter_table u_table1 (
    .clk   (engine_clk),
    .ce    (table_ce[1]),
    .we    (table_we[1]),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata[1])
  );

  // Output bank
  out_bank u_out_bank (
    .clk            (core_clk_root),
    .coef_clk       (engine_clk),
    .rst_n          (core_logic_rst_n),
    .carrier_en     (carrier_en),
    .re_ready       (re_ready_bus),
    .lane_dfe_valid (lane_dfe_valid),
    .lane_dfe_word  (lane_dfe_word),
    .dfe_valid      (dfe_valid_bus),
    .dfe_word       (dfe_word_bus),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_carrier   (beat_carrier),
    .beat_set       (beat_set),
    .coef_ready     (coef_ready),
    .coef_valid     (coef_valid),
    .coef_data      (coef_data),
    .coef_carrier   (coef_carrier),
    .coef_set       (coef_set)
  );

  // Power words and samples, per carrier
  for (genvar k = 0; k < 8; k++) begin : gen_carrier
    power_sync u_power_sync (
      .clk    (core_clk_root),
      .rst_n  (core_logic_rst_n),
      .toggle (lane_toggle[k]),
      .power  (lane_power[k]),
      .held   (power_held[k])
    );

    always_ff @(posedge smp_clk_root[k]) begin
      smp_sample[k] <= smp_data_bus[k];
    end
  end

  // Carrier 0
  agc_lane u_lane0 (
    .core_clk       (lane_clk[0]),
    .core_rst_n     (lane_rst_n[0]),
    .smp_clk        (smp_clk_root[0]),
    .re_valid       (re_valid0),
    .re_sos         (re_sos0),
    .re_data        (re_data0),
    .smp_data       (smp_sample[0]),
    .smp_power      (lane_power[0]),
    .smp_toggle     (lane_toggle[0]),
    .smp_power_held (power_held[0]),
    .dfe_valid      (lane_dfe_valid[0]),
    .dfe_word       (lane_dfe_word[0]),
    .st_ce          (st_ce[0]),
    .st_we          (st_we[0]),
    .st_addr        (st_addr[0]),
    .st_wdata       (st_wdata[0]),
    .st_rdata       (st_rdata[0]),
    .mt_req_valid   (mt_req_valid[0]),
    .mt_req_ready   (mt_req_ready[0]),
    .mt_req_tag     (mt_req_tag[0]),
    .mt_req_re      (mt_req_re[0]),
    .mt_req_im      (mt_req_im[0]),
    .mt_rsp_valid   (mt_rsp_valid[0]),
    .mt_rsp_tag     (mt_rsp_tag),
    .mt_rsp_level   (mt_rsp_level),
    .mt_rsp_angle   (mt_rsp_angle),
    .cfg_start_ok   (armed[0]),
    .cfg_window     (window_open[0]),
    .cfg_lane       (lane_cfg[0]),
    .sts_bursts     (sts_bursts[0]),
    .sts_abandoned  (sts_abandoned[0]),
    .sts_saturated  (sts_saturated[0]),
    .lane_active    (lane_active[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  trs_store u_store0 (
    .clk   (lane_clk[0]),
    .ce    (st_ce[0]),
    .we    (st_we[0]),
    .addr  (st_addr[0]),
    .wdata (st_wdata[0]),
    .rdata (st_rdata[0])
  );

  // Carrier 1
  agc_lane u_lane1 (
    .core_clk       (lane_clk[1]),
    .core_rst_n     (lane_rst_n[1]),
    .smp_clk        (smp_clk_root[1]),
    .re_valid       (re_valid1),
    .re_sos         (re_sos1),
    .re_data        (re_data1),
    .smp_data       (smp_sample[1]),
    .smp_power      (lane_power[1]),
    .smp_toggle     (lane_toggle[1]),
    .smp_power_held (power_held[1]),
    .dfe_valid      (lane_dfe_valid[1]),
    .dfe_word       (lane_dfe_word[1]),
    .st_ce          (st_ce[1]),
    .st_we          (st_we[1]),
    .st_addr        (st_addr[1]),
    .st_wdata       (st_wdata[1]),
    .st_rdata       (st_rdata[1]),
    .mt_req_valid   (mt_req_valid[1]),
    .mt_req_ready   (mt_req_ready[1]),
    .mt_req_tag     (mt_req_tag[1]),
    .mt_req_re      (mt_req_re[1]),
    .mt_req_im      (mt_req_im[1]),
    .mt_rsp_valid   (mt_rsp_valid[1]),
    .mt_rsp_tag     (mt_rsp_tag),
    .mt_rsp_level   (mt_rsp_level),
    .mt_rsp_angle   (mt_rsp_angle),
    .cfg_start_ok   (armed[1]),
    .cfg_window     (window_open[1]),
    .cfg_lane       (lane_cfg[1]),
    .sts_bursts     (sts_bursts[1]),
    .sts_abandoned  (sts_abandoned[1]),
    .sts_saturated  (sts_saturated[1]),
    .lane_active    (lane_active[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  trs_store u_store1 (
    .clk   (lane_clk[1]),
    .ce    (st_ce[1]),
    .we    (st_we[1]),
    .addr  (st_addr[1]),
    .wdata (st_wdata[1]),
    .rdata (st_rdata[1])
  );

  // Carrier 2
  agc_lane u_lane2 (
    .core_clk       (lane_clk[2]),
    .core_rst_n     (lane_rst_n[2]),
    .smp_clk        (smp_clk_root[2]),
    .re_valid       (re_valid2),
    .re_sos         (re_sos2),
    .re_data        (re_data2),
    .smp_data       (smp_sample[2]),
    .smp_power      (lane_power[2]),
    .smp_toggle     (lane_toggle[2]),
    .smp_power_held (power_held[2]),
    .dfe_valid      (lane_dfe_valid[2]),
    .dfe_word       (lane_dfe_word[2]),
    .st_ce          (st_ce[2]),
    .st_we          (st_we[2]),
    .st_addr        (st_addr[2]),
    .st_wdata       (st_wdata[2]),
    .st_rdata       (st_rdata[2]),
    .mt_req_valid   (mt_req_valid[2]),
    .mt_req_ready   (mt_req_ready[2]),
    .mt_req_tag     (mt_req_tag[2]),
    .mt_req_re      (mt_req_re[2]),
    .mt_req_im      (mt_req_im[2]),
    .mt_rsp_valid   (mt_rsp_valid[2]),
    .mt_rsp_tag     (mt_rsp_tag),
    .mt_rsp_level   (mt_rsp_level),
    .mt_rsp_angle   (mt_rsp_angle),
    .cfg_start_ok   (armed[2]),
    .cfg_window     (window_open[2]),
    .cfg_lane       (lane_cfg[2]),
    .sts_bursts     (sts_bursts[2]),
    .sts_abandoned  (sts_abandoned[2]),
    .sts_saturated  (sts_saturated[2]),
    .lane_active    (lane_active[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  trs_store u_store2 (
    .clk   (lane_clk[2]),
    .ce    (st_ce[2]),
    .we    (st_we[2]),
    .addr  (st_addr[2]),
    .wdata (st_wdata[2]),
    .rdata (st_rdata[2])
  );

  // Carrier 3
  agc_lane u_lane3 (
    .core_clk       (lane_clk[3]),
    .core_rst_n     (lane_rst_n[3]),
    .smp_clk        (smp_clk_root[3]),
    .re_valid       (re_valid3),
    .re_sos         (re_sos3),
    .re_data        (re_data3),
    .smp_data       (smp_sample[3]),
    .smp_power      (lane_power[3]),
    .smp_toggle     (lane_toggle[3]),
    .smp_power_held (power_held[3]),
    .dfe_valid      (lane_dfe_valid[3]),
    .dfe_word       (lane_dfe_word[3]),
    .st_ce          (st_ce[3]),
    .st_we          (st_we[3]),
    .st_addr        (st_addr[3]),
    .st_wdata       (st_wdata[3]),
    .st_rdata       (st_rdata[3]),
    .mt_req_valid   (mt_req_valid[3]),
    .mt_req_ready   (mt_req_ready[3]),
    .mt_req_tag     (mt_req_tag[3]),
    .mt_req_re      (mt_req_re[3]),
    .mt_req_im      (mt_req_im[3]),
    .mt_rsp_valid   (mt_rsp_valid[3]),
    .mt_rsp_tag     (mt_rsp_tag),
    .mt_rsp_level   (mt_rsp_level),
    .mt_rsp_angle   (mt_rsp_angle),
    .cfg_start_ok   (armed[3]),
    .cfg_window     (window_open[3]),
    .cfg_lane       (lane_cfg[3]),
    .sts_bursts     (sts_bursts[3]),
    .sts_abandoned  (sts_abandoned[3]),
    .sts_saturated  (sts_saturated[3]),
    .lane_active    (lane_active[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  trs_store u_store3 (
    .clk   (lane_clk[3]),
    .ce    (st_ce[3]),
    .we    (st_we[3]),
    .addr  (st_addr[3]),
    .wdata (st_wdata[3]),
    .rdata (st_rdata[3])
  );

  // Carrier 4
  agc_lane u_lane4 (
    .core_clk       (lane_clk[4]),
    .core_rst_n     (lane_rst_n[4]),
    .smp_clk        (smp_clk_root[4]),
    .re_valid       (re_valid4),
    .re_sos         (re_sos4),
    .re_data        (re_data4),
    .smp_data       (smp_sample[4]),
    .smp_power      (lane_power[4]),
    .smp_toggle     (lane_toggle[4]),
    .smp_power_held (power_held[4]),
    .dfe_valid      (lane_dfe_valid[4]),
    .dfe_word       (lane_dfe_word[4]),
    .st_ce          (st_ce[4]),
    .st_we          (st_we[4]),
    .st_addr        (st_addr[4]),
    .st_wdata       (st_wdata[4]),
    .st_rdata       (st_rdata[4]),
    .mt_req_valid   (mt_req_valid[4]),
    .mt_req_ready   (mt_req_ready[4]),
    .mt_req_tag     (mt_req_tag[4]),
    .mt_req_re      (mt_req_re[4]),
    .mt_req_im      (mt_req_im[4]),
    .mt_rsp_valid   (mt_rsp_valid[4]),
    .mt_rsp_tag     (mt_rsp_tag),
    .mt_rsp_level   (mt_rsp_level),
    .mt_rsp_angle   (mt_rsp_angle),
    .cfg_start_ok   (armed[4]),
    .cfg_window     (window_open[4]),
    .cfg_lane       (lane_cfg[4]),
    .sts_bursts     (sts_bursts[4]),
    .sts_abandoned  (sts_abandoned[4]),
    .sts_saturated  (sts_saturated[4]),
    .lane_active    (lane_active[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  trs_store u_store4 (
    .clk   (lane_clk[4]),
    .ce    (st_ce[4]),
    .we    (st_we[4]),
    .addr  (st_addr[4]),
    .wdata (st_wdata[4]),
    .rdata (st_rdata[4])
  );

  // Carrier 5
  agc_lane u_lane5 (
    .core_clk       (lane_clk[5]),
    .core_rst_n     (lane_rst_n[5]),
    .smp_clk        (smp_clk_root[5]),
    .re_valid       (re_valid5),
    .re_sos         (re_sos5),
    .re_data        (re_data5),
    .smp_data       (smp_sample[5]),
    .smp_power      (lane_power[5]),
    .smp_toggle     (lane_toggle[5]),
    .smp_power_held (power_held[5]),
    .dfe_valid      (lane_dfe_valid[5]),
    .dfe_word       (lane_dfe_word[5]),
    .st_ce          (st_ce[5]),
    .st_we          (st_we[5]),
    .st_addr        (st_addr[5]),
    .st_wdata       (st_wdata[5]),
    .st_rdata       (st_rdata[5]),
    .mt_req_valid   (mt_req_valid[5]),
    .mt_req_ready   (mt_req_ready[5]),
    .mt_req_tag     (mt_req_tag[5]),
    .mt_req_re      (mt_req_re[5]),
    .mt_req_im      (mt_req_im[5]),
    .mt_rsp_valid   (mt_rsp_valid[5]),
    .mt_rsp_tag     (mt_rsp_tag),
    .mt_rsp_level   (mt_rsp_level),
    .mt_rsp_angle   (mt_rsp_angle),
    .cfg_start_ok   (armed[5]),
    .cfg_window     (window_open[5]),
    .cfg_lane       (lane_cfg[5]),
    .sts_bursts     (sts_bursts[5]),
    .sts_abandoned  (sts_abandoned[5]),
    .sts_saturated  (sts_saturated[5]),
    .lane_active    (lane_active[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  trs_store u_store5 (
    .clk   (lane_clk[5]),
    .ce    (st_ce[5]),
    .we    (st_we[5]),
    .addr  (st_addr[5]),
    .wdata (st_wdata[5]),
    .rdata (st_rdata[5])
  );

  // Carrier 6
  agc_lane u_lane6 (
    .core_clk       (lane_clk[6]),
    .core_rst_n     (lane_rst_n[6]),
    .smp_clk        (smp_clk_root[6]),
    .re_valid       (re_valid6),
    .re_sos         (re_sos6),
    .re_data        (re_data6),
    .smp_data       (smp_sample[6]),
    .smp_power      (lane_power[6]),
    .smp_toggle     (lane_toggle[6]),
    .smp_power_held (power_held[6]),
    .dfe_valid      (lane_dfe_valid[6]),
    .dfe_word       (lane_dfe_word[6]),
    .st_ce          (st_ce[6]),
    .st_we          (st_we[6]),
    .st_addr        (st_addr[6]),
    .st_wdata       (st_wdata[6]),
    .st_rdata       (st_rdata[6]),
    .mt_req_valid   (mt_req_valid[6]),
    .mt_req_ready   (mt_req_ready[6]),
    .mt_req_tag     (mt_req_tag[6]),
    .mt_req_re      (mt_req_re[6]),
    .mt_req_im      (mt_req_im[6]),
    .mt_rsp_valid   (mt_rsp_valid[6]),
    .mt_rsp_tag     (mt_rsp_tag),
    .mt_rsp_level   (mt_rsp_level),
    .mt_rsp_angle   (mt_rsp_angle),
    .cfg_start_ok   (armed[6]),
    .cfg_window     (window_open[6]),
    .cfg_lane       (lane_cfg[6]),
    .sts_bursts     (sts_bursts[6]),
    .sts_abandoned  (sts_abandoned[6]),
    .sts_saturated  (sts_saturated[6]),
    .lane_active    (lane_active[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  trs_store u_store6 (
    .clk   (lane_clk[6]),
    .ce    (st_ce[6]),
    .we    (st_we[6]),
    .addr  (st_addr[6]),
    .wdata (st_wdata[6]),
    .rdata (st_rdata[6])
  );

  // Carrier 7
  agc_lane u_lane7 (
    .core_clk       (lane_clk[7]),
    .core_rst_n     (lane_rst_n[7]),
    .smp_clk        (smp_clk_root[7]),
    .re_valid       (re_valid7),
    .re_sos         (re_sos7),
    .re_data        (re_data7),
    .smp_data       (smp_sample[7]),
    .smp_power      (lane_power[7]),
    .smp_toggle     (lane_toggle[7]),
    .smp_power_held (power_held[7]),
    .dfe_valid      (lane_dfe_valid[7]),
    .dfe_word       (lane_dfe_word[7]),
    .st_ce          (st_ce[7]),
    .st_we          (st_we[7]),
    .st_addr        (st_addr[7]),
    .st_wdata       (st_wdata[7]),
    .st_rdata       (st_rdata[7]),
    .mt_req_valid   (mt_req_valid[7]),
    .mt_req_ready   (mt_req_ready[7]),
    .mt_req_tag     (mt_req_tag[7]),
    .mt_req_re      (mt_req_re[7]),
    .mt_req_im      (mt_req_im[7]),
    .mt_rsp_valid   (mt_rsp_valid[7]),
    .mt_rsp_tag     (mt_rsp_tag),
    .mt_rsp_level   (mt_rsp_level),
    .mt_rsp_angle   (mt_rsp_angle),
    .cfg_start_ok   (armed[7]),
    .cfg_window     (window_open[7]),
    .cfg_lane       (lane_cfg[7]),
    .sts_bursts     (sts_bursts[7]),
    .sts_abandoned  (sts_abandoned[7]),
    .sts_saturated  (sts_saturated[7]),
    .lane_active    (lane_active[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );

  trs_store u_store7 (
    .clk   (lane_clk[7]),
    .ce    (st_ce[7]),
    .we    (st_we[7]),
    .addr  (st_addr[7]),
    .wdata (st_wdata[7]),
    .rdata (st_rdata[7])
  );

  // Leave the top's own chains to scan insertion
  assign scan_out[17:16] = 2'b00;

endmodule
