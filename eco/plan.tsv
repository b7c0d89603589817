# Metal-only change of release 1.3.1 on the layout of release 1.3: each pin that the change moves, the net that it
# leaves and the net that it joins. A joined net marked new is created by the change. The ECO stage applies the
# rows in order and stops if a pin is not on the net that the row expects.
cell	pin	leaves	joins	new	function
spare_csr0_nand2_0	A	spare_csr0_low	_2439_	no	CANCEL executes (cap_cancel)
spare_csr0_nand2_0	B	spare_csr0_low	u_csr._0559_	no	STAGED_PARTIAL or the cancel sets it
spare_csr0_nand2_0	Y	-	u_csr.commit_drop_stale_n	yes	not (cancel with stale bank)
spare_csr0_nor2_0	A	spare_csr0_low	u_csr.commit_drop_stale_n	no	
spare_csr0_nor2_0	B	spare_csr0_low	_0606_	no	COMMIT bit of the request, inverted (req_wdata_low[2] QN)
spare_csr0_nor2_0	Y	-	u_csr.commit_dropped_set	yes	set of COMMIT_DROPPED
spare_csr0_inv2_0	A	spare_csr0_low	spare_csr0_sdfh_0_scan	no	COMMIT_DROPPED, inverted (spare flop QN)
spare_csr0_inv2_0	Y	-	u_csr.commit_dropped	yes	COMMIT_DROPPED
spare_csr0_oai22_0	A1	spare_csr0_low	u_csr._0521_	no	not (STATUS write executes)
spare_csr0_oai22_0	A2	spare_csr0_low	u_regs._0027_	no	write data bit 15, inverted (wdata_q[15] QN)
spare_csr0_oai22_0	B1	spare_csr0_low	u_csr.commit_dropped	no	
spare_csr0_oai22_0	B2	spare_csr0_low	u_csr.commit_dropped	no	
spare_csr0_oai22_0	Y	-	u_csr.commit_dropped_kept_n	yes	not (COMMIT_DROPPED and no W1C)
spare_csr0_inv2_1	A	spare_csr0_low	u_csr.commit_dropped_kept_n	no	
spare_csr0_inv2_1	Y	-	u_csr.commit_dropped_kept	yes	COMMIT_DROPPED kept
spare_csr0_ao22_0	A1	spare_csr0_low	net2569	no	core reset released
spare_csr0_ao22_0	A2	spare_csr0_low	u_csr.commit_dropped_set	no	
spare_csr0_ao22_0	B1	spare_csr0_low	net2569	no	core reset released
spare_csr0_ao22_0	B2	spare_csr0_low	u_csr.commit_dropped_kept	no	
spare_csr0_ao22_0	Y	-	u_csr.commit_dropped_next	yes	next COMMIT_DROPPED
spare_csr0_sdfh_0	D	spare_csr0_low	u_csr.commit_dropped_next	no	COMMIT_DROPPED register (SI, SE and QN stay on scan chain)
spare_csr0_nand2_1	A	spare_csr0_low	net94	no	STATUS read in the execute cycle, first term
spare_csr0_nand2_1	B	spare_csr0_low	u_csr._0092_	no	STATUS address
spare_csr0_nand2_1	Y	-	u_csr.status_read_n	yes	not (STATUS read executes)
spare_csr0_oai21_0	A1	spare_csr0_low	u_csr.status_read_n	no	
spare_csr0_oai21_0	A2	spare_csr0_low	spare_csr0_sdfh_0_scan	no	COMMIT_DROPPED, inverted
spare_csr0_oai21_0	B	spare_csr0_low	net3843	no	read data bit 15 of the other registers, inverted
spare_csr0_oai21_0	Y	-	u_csr.cack_rdata15_next	yes	read data bit 15 with COMMIT_DROPPED
remap4018	B2	u_csr._0333_	u_csr.cack_rdata15_next	no	load of cack_rdata[15]
spare_csr0_nand2_2	A	spare_csr0_low	_0308_	no	SWAPPED, inverted (sticky_status[6] QN)
spare_csr0_nand2_2	B	spare_csr0_low	spare_csr0_sdfh_0_scan	no	COMMIT_DROPPED, inverted
spare_csr0_nand2_2	Y	-	u_regs.irq_swapped_or_dropped	yes	SWAPPED or COMMIT_DROPPED
u_regs._0751_	B2	_1853_	u_regs.irq_swapped_or_dropped	no	interrupt term of IRQ_ENABLE[14]
spare_regs1_nor2_0	A	spare_regs1_low	u_regs._0027_	no	write data bit 15, inverted
spare_regs1_nor2_0	B	spare_regs1_low	u_regs._0216_	no	access to STATUS
spare_regs1_nor2_0	Y	-	u_regs.wdata15_error	yes	bit 15 written outside STATUS
u_regs._0725_	D	u_regs._0125_	u_regs.wdata15_error	no	unmapped write data bits of static_error
u_regs.revision_metal_hi_0	H	-	u_regs.revision_metal_0_one	yes	METAL bit 0 reads 1
u_regs.metal_revision[0]$_DFF_P_	D	u_regs.revision_metal_0	u_regs.revision_metal_0_one	no	
