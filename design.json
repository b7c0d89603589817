{
  "top": "titmouse_dpd",
  "files": [
    "rtl/axi_regs.sv",
    "rtl/capture.sv",
    "rtl/cfr.sv",
    "rtl/cfr_mult.sv",
    "rtl/cfr_rsqrt_table.sv",
    "rtl/core_csr.sv",
    "rtl/fb_align.sv",
    "rtl/halfband_parallel.sv",
    "rtl/halfband_serial.sv",
    "rtl/icg.sv",
    "rtl/pd_bank.sv",
    "rtl/pd_basis.sv",
    "rtl/pd_delay_line.sv",
    "rtl/pd_partial.sv",
    "rtl/pd_product_tree.sv",
    "rtl/pd_sum.sv",
    "rtl/predistorter.sv",
    "rtl/reset_sync.sv",
    "rtl/rrc_interp.sv",
    "rtl/sram_256x128.sv",
    "rtl/symbol_mapper.sv",
    "rtl/upd_basis.sv",
    "rtl/upd_cmac.sv",
    "rtl/upd_correlator.sv",
    "rtl/upd_ctrl.sv",
    "rtl/upd_recip.sv",
    "rtl/update_engine.sv",
    "rtl/titmouse_dpd.sv"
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