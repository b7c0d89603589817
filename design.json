{
  "top": "titmouse_dpd",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/icg.sv",
    "rtl/sram_256x128.sv",
    "rtl/axi_regs.sv",
    "rtl/core_csr.sv",
    "rtl/symbol_mapper.sv",
    "rtl/rrc_interp.sv",
    "rtl/halfband_serial.sv",
    "rtl/cfr.sv",
    "rtl/halfband_parallel.sv",
    "rtl/predistorter.sv",
    "rtl/fb_align.sv",
    "rtl/capture.sv",
    "rtl/update_engine.sv",
    "rtl/titmouse_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9765625, "target_ns": 0.9765625},
    {"port": "axi_clk", "period_ns": 1.953125, "target_ns": 1.953125}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "titmouse_dpd_tb",
    "files": ["tb/titmouse_dpd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/titmouse_dpd.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_tx_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
