{
  "top": "itc_top",
  "files": [
    "rtl/itc_pkg.sv",
    "rtl/itc_accumulator.sv",
    "rtl/itc_bist_collar.sv",
    "rtl/itc_canceller.sv",
    "rtl/itc_canceller_track.sv",
    "rtl/itc_clock_gate.sv",
    "rtl/itc_clock_mux.sv",
    "rtl/itc_core_reset_sync.sv",
    "rtl/itc_coefficients.sv",
    "rtl/itc_correlator.sv",
    "rtl/itc_edge_exchange.sv",
    "rtl/itc_group.sv",
    "rtl/itc_group_input.sv",
    "rtl/itc_history.sv",
    "rtl/itc_history_pack.sv",
    "rtl/itc_history_windows.sv",
    "rtl/itc_lane.sv",
    "rtl/itc_mbist_controller.sv",
    "rtl/itc_register_file.sv",
    "rtl/itc_register_port.sv",
    "rtl/itc_reset_mux.sv",
    "rtl/itc_reset_sync.sv",
    "rtl/itc_sample_delay.sv",
    "rtl/itc_sram_1p_256x32.sv",
    "rtl/itc_sram_1p_256x48.sv",
    "rtl/itc_sram_2p_256x32.sv",
    "rtl/itc_sync.sv",
    "rtl/itc_timebase.sv",
    "rtl/itc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "reg_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "itc_tb",
    "files": [
      "model/itc_model.sv",
      "tb/itc_stimulus.sv",
      "tb/itc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist +stop_on_word=1 +mbist_reset_seed=11",
      "+test=mbist_fault +mbist_fault=u_group2.u_accumulator +mbist_fault_bit=14",
      "+test=gaps +seed=3",
      "+test=skew_change +seed=4",
      "+test=crosstalk +seed=5",
      "+test=context_access +seed=6",
      "+test=resets +seed=7",
      "+test=mbist_faults +mbist_fault=u_group0.,u_group1.u_sample_delay.g_macro1,u_group1.u_history,u_group2.u_sample_delay.g_macro2,u_group3.u_sample_delay.g_macro0,u_lane0,u_lane2 +mbist_fault_bits=50915f",
      "+test=target_change +seed=8 +reset_pending_write=150",
      "+test=windows +seed=9",
      "+test=test_mode +seed=10 +port_reset_trials=6 +reset_held_request"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/itc_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "itc_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
