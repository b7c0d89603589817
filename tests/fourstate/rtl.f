rtl/axi_regs.sv
rtl/capture.sv
rtl/cfr.sv
rtl/cfr_mult.sv
rtl/cfr_rsqrt_table.sv
rtl/core_csr.sv
rtl/fb_align.sv
rtl/halfband_parallel.sv
rtl/halfband_serial.sv
rtl/icg.sv
rtl/pd_bank.sv
rtl/pd_basis.sv
rtl/pd_delay_line.sv
rtl/pd_partial.sv
rtl/pd_product_tree.sv
rtl/pd_sum.sv
rtl/predistorter.sv
rtl/reset_sync.sv
rtl/rrc_interp.sv
rtl/sram_256x128.sv
rtl/symbol_mapper.sv
rtl/titmouse_dpd.sv
rtl/upd_basis.sv
rtl/upd_cmac.sv
rtl/upd_correlator.sv
rtl/upd_ctrl.sv
rtl/upd_recip.sv
rtl/update_engine.sv
sim/fakeram_256x128.sv
sim/ICGx1_ASAP7_75t_L.sv
tests/fourstate/fourstate_tb.sv
