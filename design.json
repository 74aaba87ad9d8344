{
  "top": "concealer",
  "files": [
    "rtl/align_mux.sv",
    "rtl/axi_regs.sv",
    "rtl/bank_if.sv",
    "rtl/blender.sv",
    "rtl/block_ctrl.sv",
    "rtl/cand_gen.sv",
    "rtl/concealer.sv",
    "rtl/fill_unit.sv",
    "rtl/filter_coefficients.sv",
    "rtl/filter_lane.sv",
    "rtl/hyp_fifo.sv",
    "rtl/interp_engine.sv",
    "rtl/matcher.sv",
    "rtl/mbist.sv",
    "rtl/nbr_ring.sv",
    "rtl/out_stage.sv",
    "rtl/read_scheduler.sv",
    "rtl/reciprocal.sv",
    "rtl/release_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/select_weights.sv",
    "rtl/sram_acc.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_vec.sv",
    "rtl/weight_divider.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8418,
      "target_ns": 0.8418
    },
    {
      "port": "axi_clk",
      "period_ns": 1.6836,
      "target_ns": 1.6836
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "concealer_tb",
    "files": [
      "tb/concealer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=backpressure",
      "+test=edges",
      "+test=weights",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=toggle_resets",
      "+test=registers",
      "+test=bist",
      "+test=bist_fault +stuck_mem=cost +stuck_addr=21 +stuck_bit=9 +stuck_value=1 +fail_bit=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/concealer_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/concealer_func.sdc"
    ]
  },
  "goal": {
    "figure": "block_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
