{
  "top": "rgn_path",
  "files": [
    "build/release_2_2/src/rtl/rgn_pkg.sv",
    "build/release_2_2/src/rtl/rgn_clock_gate.sv",
    "build/release_2_2/src/rtl/rgn_path.sv",
    "build/release_2_2/src/rtl/rgn_path_accumulator.sv",
    "build/release_2_2/src/rtl/rgn_path_bist.sv",
    "build/release_2_2/src/rtl/rgn_path_chip.sv",
    "build/release_2_2/src/rtl/rgn_path_context.sv",
    "build/release_2_2/src/rtl/rgn_path_queue.sv",
    "build/release_2_2/src/rtl/rgn_path_sequencer.sv",
    "build/release_2_2/src/rtl/rgn_path_tracker.sv",
    "build/release_2_2/src/rtl/rgn_path_visit.sv",
    "build/release_2_2/src/rtl/rgn_sine_rom.sv",
    "build/release_2_2/src/rtl/rgn_sram_2p.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.51,
      "target_ns": 6.51
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rgn_tb",
    "files": [
      "build/release_2_2/src/rtl/rgn_clock_mux.sv",
      "build/release_2_2/src/rtl/rgn_reset_sync.sv",
      "build/release_2_2/src/rtl/rgn_rrc_coefficients.sv",
      "build/release_2_2/src/rtl/rgn_sram_1p.sv",
      "build/release_2_2/src/rtl/rgn_sync.sv",
      "build/release_2_2/src/rtl/rgn_top.sv",
      "build/release_2_2/src/rtl/rgn_top_antenna.sv",
      "build/release_2_2/src/rtl/rgn_top_bist.sv",
      "build/release_2_2/src/rtl/rgn_top_canceller.sv",
      "build/release_2_2/src/rtl/rgn_top_clocks.sv",
      "build/release_2_2/src/rtl/rgn_top_combiner.sv",
      "build/release_2_2/src/rtl/rgn_top_crossing.sv",
      "build/release_2_2/src/rtl/rgn_top_fifo.sv",
      "build/release_2_2/src/rtl/rgn_top_march.sv",
      "build/release_2_2/src/rtl/rgn_top_queue.sv",
      "build/release_2_2/src/rtl/rgn_tie_option.sv",
      "build/release_2_2/src/rtl/rgn_top_registers.sv",
      "build/release_2_2/src/rtl/rgn_top_shaping.sv",
      "build/release_2_2/src/rtl/rgn_top_shaping_channel.sv",
      "build/release_2_2/src/rtl/rgn_top_splitter.sv",
      "build/release_2_2/src/rtl/rgn_top_timebase.sv",
      "tb/rgn_tb.sv",
      "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv",
      "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_path0",
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tracker",
      "+test=delays",
      "+test=estimates",
      "+test=updates",
      "+test=bist",
      "+test=bist_fault +fault=u_path2.u_ctx_phase:write_a:230:5:1,u_path2.u_ctx_est_prev:write_b:250:12:1,u_path2.u_ctx_est_curr:couple:230:9:0:166,u_path2.u_chip_even:stuck:200:3:0,u_path2.u_chip_odd,u_path0.u_ctx_phase:couple:167:20:1:231,u_path0.u_chip_even:write_a:220:30:1,u_path0.u_chip_odd:write_b:210:0:1,u_path0.u_ctx_est_curr:disturb_b:142:14:0",
      "+test=resets",
      "+test=restart +test_mode_from=9520"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/partition.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rgn_path/setup.tcl",
    "sdc": [
      "sdc/rgn_path_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
