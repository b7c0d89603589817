// Titmouse-DPD transmit chain with closed-loop predistortion.
// Symbols from the west edge are mapped, shaped and interpolated to one sample per core clock, clipped and
// predistorted on their way to the east edge. Observation samples from the east edge are aligned and
// captured next to the transmitted ones, and the update engine fits new coefficients from each capture.
module titmouse_dpd #(
  parameter int MEM_TAPS = 1
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [7:0]  sym_data,
  input  logic        sym_last,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  output logic        rf_tx_valid,
  output logic [23:0] rf_tx_data,
  input  logic        rf_rx_valid,
  input  logic [23:0] rf_rx_data,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int COEFS = 3 * MEM_TAPS;

  // Resets
  logic core_rst;
  logic axi_rst;

  reset_sync u_rst_core (
    .clk     (core_clk),
    .rst_n_in(core_rst_n),
    .rst     (core_rst)
  );

  reset_sync u_rst_axi (
    .clk     (axi_clk),
    .rst_n_in(axi_rst_n),
    .rst     (axi_rst)
  );

  // Register file on axi_clk
  logic        cfg_mod16;
  logic [11:0] cfg_cfr_level;
  logic [3:0]  cfg_rls_k;
  logic [3:0]  cfg_rls_p0;
  logic        creq;
  logic        creq_we;
  logic [11:2] creq_addr;
  logic [31:0] creq_wdata;
  logic        cack;
  logic        cack_err;
  logic [31:0] cack_rdata;
  logic [6:0]  sticky_status;

  axi_regs #(.MEM_TAPS(MEM_TAPS)) u_regs (
    .clk          (axi_clk),
    .rst          (axi_rst),
    .core_rst     (core_rst),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .irq          (irq),
    .cfg_mod16    (cfg_mod16),
    .cfg_cfr_level(cfg_cfr_level),
    .cfg_rls_k    (cfg_rls_k),
    .cfg_rls_p0   (cfg_rls_p0),
    .creq         (creq),
    .creq_we      (creq_we),
    .creq_addr    (creq_addr),
    .creq_wdata   (creq_wdata),
    .cack         (cack),
    .cack_err     (cack_err),
    .cack_rdata   (cack_rdata),
    .sticky_status(sticky_status)
  );

  // Front end
  logic        map_stb;
  logic [23:0] map_data;
  logic        map_tag;
  logic        underrun;

  symbol_mapper u_map (
    .clk      (core_clk),
    .rst      (core_rst),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data (sym_data),
    .sym_last (sym_last),
    .cfg_mod16(cfg_mod16),
    .out_stb  (map_stb),
    .out_data (map_data),
    .out_tag  (map_tag),
    .underrun (underrun)
  );

  logic        rrc_stb;
  logic [23:0] rrc_data;
  logic        rrc_tag;

  rrc_interp u_rrc (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .in_stb  (map_stb),
    .in_data (map_data),
    .in_tag  (map_tag),
    .out_stb (rrc_stb),
    .out_data(rrc_data),
    .out_tag (rrc_tag)
  );

  logic        hb1_stb;
  logic [23:0] hb1_data;
  logic        hb1_tag;
  logic        hb2_stb;
  logic [23:0] hb2_data;
  logic        hb2_tag;
  logic        hb3_stb;
  logic [23:0] hb3_data;
  logic        hb3_tag;

  halfband_serial #(.IN_PERIOD(64), .STAGE(1)) u_hb1 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .in_stb  (rrc_stb),
    .in_data (rrc_data),
    .in_tag  (rrc_tag),
    .out_stb (hb1_stb),
    .out_data(hb1_data),
    .out_tag (hb1_tag)
  );

  halfband_serial #(.IN_PERIOD(32), .STAGE(2)) u_hb2 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .in_stb  (hb1_stb),
    .in_data (hb1_data),
    .in_tag  (hb1_tag),
    .out_stb (hb2_stb),
    .out_data(hb2_data),
    .out_tag (hb2_tag)
  );

  halfband_serial #(.IN_PERIOD(16), .STAGE(3)) u_hb3 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .in_stb  (hb2_stb),
    .in_data (hb2_data),
    .in_tag  (hb2_tag),
    .out_stb (hb3_stb),
    .out_data(hb3_data),
    .out_tag (hb3_tag)
  );

  logic        cfr_stb;
  logic [23:0] cfr_data;
  logic        cfr_tag;

  cfr u_cfr (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .cfg_level(cfg_cfr_level),
    .in_stb   (hb3_stb),
    .in_data  (hb3_data),
    .in_tag   (hb3_tag),
    .out_stb  (cfr_stb),
    .out_data (cfr_data),
    .out_tag  (cfr_tag)
  );

  logic        hb4_stb;
  logic [23:0] hb4_data;
  logic        hb4_tag;
  logic        hb5_stb;
  logic [23:0] hb5_data;
  logic        hb5_tag;
  logic        hb6_stb;
  logic [23:0] hb6_data;
  logic        hb6_tag;

  halfband_serial #(.IN_PERIOD(8), .STAGE(4)) u_hb4 (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .in_stb  (cfr_stb),
    .in_data (cfr_data),
    .in_tag  (cfr_tag),
    .out_stb (hb4_stb),
    .out_data(hb4_data),
    .out_tag (hb4_tag)
  );

  halfband_parallel #(.IN_PERIOD(4), .STAGE(5)) u_hb5 (
    .clk     (core_clk),
    .rst     (core_rst),
    .in_stb  (hb4_stb),
    .in_data (hb4_data),
    .in_tag  (hb4_tag),
    .out_stb (hb5_stb),
    .out_data(hb5_data),
    .out_tag (hb5_tag)
  );

  halfband_parallel #(.IN_PERIOD(2), .STAGE(6)) u_hb6 (
    .clk     (core_clk),
    .rst     (core_rst),
    .in_stb  (hb5_stb),
    .in_data (hb5_data),
    .in_tag  (hb5_tag),
    .out_stb (hb6_stb),
    .out_data(hb6_data),
    .out_tag (hb6_tag)
  );

  // Predistorter
  logic              bank_we;
  logic [3:0]        bank_addr;
  logic [31:0]       bank_wdata;
  logic              commit_set;
  logic              cap_cancel;
  logic              upd_cancel;
  logic              commit_pending;
  logic              swap_done;
  logic [3:0]        bank_raddr;
  logic              bank_sel;
  logic [31:0]       bank_rdata;
  logic [28*COEFS-1:0]   active_coefs;
  logic [4*MEM_TAPS-1:0] active_delays;
  logic              pd_stb;
  logic [23:0]       pd_data;
  logic              pd_tag;

  predistorter #(.MEM_TAPS(MEM_TAPS)) u_pd (
    .clk           (core_clk),
    .rst           (core_rst),
    .in_stb        (hb6_stb),
    .in_data       (hb6_data),
    .in_tag        (hb6_tag),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .commit_set    (commit_set),
    .cancel        (cap_cancel),
    .commit_pending(commit_pending),
    .swap_done     (swap_done),
    .bank_raddr    (bank_raddr),
    .bank_sel      (bank_sel),
    .bank_rdata    (bank_rdata),
    .active_coefs  (active_coefs),
    .active_delays (active_delays),
    .rf_tx_valid   (rf_tx_valid),
    .rf_tx_data    (rf_tx_data),
    .pd_stb        (pd_stb),
    .pd_data       (pd_data),
    .pd_tag        (pd_tag)
  );

  // Feedback alignment
  logic [5:0]  fb_delay_mu;
  logic [9:0]  fb_delay_d;
  logic        fb_valid;
  logic [31:0] fb_data;

  fb_align u_fb (
    .clk        (core_clk),
    .rst        (core_rst),
    .rf_rx_valid(rf_rx_valid),
    .rf_rx_data (rf_rx_data),
    .cfg_mu     (fb_delay_mu),
    .fb_valid   (fb_valid),
    .fb_data    (fb_data)
  );

  // Capture and memories
  logic         cap_start;
  logic         capturing;
  logic         cap_done;
  logic         cap_abort;
  logic         updating;
  logic         fw_rd_en;
  logic         fw_rd_stream;
  logic [8:0]   fw_rd_word;
  logic [127:0] fw_rd_data;
  logic         upd_rd_en;
  logic         upd_rd_stream;
  logic [8:0]   upd_rd_word;
  logic [127:0] upd_rd_data;
  logic [3:0]   ram_ce;
  logic [3:0]   ram_we;
  logic [7:0]   ram_addr  [4];
  logic [127:0] ram_wdata [4];
  logic [127:0] ram_rdata [4];

  capture u_cap (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .pd_stb       (pd_stb),
    .pd_data      (pd_data),
    .pd_tag       (pd_tag),
    .fb_valid     (fb_valid),
    .fb_data      (fb_data),
    .cfg_delay_d  (fb_delay_d),
    .cap_start    (cap_start),
    .cap_cancel   (cap_cancel),
    .updating     (updating),
    .capturing    (capturing),
    .cap_done     (cap_done),
    .cap_abort    (cap_abort),
    .fw_rd_en     (fw_rd_en),
    .fw_rd_stream (fw_rd_stream),
    .fw_rd_word   (fw_rd_word),
    .fw_rd_data   (fw_rd_data),
    .upd_rd_en    (upd_rd_en),
    .upd_rd_stream(upd_rd_stream),
    .upd_rd_word  (upd_rd_word),
    .upd_rd_data  (upd_rd_data),
    .ram_ce       (ram_ce),
    .ram_we       (ram_we),
    .ram_addr     (ram_addr),
    .ram_wdata    (ram_wdata),
    .ram_rdata    (ram_rdata)
  );

  sram_256x128 u_ram_tx0 (
    .clk    (core_clk),
    .rst    (core_rst),
    .scan_en(scan_en),
    .ce     (ram_ce[0]),
    .we     (ram_we[0]),
    .addr   (ram_addr[0]),
    .wdata  (ram_wdata[0]),
    .rdata  (ram_rdata[0])
  );

  sram_256x128 u_ram_tx1 (
    .clk    (core_clk),
    .rst    (core_rst),
    .scan_en(scan_en),
    .ce     (ram_ce[1]),
    .we     (ram_we[1]),
    .addr   (ram_addr[1]),
    .wdata  (ram_wdata[1]),
    .rdata  (ram_rdata[1])
  );

  sram_256x128 u_ram_fb0 (
    .clk    (core_clk),
    .rst    (core_rst),
    .scan_en(scan_en),
    .ce     (ram_ce[2]),
    .we     (ram_we[2]),
    .addr   (ram_addr[2]),
    .wdata  (ram_wdata[2]),
    .rdata  (ram_rdata[2])
  );

  sram_256x128 u_ram_fb1 (
    .clk    (core_clk),
    .rst    (core_rst),
    .scan_en(scan_en),
    .ce     (ram_ce[3]),
    .we     (ram_we[3]),
    .addr   (ram_addr[3]),
    .wdata  (ram_wdata[3]),
    .rdata  (ram_rdata[3])
  );

  // Update engine
  logic        upd_start;
  logic        upd_done;
  logic        upd_invalid;
  logic [15:0] upd_cycles;
  logic        upd_bank_we;
  logic [3:0]  upd_bank_addr;
  logic [31:0] upd_bank_wdata;
  logic        upd_commit_set;
  logic        mu_step_valid;
  logic [1:0]  mu_step;

  update_engine #(.MEM_TAPS(MEM_TAPS)) u_upd (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .start         (upd_start),
    .cancel        (upd_cancel),
    .cfg_k         (cfg_rls_k),
    .cfg_p0        (cfg_rls_p0),
    .active_coefs  (active_coefs),
    .active_delays (active_delays),
    .commit_pending(commit_pending),
    .rd_en         (upd_rd_en),
    .rd_stream     (upd_rd_stream),
    .rd_word       (upd_rd_word),
    .rd_data       (upd_rd_data),
    .bank_we       (upd_bank_we),
    .bank_addr     (upd_bank_addr),
    .bank_wdata    (upd_bank_wdata),
    .commit_set    (upd_commit_set),
    .updating      (updating),
    .done          (upd_done),
    .invalid       (upd_invalid),
    .cycles        (upd_cycles),
    .mu_step_valid (mu_step_valid),
    .mu_step       (mu_step)
  );

  // Core-side registers
  core_csr #(.MEM_TAPS(MEM_TAPS)) u_csr (
    .clk           (core_clk),
    .rst           (core_rst),
    .creq          (creq),
    .creq_we       (creq_we),
    .creq_addr     (creq_addr),
    .creq_wdata    (creq_wdata),
    .cack          (cack),
    .cack_err      (cack_err),
    .cack_rdata    (cack_rdata),
    .sticky_status (sticky_status),
    .underrun      (underrun),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .commit_set    (commit_set),
    .commit_pending(commit_pending),
    .swap_done     (swap_done),
    .bank_raddr    (bank_raddr),
    .bank_sel      (bank_sel),
    .bank_rdata    (bank_rdata),
    .upd_bank_we   (upd_bank_we),
    .upd_bank_addr (upd_bank_addr),
    .upd_bank_wdata(upd_bank_wdata),
    .upd_commit_set(upd_commit_set),
    .cap_start     (cap_start),
    .cap_cancel    (cap_cancel),
    .upd_cancel    (upd_cancel),
    .capturing     (capturing),
    .cap_done      (cap_done),
    .cap_abort     (cap_abort),
    .fw_rd_en      (fw_rd_en),
    .fw_rd_stream  (fw_rd_stream),
    .fw_rd_word    (fw_rd_word),
    .fw_rd_data    (fw_rd_data),
    .fb_delay_d    (fb_delay_d),
    .fb_delay_mu   (fb_delay_mu),
    .upd_start     (upd_start),
    .updating      (updating),
    .upd_done      (upd_done),
    .upd_invalid   (upd_invalid),
    .upd_cycles    (upd_cycles),
    .mu_step_valid (mu_step_valid),
    .mu_step       (mu_step)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
