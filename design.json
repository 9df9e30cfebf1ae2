{
  "top": "medano",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/fde_twiddle_table.sv",
    "rtl/fde_async_fifo.sv",
    "rtl/fde_booth_mult.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_csa_tree.sv",
    "rtl/fde_issue.sv",
    "rtl/fde_lane.sv",
    "rtl/fde_lane_cmul.sv",
    "rtl/fde_link_rx.sv",
    "rtl/fde_loader.sv",
    "rtl/fde_output.sv",
    "rtl/fde_pn_gen.sv",
    "rtl/fde_recip.sv",
    "rtl/fde_reset_sync.sv",
    "rtl/fde_sequencer.sv",
    "rtl/fde_slicer.sv",
    "rtl/fde_square_sum.sv",
    "rtl/fde_sram_1p.sv",
    "rtl/fde_sram_2p.sv",
    "rtl/fde_steer_1p.sv",
    "rtl/fde_steer_2p.sv",
    "rtl/fde_sync.sv",
    "rtl/fde_tail.sv",
    "rtl/fde_tail_remover.sv",
    "rtl/fde_twiddle.sv",
    "rtl/fde_weight.sv",
    "rtl/fde_weight_part.sv",
    "rtl/fde_xform.sv",
    "rtl/medano.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "link_clk",
      "period_ns": 16.534,
      "target_ns": 16.534
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "medano_tb",
    "files": [
      "tb/medano_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=modes +hold=16000 +gaps=1 +stall=1 +seed=3",
      "+case=malformed",
      "+case=single +test=resets +seed=5",
      "+case=headers",
      "+case=pairing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/medano_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/medano.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}