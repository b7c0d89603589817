{
  "top": "titmouse_dpd",
  "files": [
    "build/src/rtl/axi_regs.sv",
    "build/src/rtl/capture.sv",
    "build/src/rtl/cfr.sv",
    "build/src/rtl/cfr_mult.sv",
    "build/src/rtl/cfr_rsqrt_table.sv",
    "build/src/rtl/core_csr.sv",
    "build/src/rtl/fb_align.sv",
    "build/src/rtl/halfband_parallel.sv",
    "build/src/rtl/halfband_serial.sv",
    "build/src/rtl/icg.sv",
    "build/src/rtl/pd_bank.sv",
    "build/src/rtl/pd_basis.sv",
    "build/src/rtl/pd_delay_line.sv",
    "build/src/rtl/pd_partial.sv",
    "build/src/rtl/pd_product_tree.sv",
    "build/src/rtl/pd_sum.sv",
    "build/src/rtl/predistorter.sv",
    "build/src/rtl/reset_sync.sv",
    "build/src/rtl/rrc_interp.sv",
    "build/src/rtl/sram_256x128.sv",
    "build/src/rtl/symbol_mapper.sv",
    "build/src/rtl/upd_basis.sv",
    "build/src/rtl/upd_cmac.sv",
    "build/src/rtl/upd_correlator.sv",
    "build/src/rtl/upd_ctrl.sv",
    "build/src/rtl/upd_recip.sv",
    "build/src/rtl/update_engine.sv",
    "build/src/rtl/titmouse_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "axi_clk",
      "period_ns": 1.953125,
      "target_ns": 1.953125
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "titmouse_dpd_tb",
    "files": [
      "tb/titmouse_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capture",
      "+test=regs +then=cancel",
      "+test=bank +then=interlock",
      "+test=qam16",
      "+test=updates",
      "+test=carry",
      "+test=pending",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/titmouse_dpd.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}