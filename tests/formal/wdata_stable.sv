// u_regs holds write data bit 15 still while a core-side write is in flight, so that u_csr can read it in its
// execute cycle without a request register (release 1.3.1, W1C of COMMIT_DROPPED)
module wdata_stable (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic        s_axi_awvalid,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_rready,
  input  logic        cack,
  input  logic        cack_err,
  input  logic [31:0] cack_rdata,
  input  logic [7:0]  sticky_status
);

  logic        creq;
  logic        creq_we;
  logic [11:2] creq_addr;
  logic [31:0] creq_wdata;
  logic        s_axi_wready;

  axi_regs #(.MEM_TAPS(1)) dut (
    .clk          (clk),
    .rst          (rst),
    .core_rst     (core_rst),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (),
    .s_axi_rresp  (),
    .irq          (),
    .cfg_mod16    (),
    .cfg_cfr_level(),
    .cfg_rls_k    (),
    .cfg_rls_p0   (),
    .creq         (creq),
    .creq_we      (creq_we),
    .creq_addr    (creq_addr),
    .creq_wdata   (creq_wdata),
    .cack         (cack),
    .cack_err     (cack_err),
    .cack_rdata   (cack_rdata),
    .sticky_status(sticky_status)
  );

  // Start from an AXI reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (rst);
  end

  // The write channel stays closed while a write is in flight, and bit 15 does not move
  logic past_wdata_15;

  always_ff @(posedge clk) begin
    past_wdata_15 <= creq_wdata[15];
    if (started) begin
      assert (creq == dut.core_busy);
      if (creq && creq_we)
        assert (!dut.wready_q && !dut.bvalid_q);
      if (creq && creq_we)
        assert (!s_axi_wready);
      if (creq && creq_we && $past(started))
        assert (creq_wdata[15] == past_wdata_15);
    end
  end

endmodule
