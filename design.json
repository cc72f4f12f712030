{
  "top": "pse",
  "files": [
    "rtl/pse.v",
    "rtl/pse_ahb_regs.v",
    "rtl/pse_bank_mux.v",
    "rtl/pse_capture.v",
    "rtl/pse_clock_gate.v",
    "rtl/pse_config_cdc.v",
    "rtl/pse_control.v",
    "rtl/pse_cordic.v",
    "rtl/pse_csa_tree.v",
    "rtl/pse_hyp_mult.v",
    "rtl/pse_hyp_plane.v",
    "rtl/pse_ingest.v",
    "rtl/pse_isqrt.v",
    "rtl/pse_jacobi.v",
    "rtl/pse_label.v",
    "rtl/pse_lane.v",
    "rtl/pse_lfsr.v",
    "rtl/pse_mac.v",
    "rtl/pse_moments.v",
    "rtl/pse_normal_div.v",
    "rtl/pse_offset_divide.v",
    "rtl/pse_output.v",
    "rtl/pse_plane_table.v",
    "rtl/pse_point_buffer.v",
    "rtl/pse_rank_draw.v",
    "rtl/pse_refit.v",
    "rtl/pse_reset_sync.v",
    "rtl/pse_sampler.v",
    "rtl/pse_score.v",
    "rtl/pse_square_rows.v",
    "rtl/pse_sram.v",
    "rtl/pse_stop.v",
    "rtl/pse_subset_walk.v",
    "rtl/pse_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ahb_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pse_tb",
    "files": [
      "tb/pse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=scenes",
      "+test=regs",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=both_resets",
      "+test=length",
      "+test=degenerate",
      "+test=merge_axis",
      "+test=configs",
      "+test=backpressure",
      "+test=scenes +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pse_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}