{
  "top": "itc_top",
  "files": [
    "build/itc_top_eco2/rtl/itc_pkg.sv",
    "build/itc_top_eco2/rtl/itc_accumulator.sv",
    "build/itc_top_eco2/rtl/itc_bist_collar.sv",
    "build/itc_top_eco2/rtl/itc_canceller.sv",
    "build/itc_top_eco2/rtl/itc_canceller_track.sv",
    "build/itc_top_eco2/rtl/itc_clock_gate.sv",
    "build/itc_top_eco2/rtl/itc_clock_mux.sv",
    "build/itc_top_eco2/rtl/itc_coefficients.sv",
    "build/itc_top_eco2/rtl/itc_correlator.sv",
    "build/itc_top_eco2/rtl/itc_edge_exchange.sv",
    "build/itc_top_eco2/rtl/itc_group.sv",
    "build/itc_top_eco2/rtl/itc_group_input.sv",
    "build/itc_top_eco2/rtl/itc_history.sv",
    "build/itc_top_eco2/rtl/itc_history_pack.sv",
    "build/itc_top_eco2/rtl/itc_history_windows.sv",
    "build/itc_top_eco2/rtl/itc_lane.sv",
    "build/itc_top_eco2/rtl/itc_mbist_controller.sv",
    "build/itc_top_eco2/rtl/itc_register_file.sv",
    "build/itc_top_eco2/rtl/itc_register_port.sv",
    "build/itc_top_eco2/rtl/itc_reset_mux.sv",
    "build/itc_top_eco2/rtl/itc_reset_sync.sv",
    "build/itc_top_eco2/rtl/itc_sample_delay.sv",
    "build/itc_top_eco2/rtl/itc_sram_1p_256x32.sv",
    "build/itc_top_eco2/rtl/itc_sram_1p_256x48.sv",
    "build/itc_top_eco2/rtl/itc_sram_2p_256x32.sv",
    "build/itc_top_eco2/rtl/itc_sync.sv",
    "build/itc_top_eco2/rtl/itc_timebase.sv",
    "build/itc_top_eco2/rtl/itc_top.sv"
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
      "build/itc_top_eco2/model/itc_model.sv",
      "build/itc_top_eco2/tb/itc_stimulus.sv",
      "build/itc_top_eco2/tb/itc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist +stop_on_word=1",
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
  "model": "build/itc_top_eco2/model/itc_model.sv",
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
