{
  "top": "agc_lane",
  "files": [
    "rtl/agc_pkg.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lane/agc_lane.sv",
    "rtl/lane/lane_booth_recode.sv",
    "rtl/lane/lane_burst_ctrl.sv",
    "rtl/lane/lane_cmul.sv",
    "rtl/lane/lane_descrambler.sv",
    "rtl/lane/lane_freq_corr.sv",
    "rtl/lane/lane_gold.sv",
    "rtl/lane/lane_input.sv",
    "rtl/lane/lane_loops.sv",
    "rtl/lane/lane_metric_port.sv",
    "rtl/lane/lane_normalizer.sv",
    "rtl/lane/lane_power_meter.sv",
    "rtl/lane/lane_store_port.sv",
    "rtl/lane/lane_time_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "smp_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "columnar_agc_tb",
    "files": [
      "rtl/lib/clock_gate.sv",
      "rtl/lib/clock_mux.sv",
      "rtl/lib/filter_table.sv",
      "rtl/lib/sync_bit.sv",
      "rtl/lib/trs_store.sv",
      "rtl/top/agc_regs.sv",
      "rtl/top/clock_reset.sv",
      "rtl/top/coef_stream.sv",
      "rtl/top/columnar_agc.sv",
      "rtl/top/cordic_stage.sv",
      "rtl/top/gate_ctrl.sv",
      "rtl/top/metric_arbiter.sv",
      "rtl/top/metric_engine.sv",
      "rtl/top/out_bank.sv",
      "rtl/top/power_sync.sv",
      "rtl/top/prefix_adder.sv",
      "rtl/top/reg_decode.sv",
      "rtl/top/rr_pick.sv",
      "tb/columnar_agc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=coef",
      "+test=abandon",
      "+test=ready",
      "+test=resets",
      "+test=tables",
      "+test=config",
      "+test=frequency",
      "+test=power",
      "+test=axi",
      "+test=window_close",
      "+test=power_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/agc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/agc_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
