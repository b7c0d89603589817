{
  "top": "titmouse_dpd_fast",
  "files": [
    "build/fast/src/rtl/axi_regs.sv",
    "build/fast/src/rtl/capture.sv",
    "build/fast/src/rtl/cfr.sv",
    "build/fast/src/rtl/cfr_mult.sv",
    "build/fast/src/rtl/cfr_rsqrt_table.sv",
    "build/fast/src/rtl/core_csr.sv",
    "build/fast/src/rtl/fb_align.sv",
    "build/fast/src/rtl/halfband_parallel.sv",
    "build/fast/src/rtl/halfband_serial.sv",
    "build/fast/src/rtl/icg.sv",
    "build/fast/src/rtl/pd_bank.sv",
    "build/fast/src/rtl/pd_basis.sv",
    "build/fast/src/rtl/pd_delay_line.sv",
    "build/fast/src/rtl/pd_partial.sv",
    "build/fast/src/rtl/pd_product_tree.sv",
    "build/fast/src/rtl/pd_sum.sv",
    "build/fast/src/rtl/predistorter.sv",
    "build/fast/src/rtl/reset_sync.sv",
    "build/fast/src/rtl/rrc_interp.sv",
    "build/fast/src/rtl/sram_256x128.sv",
    "build/fast/src/rtl/symbol_mapper.sv",
    "build/fast/src/rtl/upd_basis.sv",
    "build/fast/src/rtl/upd_cmac.sv",
    "build/fast/src/rtl/upd_correlator.sv",
    "build/fast/src/rtl/upd_ctrl.sv",
    "build/fast/src/rtl/upd_recip.sv",
    "build/fast/src/rtl/update_engine.sv",
    "build/fast/src/rtl/titmouse_dpd_fast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8680555,
      "target_ns": 0.8680555
    },
    {
      "port": "axi_clk",
      "period_ns": 1.736111,
      "target_ns": 1.736111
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
      "build/fast/src/tb/titmouse_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fast"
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
    "config": "flow/fast/config.mk",
    "sdc": [
      "constraints/fast/func.sdc"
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
