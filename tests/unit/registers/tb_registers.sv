// Unit testbench of axi_regs and core_csr with stubs of the core units
`timescale 1ns/1ps

module tb_registers #(
  parameter int MEM_TAPS = 2
);

  localparam int COEFS = 3 * MEM_TAPS;

  // Tap delays in the bank layout: the fields that exist, and the reset value d_m = m
  localparam logic [31:0] DELAY_FIELDS = (MEM_TAPS == 1) ? 32'h0000_000F
                                       : (MEM_TAPS == 2) ? 32'h0000_0F0F : 32'h000F_0F0F;
  localparam logic [31:0] DELAYS_RESET = (MEM_TAPS == 1) ? 32'h0000_0000
                                       : (MEM_TAPS == 2) ? 32'h0000_0100 : 32'h0002_0100;
  localparam int VECTORS = 600;
  localparam logic [3:0] METAL = 4'd0;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] CONFIG        = 12'h004;
  localparam logic [11:0] CFR_LEVEL     = 12'h008;
  localparam logic [11:0] RLS_CONFIG    = 12'h00C;
  localparam logic [11:0] CONTROL       = 12'h010;
  localparam logic [11:0] STATUS        = 12'h014;
  localparam logic [11:0] IRQ_ENABLE    = 12'h018;
  localparam logic [11:0] FB_DELAY      = 12'h01C;
  localparam logic [11:0] UPDATE_CYCLES = 12'h020;
  localparam logic [11:0] CAPTURE_ADDR  = 12'h024;
  localparam logic [11:0] REVISION      = 12'h028;
  localparam logic [11:0] CAPTURE_DATA  = 12'h030;
  localparam logic [11:0] STAGED_DELAYS = 12'h040;
  localparam logic [11:0] ACTIVE_DELAYS = 12'h044;
  localparam logic [11:0] STAGED_COEF   = 12'h080;
  localparam logic [11:0] ACTIVE_COEF   = 12'h0C0;

  // Latencies in axi_clk cycles from the last request handshake to the response
  localparam int LOCAL_LATENCY = 1;
  localparam int CORE_LATENCY = 3;
  localparam int CAPTURE_DATA_LATENCY = 4;

  // Clocks with aligned rising edges
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  initial forever #0.5 core_clk = ~core_clk;

  initial begin
    #0.5 axi_clk = 1'b1;
    forever #1.0 axi_clk = ~axi_clk;
  end

  int core_cycle = 0;
  int axi_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  // Reset synchronizers
  logic       core_rst_n = 1'b0;
  logic       axi_rst_n = 1'b0;
  logic [1:0] core_sync = 2'b11;
  logic [1:0] axi_sync = 2'b11;
  logic       core_rst;
  logic       axi_rst;

  always_ff @(posedge core_clk) core_sync <= {core_sync[0], ~core_rst_n};
  always_ff @(posedge axi_clk) axi_sync <= {axi_sync[0], ~axi_rst_n};

  assign core_rst = core_sync[1];
  assign axi_rst  = axi_sync[1];

  // AXI master signals
  logic        awvalid = 1'b0;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bready = 1'b0;
  logic        arvalid = 1'b0;
  logic [11:0] araddr = '0;
  logic        rready = 1'b0;
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;

  // Register file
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
  logic [7:0]  sticky_status;

  logic         underrun;
  logic         bank_we;
  logic [3:0]   bank_addr;
  logic [31:0]  bank_wdata;
  logic         commit_set;
  logic         commit_pending;
  logic         swap_done;
  logic [3:0]   bank_raddr;
  logic         bank_sel;
  logic [31:0]  bank_rdata;
  logic         upd_bank_we;
  logic [3:0]   upd_bank_addr;
  logic [31:0]  upd_bank_wdata;
  logic         upd_commit_set;
  logic         cap_start;
  logic         cap_cancel;
  logic         upd_cancel;
  logic         capturing;
  logic         cap_done;
  logic         cap_abort;
  logic         fw_rd_en;
  logic         fw_rd_stream;
  logic [8:0]   fw_rd_word;
  logic [127:0] fw_rd_data;
  logic [9:0]   fb_delay_d;
  logic [5:0]   fb_delay_mu;
  logic         upd_start;
  logic         updating;
  logic         upd_done;
  logic         upd_invalid;
  logic [15:0]  upd_cycles;
  logic         mu_step_valid;
  logic [1:0]   mu_step;

  axi_regs #(.MEM_TAPS(MEM_TAPS)) u_regs (
    .clk          (axi_clk),
    .rst          (axi_rst),
    .core_rst     (core_rst),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_awaddr (awaddr),
    .s_axi_wvalid (wvalid),
    .s_axi_wready (wready),
    .s_axi_wdata  (wdata),
    .s_axi_wstrb  (wstrb),
    .s_axi_bvalid (bvalid),
    .s_axi_bready (bready),
    .s_axi_bresp  (bresp),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_araddr (araddr),
    .s_axi_rvalid (rvalid),
    .s_axi_rready (rready),
    .s_axi_rdata  (rdata),
    .s_axi_rresp  (rresp),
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

  // Checks
  int errors = 0;
  int checks = 0;
  int corrupt = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("BENCH FAIL: %s (t=%0t)", message, $time);
    end
  endtask

  task automatic check_value(input logic [31:0] seen, input logic [31:0] expected, input string what);
    check(seen === expected, $sformatf("%s: got %08h, expected %08h", what, seen, expected));
  endtask

  // Stub state forced by the vector runs
  logic set_state = 1'b0;
  logic set_capturing = 1'b0;
  logic set_updating = 1'b0;
  logic set_commit = 1'b0;

  // Predistorter bank stub
  logic [31:0] staged [16];
  logic [31:0] active [16];
  logic        gap = 1'b0;
  logic        swap;
  logic        commit_pending_q;
  logic        swap_done_q;

  function automatic logic [31:0] entry_mask(input logic [3:0] address);
    if (address == 4'd15)
      return DELAY_FIELDS;
    return 32'h3FFF_3FFF;
  endfunction

  // A cancel disarms the swap, also one due in its own cycle
  assign swap = commit_pending_q & gap & ~cap_cancel;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int i = 0; i < 16; i++) begin
        staged[i] <= '0;
        active[i] <= '0;
      end
      staged[0]  <= 32'h0000_1000;
      active[0]  <= 32'h0000_1000;
      staged[15] <= DELAYS_RESET;
      active[15] <= DELAYS_RESET;
      commit_pending_q <= 1'b0;
      swap_done_q <= 1'b0;
    end else begin
      if (bank_we)
        staged[bank_addr] <= bank_wdata & entry_mask(bank_addr);
      if (swap)
        for (int i = 0; i < 16; i++)
          active[i] <= staged[i];
      if (set_state)
        commit_pending_q <= set_commit;
      else
        commit_pending_q <= ((commit_pending_q & ~swap) | commit_set) & ~cap_cancel;
      swap_done_q <= swap;
    end
  end

  assign commit_pending = commit_pending_q;
  assign swap_done = swap_done_q;
  assign bank_rdata = bank_sel ? active[bank_raddr] : staged[bank_raddr];

  // Capture stub with the two-cycle read port, where capturing falls as cap_done or cap_abort rises, and a
  // cancel wins over the end in its own cycle
  logic         capturing_q;
  logic         cap_done_q;
  logic         cap_abort_q;
  logic         finish_done = 1'b0;
  logic         finish_abort = 1'b0;
  logic         read_stage1;
  logic         read_stage2;
  logic [127:0] read_word;
  int           capture_reads = 0;
  int           cap_starts = 0;
  int           cap_cancels = 0;

  function automatic logic [127:0] capture_memory(input logic stream, input logic [8:0] word);
    logic [127:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] low;
      low = 16'((int'(word) * 157 + lane * 4093 + int'(stream) * 31) & 16'hFFFF);
      value[32*lane +: 32] = {stream, 2'b00, word, 2'b00, 2'(lane), low};
    end
    return value;
  endfunction

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      capturing_q <= 1'b0;
      cap_done_q  <= 1'b0;
      cap_abort_q <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      cap_done_q  <= finish_done & capturing_q & ~cap_cancel;
      cap_abort_q <= finish_abort & capturing_q & ~cap_cancel;
      if (set_state)
        capturing_q <= set_capturing;
      else if (cap_start & ~capturing_q)
        capturing_q <= 1'b1;
      else if (finish_done | finish_abort | cap_cancel)
        capturing_q <= 1'b0;
      read_stage1 <= fw_rd_en;
      read_stage2 <= read_stage1;
    end
    if (fw_rd_en)
      read_word <= capture_memory(fw_rd_stream, fw_rd_word);
    if (fw_rd_en & ~core_rst) begin
      capture_reads <= capture_reads + 1;
      if (capturing | updating)
        check(1'b0, "capture port read while capturing or updating");
    end
    if (cap_start & ~core_rst)
      cap_starts <= cap_starts + 1;
    if (cap_cancel & ~core_rst)
      cap_cancels <= cap_cancels + 1;
    if (cap_cancel & (cap_start | (u_csr.state != 3'd1)))
      check(1'b0, "cap_cancel outside the execute cycle of a request");
  end

  // Data is valid only in cycle t + 2
  always_ff @(posedge core_clk)
    fw_rd_data <= read_stage1 ? read_word : {4{32'hDEAD_BEEF}};

  assign capturing = capturing_q;
  assign cap_done  = cap_done_q;
  assign cap_abort = cap_abort_q;

  // Update engine stub
  logic        updating_q;
  logic        upd_done_q = 1'b0;
  logic        upd_invalid_q = 1'b0;
  logic        upd_bank_we_q = 1'b0;
  logic [3:0]  upd_bank_addr_q = '0;
  logic [31:0] upd_bank_wdata_q = '0;
  logic        upd_commit_set_q = 1'b0;
  logic        mu_step_valid_q = 1'b0;
  logic [1:0]  mu_step_q = '0;
  logic [15:0] upd_cycles_q;
  logic [15:0] upd_cycles_next = '0;
  int          upd_starts = 0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      updating_q   <= 1'b0;
      upd_cycles_q <= '0;
    end else begin
      if (set_state)
        updating_q <= set_updating;
      else if (upd_start)
        updating_q <= 1'b1;
      else if (upd_done_q | upd_cancel)
        updating_q <= 1'b0;
      if (upd_done_q)
        upd_cycles_q <= upd_cycles_next;
    end
    if (upd_start & ~core_rst)
      upd_starts <= upd_starts + 1;
    if ((upd_bank_we_q | upd_commit_set_q | mu_step_valid_q | upd_done_q) & ~updating_q & ~upd_stopped)
      check(1'b0, "engine stub drove its outputs while not updating");
  end

  // A cancelled update's remaining outputs are suppressed, as the engine stops one cycle after cap_cancel
  logic upd_stopped = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst | upd_start | set_state)
      upd_stopped <= 1'b0;
    else if (upd_cancel & updating_q)
      upd_stopped <= 1'b1;
  end

  assign updating       = updating_q;
  assign upd_done       = upd_done_q & ~upd_stopped;
  assign upd_invalid    = upd_invalid_q & ~upd_stopped;
  assign upd_bank_we    = upd_bank_we_q & ~upd_stopped;
  assign upd_bank_addr  = upd_bank_addr_q;
  assign upd_bank_wdata = upd_bank_wdata_q;
  assign upd_commit_set = upd_commit_set_q & ~upd_stopped;
  assign mu_step_valid  = mu_step_valid_q & ~upd_stopped;
  assign mu_step        = mu_step_q;
  assign upd_cycles     = upd_cycles_q;

  // Underrun, optionally in the cycle in which a request executes
  logic underrun_q = 1'b0;
  logic underrun_at_execute = 1'b0;

  assign underrun = underrun_q | (underrun_at_execute & (u_csr.state == 3'd1));

  // Cycle at which each request executed in the core domain
  int execute_cycle = 0;
  int engine_final_cycle = 0;
  int reset_last_cycle = 0;
  int capture_done_cycle = 0;
  int capture_end_cycle = 0;

  always @(posedge core_clk) begin
    if (u_csr.state == 3'd1)
      execute_cycle <= core_cycle;
    if (upd_commit_set_q)
      engine_final_cycle <= core_cycle;
    if (cap_done_q)
      capture_done_cycle <= core_cycle;
    if (finish_done)
      capture_end_cycle <= core_cycle + 1;
    if (core_rst)
      reset_last_cycle <= core_cycle;
  end

  // Ready outputs never rise in reset
  always @(posedge axi_clk) begin
    if (axi_rst & (awready | wready | arready))
      check(1'b0, "a ready output is high in reset");
  end

  // Record core_rst at the cycle in which the read channel decides
  bit   pick_core_rst_low = 1'b0;
  bit   first_pick_after_reset = 1'b0;
  logic core_rst_previous = 1'b0;

  always @(posedge axi_clk) begin
    core_rst_previous <= core_rst;
    if (u_regs.pick_read) begin
      pick_core_rst_low <= ~core_rst;
      first_pick_after_reset <= ~core_rst & core_rst_previous;
    end
  end

  // The marked write of the axi reset sweep reached the core
  bit latch_seen = 1'b0;

  always @(posedge core_clk) begin
    if (~core_rst && u_csr.state == 3'd0 && creq && creq_we && creq_addr == 10'h007 && creq_wdata == 32'h22)
      latch_seen = 1'b1;
  end

  // A marked write reached the core, for the sweeps of release 1.3.1
  logic [11:2] mark_address = '0;
  logic [31:0] mark_data = '0;
  bit          mark_seen = 1'b0;

  always @(posedge core_clk) begin
    if (~core_rst && u_csr.state == 3'd0 && creq && creq_we && creq_addr == mark_address && creq_wdata == mark_data)
      mark_seen = 1'b1;
  end

  // irq in the first cycle of a write response and in the cycle before it
  logic bvalid_previous = 1'b0;
  logic irq_previous = 1'b0;
  logic irq_at_bvalid = 1'b0;
  logic irq_before_bvalid = 1'b0;

  always @(negedge axi_clk) begin
    if (bvalid && !bvalid_previous) begin
      irq_at_bvalid = irq;
      irq_before_bvalid = irq_previous;
    end
    bvalid_previous = bvalid;
    irq_previous = irq;
  end

  localparam logic [11:0] UNMAPPED_CORE = 12'h080 + 12'(4 * COEFS);
  logic [11:0] unmapped [11] = '{12'h02C, 12'h048, 12'h04C, 12'h07C, UNMAPPED_CORE, 12'h0BC,
                                 12'h0C0 + 12'(4 * COEFS), 12'h0FC, 12'h100, 12'h800, 12'hFFC};

  // AXI master
  int last_latency = 0;

  task automatic send_address_write(input logic [11:0] address);
    awvalid = 1'b1;
    awaddr = address;
    while (!awready)
      @(negedge axi_clk);
    @(negedge axi_clk);
    awvalid = 1'b0;
  endtask

  task automatic send_data_write(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay) @(negedge axi_clk);
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    while (!wready)
      @(negedge axi_clk);
    @(negedge axi_clk);
    wvalid = 1'b0;
  endtask

  task automatic take_write_response(output logic [1:0] resp, input int stall);
    int waited = 0;
    int start;
    logic [1:0] first;
    start = axi_cycle;
    while (!bvalid && waited < 64) begin
      @(negedge axi_clk);
      waited++;
    end
    check(bvalid, "no write response");
    last_latency = axi_cycle - start;
    first = bresp;
    repeat (stall) begin
      @(negedge axi_clk);
      check(bvalid && bresp == first, "write response changed under back-pressure");
    end
    resp = bresp;
    bready = 1'b1;
    @(negedge axi_clk);
    bready = 1'b0;
    check(!bvalid, "bvalid stayed high after its handshake");
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp,
                           input logic [3:0] strobe = 4'hF, input int stall = 0, input int data_delay = 0);
    @(negedge axi_clk);
    fork
      send_address_write(address);
      send_data_write(data, strobe, data_delay);
    join
    take_write_response(resp, stall);
  endtask

  task automatic take_read_response(output logic [31:0] data, output logic [1:0] resp, input int stall);
    int waited = 0;
    int start;
    logic [31:0] first;
    start = axi_cycle;
    while (!rvalid && waited < 64) begin
      @(negedge axi_clk);
      waited++;
    end
    check(rvalid, "no read response");
    last_latency = axi_cycle - start;
    first = rdata;
    repeat (stall) begin
      @(negedge axi_clk);
      check(rvalid && rdata == first, "read response changed under back-pressure");
    end
    data = rdata;
    resp = rresp;
    rready = 1'b1;
    @(negedge axi_clk);
    rready = 1'b0;
    check(!rvalid, "rvalid stayed high after its handshake");
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                          input int stall = 0);
    @(negedge axi_clk);
    arvalid = 1'b1;
    araddr = address;
    while (!arready)
      @(negedge axi_clk);
    @(negedge axi_clk);
    arvalid = 1'b0;
    take_read_response(data, resp, stall);
  endtask

  // Checked accesses
  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    axi_write(address, data, resp, strobe);
    check(resp == expected, $sformatf("write %03h <= %08h: response %0d, expected %0d", address, data, resp,
                                      expected));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_resp = OKAY);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(address, data, resp);
    check(resp == expected_resp, $sformatf("read %03h: response %0d, expected %0d", address, resp,
                                           expected_resp));
    check_value(data, expected, $sformatf("read %03h", address));
  endtask

  // Core events, driven after a core_clk edge for one cycle
  task automatic pulse_underrun;
    @(posedge core_clk);
    underrun_q <= 1'b1;
    @(posedge core_clk);
    underrun_q <= 1'b0;
  endtask

  task automatic end_capture(input bit aborted);
    @(posedge core_clk);
    if (aborted)
      finish_abort <= 1'b1;
    else
      finish_done <= 1'b1;
    @(posedge core_clk);
    finish_abort <= 1'b0;
    finish_done <= 1'b0;
    repeat (3) @(posedge core_clk);
  endtask

  // The engine writes the staged bank, arms the commit with its final write, steps the delay and ends
  task automatic end_update(input bit invalid, input logic [1:0] step, input logic [15:0] cycles,
                            input logic [31:0] base);
    @(posedge core_clk);
    if (!invalid) begin
      for (int i = 0; i < COEFS; i++) begin
        upd_bank_we_q    <= 1'b1;
        upd_bank_addr_q  <= 4'(i);
        upd_bank_wdata_q <= base + 32'(i);
        @(posedge core_clk);
      end
      upd_bank_addr_q  <= 4'd15;
      upd_bank_wdata_q <= 32'h0004_0301 & DELAY_FIELDS;
      upd_commit_set_q <= 1'b1;
      @(posedge core_clk);
      upd_bank_we_q    <= 1'b0;
      upd_commit_set_q <= 1'b0;
    end
    mu_step_valid_q <= 1'b1;
    mu_step_q <= step;
    upd_done_q <= 1'b1;
    upd_invalid_q <= invalid;
    upd_cycles_next <= cycles;
    @(posedge core_clk);
    mu_step_valid_q <= 1'b0;
    upd_done_q <= 1'b0;
    upd_invalid_q <= 1'b0;
    repeat (3) @(posedge core_clk);
  endtask

  task automatic packet_gap;
    @(posedge core_clk);
    gap <= 1'b1;
    repeat (2) @(posedge core_clk);
    gap <= 1'b0;
    repeat (2) @(posedge core_clk);
  endtask

  task automatic force_state(input bit capturing_value, input bit updating_value, input bit commit_value);
    @(posedge core_clk);
    set_state <= 1'b1;
    set_capturing <= capturing_value;
    set_updating <= updating_value;
    set_commit <= commit_value;
    @(posedge core_clk);
    set_state <= 1'b0;
    repeat (2) @(posedge core_clk);
  endtask

  task automatic reset_core(input int cycles = 16);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic reset_axi(input int cycles = 8);
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (cycles) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    repeat (3) @(negedge axi_clk);
  endtask

  // Reset values of every register
  task automatic test_reset_values;
    expect_read(ID, 32'h5444_5044);
    expect_read(CONFIG, 32'h0);
    expect_read(CFR_LEVEL, 32'h0000_0FFF);
    expect_read(RLS_CONFIG, 32'h0000_080A);
    expect_read(CONTROL, 32'h0);
    expect_read(STATUS, 32'h0);
    expect_read(IRQ_ENABLE, 32'h0);
    expect_read(FB_DELAY, 32'h0);
    expect_read(UPDATE_CYCLES, 32'h0);
    expect_read(CAPTURE_ADDR, 32'h0);
    expect_read(REVISION, {8'd1, 8'd7, 6'd0, 2'(MEM_TAPS), 4'd0, METAL});
    expect_read(STAGED_DELAYS, DELAYS_RESET);
    expect_read(ACTIVE_DELAYS, DELAYS_RESET);
    for (int i = 0; i < COEFS; i++) begin
      expect_read(STAGED_COEF + 12'(4 * i), i == 0 ? 32'h0000_1000 : 32'h0);
      expect_read(ACTIVE_COEF + 12'(4 * i), i == 0 ? 32'h0000_1000 : 32'h0);
    end
    check(irq == 1'b0, "irq after reset");
    check({cfg_mod16, cfg_cfr_level, cfg_rls_k, cfg_rls_p0} == {1'b0, 12'hFFF, 4'd10, 4'd8},
          "configuration outputs after reset");
    check({fb_delay_d, fb_delay_mu} == 16'd0, "delay outputs after reset");
  endtask

  // Read and write of every writable register, reserved bits ignored
  task automatic test_read_write;
    expect_write(CONFIG, 32'h0000_0001, OKAY);
    expect_read(CONFIG, 32'h1);
    check(cfg_mod16 == 1'b1, "cfg_mod16");
    expect_write(CONFIG, 32'h0, OKAY);
    expect_read(CONFIG, 32'h0);
    expect_write(CFR_LEVEL, 32'h0000_05A3, OKAY);
    expect_read(CFR_LEVEL, 32'h0000_05A3);
    check(cfg_cfr_level == 12'h5A3, "cfg_cfr_level");
    expect_write(RLS_CONFIG, 32'h0000_030C, OKAY);
    expect_read(RLS_CONFIG, 32'h0000_030C);
    check(cfg_rls_k == 4'd12 && cfg_rls_p0 == 4'd3, "cfg_rls_k and cfg_rls_p0");
    expect_write(IRQ_ENABLE, 32'h0000_7F00, OKAY);
    expect_read(IRQ_ENABLE, 32'h0000_7F00);
    expect_write(IRQ_ENABLE, 32'h0, OKAY);
    expect_write(FB_DELAY, 32'h003F_03FF, OKAY);
    expect_read(FB_DELAY, 32'h003F_03FF);
    check(fb_delay_d == 10'd1023 && fb_delay_mu == 6'd63, "delay outputs");
    expect_write(FB_DELAY, 32'h0015_0123, OKAY);
    expect_read(FB_DELAY, 32'h0015_0123);
    check(fb_delay_d == 10'h123 && fb_delay_mu == 6'h15, "delay outputs");
    expect_write(CAPTURE_ADDR, 32'h0000_11FF, OKAY);
    expect_read(CAPTURE_ADDR, 32'h0000_11FF);
    check(fw_rd_word == 9'h1FF && fw_rd_stream == 1'b1, "capture address outputs");
    expect_write(CAPTURE_ADDR, 32'h0000_0055, OKAY);
    expect_read(CAPTURE_ADDR, 32'h0000_0055);
    expect_write(STAGED_DELAYS, 32'h0001_0205 & DELAY_FIELDS, OKAY);
    expect_read(STAGED_DELAYS, 32'h0001_0205 & DELAY_FIELDS);
    for (int i = 0; i < COEFS; i++)
      expect_write(STAGED_COEF + 12'(4 * i), 32'h3FFF_3FFF & 32'(i * 32'h0707_0B0B + 32'h2001_3002), OKAY);
    for (int i = 0; i < COEFS; i++)
      expect_read(STAGED_COEF + 12'(4 * i), 32'h3FFF_3FFF & 32'(i * 32'h0707_0B0B + 32'h2001_3002));
    expect_read(ACTIVE_COEF, 32'h0000_1000);
    expect_read(ACTIVE_DELAYS, DELAYS_RESET);
    expect_write(CONTROL, 32'h0, OKAY);
    expect_read(CONTROL, 32'h0);

    // Each data bit outside a register's fields gets SLVERR, with no effect
    for (int n = 0; n < 32; n++) begin
      for (int r = 0; r < 10; r++) begin
        if (((fields_of[r] >> n) & 32'd1) == 32'd0)
          expect_write(writable[r], 32'd1 << n, SLVERR);
      end
    end
    expect_read(CONFIG, 32'h0);
    expect_read(CFR_LEVEL, 32'h0000_05A3);
    expect_read(RLS_CONFIG, 32'h0000_030C);
    expect_read(IRQ_ENABLE, 32'h0);
    expect_read(FB_DELAY, 32'h0015_0123);
    expect_read(CAPTURE_ADDR, 32'h0000_0055);
    expect_read(STAGED_DELAYS, 32'h0001_0205 & DELAY_FIELDS);
    expect_read(STAGED_COEF, 32'h2001_3002);
    expect_read(STATUS, 32'h0);
    check(cap_starts == 0, "no capture from a refused CONTROL write");
  endtask

  logic [11:0] writable [10] = '{CONFIG, CFR_LEVEL, RLS_CONFIG, IRQ_ENABLE, CONTROL, STATUS, FB_DELAY,
                                 CAPTURE_ADDR, STAGED_DELAYS, STAGED_COEF};
  logic [31:0] fields_of [10] = '{32'h0000_0001, 32'h0000_0FFF, 32'h0000_0F0F, 32'h0000_7F00, 32'h0000_000F,
                                  32'h0000_FF1F, 32'h003F_03FF, 32'h0000_11FF, DELAY_FIELDS, 32'h3FFF_3FFF};

  // Decode errors and out-of-range settings, each without effect
  task automatic test_decode_errors;
    expect_write(CFR_LEVEL, 32'h123, OKAY);
    expect_write(CFR_LEVEL + 12'd1, 32'h456, SLVERR);
    expect_write(CFR_LEVEL + 12'd2, 32'h456, SLVERR);
    expect_write(CFR_LEVEL + 12'd3, 32'h456, SLVERR);
    for (int s = 0; s < 15; s++)
      expect_write(CFR_LEVEL, 32'h456, SLVERR, 4'(s));
    expect_read(CFR_LEVEL, 32'h123);
    expect_read(CFR_LEVEL + 12'd2, 32'h0, SLVERR);
    expect_read(FB_DELAY + 12'd1, 32'h0, SLVERR);
    expect_write(FB_DELAY + 12'd2, 32'h0, SLVERR);
    expect_write(FB_DELAY, 32'h0, SLVERR, 4'h7);
    expect_read(FB_DELAY, 32'h0015_0123);
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, SLVERR);
      expect_write(unmapped[i], 32'hFFFF_FFFF, SLVERR);
    end
    expect_write(ID, 32'h0, SLVERR);
    expect_write(REVISION, 32'h0, SLVERR);
    expect_read(REVISION, {8'd1, 8'd7, 6'd0, 2'(MEM_TAPS), 4'd0, METAL});
    expect_write(UPDATE_CYCLES, 32'h0, SLVERR);
    expect_write(ACTIVE_DELAYS, 32'h0, SLVERR);
    expect_write(ACTIVE_COEF, 32'h0, SLVERR);
    expect_write(CAPTURE_DATA + 12'd8, 32'h0, SLVERR);
    expect_read(ACTIVE_COEF, 32'h0000_1000);
    expect_write(RLS_CONFIG, 32'h0000_0509, OKAY);
    for (int k = 0; k < 16; k++)
      for (int p = 0; p < 16; p++)
        expect_write(RLS_CONFIG, 32'((p << 8) | k), (k >= 8 && p <= 9) ? OKAY : SLVERR);
    expect_write(RLS_CONFIG, 32'h0000_0509, OKAY);
    expect_write(RLS_CONFIG, 32'h0000_0507, SLVERR);
    expect_write(RLS_CONFIG, 32'h0000_0A0F, SLVERR);
    expect_read(RLS_CONFIG, 32'h0000_0509);
    expect_write(STAGED_DELAYS, 32'h0000_0707, SLVERR);
    expect_write(STAGED_DELAYS, 32'h0007_0307, SLVERR);
    expect_write(STAGED_DELAYS, 32'h0004_0307 & DELAY_FIELDS, OKAY);
    expect_read(STAGED_DELAYS, 32'h0004_0307 & DELAY_FIELDS);
    if (MEM_TAPS == 3) begin
      expect_write(STAGED_DELAYS, 32'h0003_0307, SLVERR);
      expect_write(STAGED_DELAYS, 32'h0007_0707, SLVERR);
    end
    if (MEM_TAPS == 1)
      expect_write(STAGED_DELAYS, 32'h0000_0007, OKAY);
  endtask

  // Capture, update, commit and swap with their status bits
  task automatic test_capture_update;
    logic [1:0] resp;
    int starts;
    reset_core();
    expect_write(FB_DELAY, 32'h003F_0064, OKAY);
    starts = cap_starts;
    expect_write(CONTROL, 32'h0000_0003, OKAY);
    check(cap_starts == starts + 1, "one cap_start for CAPTURE");
    expect_read(STATUS, 32'h0000_0001);
    expect_write(CONTROL, 32'h0000_0001, SLVERR);
    expect_write(FB_DELAY, 32'h0, SLVERR);
    expect_read(CAPTURE_DATA, 32'h0, SLVERR);
    expect_write(CONTROL, 32'h0000_0004, OKAY);
    expect_read(STATUS, 32'h0000_0005);
    expect_write(STAGED_COEF, 32'h0, SLVERR);
    expect_write(CONTROL, 32'h0000_0004, SLVERR);
    packet_gap();
    expect_read(STATUS, 32'h0000_4001);
    expect_write(STATUS, 32'h0000_4000, OKAY);
    end_capture(1'b0);
    check(upd_starts == 1, "upd_start after a capture with UPDATE");
    expect_read(STATUS, 32'h0000_0102);
    check(cap_starts == starts + 1, "refused CAPTURE gave no cap_start");
    expect_write(CONTROL, 32'h0000_0001, SLVERR);
    expect_write(CONTROL, 32'h0000_0004, SLVERR);
    expect_write(FB_DELAY, 32'h0, SLVERR);
    expect_read(CAPTURE_DATA, 32'h0, SLVERR);
    expect_write(STAGED_DELAYS, DELAYS_RESET, SLVERR);
    expect_read(FB_DELAY, 32'h003F_0064);
    end_update(1'b0, 2'b01, 16'd41234, 32'h0100_0200);
    expect_read(FB_DELAY, 32'h0000_0065);
    expect_read(UPDATE_CYCLES, 32'd41234);
    expect_read(STATUS, 32'h0000_0504);
    for (int i = 0; i < COEFS; i++)
      expect_read(STAGED_COEF + 12'(4 * i), 32'h0100_0200 + 32'(i));
    expect_read(STAGED_DELAYS, 32'h0004_0301 & DELAY_FIELDS);
    expect_read(ACTIVE_DELAYS, DELAYS_RESET);
    expect_write(STAGED_COEF, 32'h0, SLVERR);
    expect_write(CONTROL, 32'h0000_0004, SLVERR);
    starts = cap_starts;
    expect_write(CONTROL, 32'h0000_0001, OKAY);
    check(cap_starts == starts + 1, "CAPTURE allowed while a commit is pending");
    end_capture(1'b1);
    check(upd_starts == 1, "no upd_start after an aborted capture or one without UPDATE");
    packet_gap();
    expect_read(STATUS, 32'h0000_4700);
    for (int i = 0; i < COEFS; i++)
      expect_read(ACTIVE_COEF + 12'(4 * i), 32'h0100_0200 + 32'(i));
    expect_read(ACTIVE_DELAYS, 32'h0004_0301 & DELAY_FIELDS);
    expect_write(STATUS, 32'h0000_7F1F, OKAY);
    expect_read(STATUS, 32'h0);
    expect_write(STAGED_COEF, 32'h0000_0123, OKAY);
    expect_write(CONTROL, 32'h0000_0004, OKAY);
    packet_gap();
    expect_read(ACTIVE_COEF, 32'h0000_0123);
    expect_write(STATUS, 32'h0000_4000, OKAY);
    // An invalid update writes nothing and arms no commit
    expect_write(CONTROL, 32'h0000_0003, OKAY);
    end_capture(1'b0);
    check(upd_starts == 2, "second update started");
    end_update(1'b1, 2'b11, 16'd40000, 32'h0);
    expect_read(STATUS, 32'h0000_0D00);
    expect_read(FB_DELAY, 32'h003F_0064);
    expect_read(STAGED_COEF, 32'h0000_0123);
    expect_write(STATUS, 32'h0000_0D00, OKAY);
    axi_write(CONTROL, 32'h0000_0001, resp);
    end_capture(1'b0);
    check(upd_starts == 2, "no update after a capture without UPDATE");
    expect_read(STATUS, 32'h0000_0100);
    expect_write(STATUS, 32'h0000_0100, OKAY);
  endtask

  // Capture window reads, one port read each, data taken at t + 2
  task automatic test_capture_reads;
    int reads;
    logic [127:0] word;
    for (int n = 0; n < 6; n++) begin
      logic stream;
      logic [8:0] index;
      stream = n[0];
      index = (n == 2) ? 9'h1FF : 9'(n * 83);
      word = capture_memory(stream, index);
      expect_write(CAPTURE_ADDR, {19'd0, stream, 3'd0, index}, OKAY);
      for (int lane = 0; lane < 4; lane++) begin
        reads = capture_reads;
        expect_read(CAPTURE_DATA + 12'(4 * lane), word[32*lane +: 32]);
        check(capture_reads == reads + 1, "one capture port read per CAPTURE_DATA read");
        check(last_latency == CAPTURE_DATA_LATENCY, $sformatf("capture read latency %0d", last_latency));
      end
    end
    reads = capture_reads;
    expect_read(CAPTURE_ADDR, 32'h0000_1000 | 32'(5 * 83));
    expect_read(CAPTURE_DATA + 12'd2, 32'h0, SLVERR);
    check(capture_reads == reads, "no port read for a misaligned access");
  endtask

  // Feedback delay stepping with carry, borrow and saturation
  task automatic delay_step(input logic [31:0] start, input logic [1:0] step, input logic [31:0] expected,
                            input bit saturates);
    expect_write(FB_DELAY, start, OKAY);
    force_state(1'b0, 1'b1, 1'b0);
    @(posedge core_clk);
    mu_step_valid_q <= 1'b1;
    mu_step_q <= step;
    @(posedge core_clk);
    mu_step_valid_q <= 1'b0;
    force_state(1'b0, 1'b0, 1'b0);
    expect_read(FB_DELAY, expected);
    expect_read(STATUS, saturates ? 32'h0000_1000 : 32'h0);
    expect_write(STATUS, 32'h0000_1000, OKAY);
  endtask

  task automatic test_delay_steps;
    delay_step(32'h003F_0005, 2'b01, 32'h0000_0006, 1'b0);
    delay_step(32'h0000_0006, 2'b11, 32'h003F_0005, 1'b0);
    delay_step(32'h0001_0000, 2'b11, 32'h0000_0000, 1'b0);
    delay_step(32'h0000_0000, 2'b11, 32'h0000_0000, 1'b1);
    delay_step(32'h003E_03FF, 2'b01, 32'h003F_03FF, 1'b0);
    delay_step(32'h003F_03FF, 2'b01, 32'h003F_03FF, 1'b1);
    delay_step(32'h0020_0200, 2'b00, 32'h0020_0200, 1'b0);
  endtask

  // Sticky bits, W1C, a set meeting a clear, and the interrupt
  task automatic test_sticky_irq;
    logic [1:0] resp;
    expect_write(IRQ_ENABLE, 32'h0000_2000, OKAY);
    pulse_underrun();
    repeat (3) @(negedge axi_clk);
    check(irq == 1'b1, "irq from UNDERRUN");
    expect_read(STATUS, 32'h0000_2000);
    expect_write(STATUS, 32'h0000_5F0F, OKAY);
    expect_read(STATUS, 32'h0000_2000);
    check(irq == 1'b1, "irq stays while UNDERRUN is set");
    axi_write(STATUS, 32'h0000_2000, resp);
    check(irq == 1'b0, "irq low by the response of the clearing write");
    pulse_underrun();
    repeat (3) @(negedge axi_clk);
    check(irq == 1'b1, "irq again");
    expect_write(IRQ_ENABLE, 32'h0000_5F00, OKAY);
    repeat (2) @(negedge axi_clk);
    check(irq == 1'b0, "irq masked");
    underrun_at_execute = 1'b1;
    expect_write(STATUS, 32'h0000_2000, OKAY);
    underrun_at_execute = 1'b0;
    expect_read(STATUS, 32'h0000_2000);
    expect_write(STATUS, 32'h0000_2000, OKAY);
    expect_read(STATUS, 32'h0);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      expect_write(IRQ_ENABLE, 32'h0000_7F00 & ~(32'h100 << bit_index), OKAY);
      force_state(1'b0, 1'b0, 1'b0);
      case (bit_index)
        0: begin
          force_state(1'b1, 1'b0, 1'b0);
          end_capture(1'b0);
        end
        1: begin
          force_state(1'b1, 1'b0, 1'b0);
          end_capture(1'b1);
        end
        2: begin
          force_state(1'b0, 1'b1, 1'b0);
          end_update(1'b1, 2'b00, 16'd1, 32'h0);
          expect_write(STATUS, 32'h0000_0800, OKAY);
        end
        3: begin
          force_state(1'b0, 1'b1, 1'b0);
          end_update(1'b1, 2'b00, 16'd1, 32'h0);
          expect_write(STATUS, 32'h0000_0400, OKAY);
        end
        4: delay_step_no_check();
        5: pulse_underrun();
        default: begin
          force_state(1'b0, 1'b0, 1'b1);
          packet_gap();
        end
      endcase
      repeat (3) @(negedge axi_clk);
      check(irq == 1'b0, $sformatf("irq with bit %0d disabled", bit_index));
      expect_read(STATUS, 32'h100 << bit_index);
      expect_write(IRQ_ENABLE, 32'h100 << bit_index, OKAY);
      repeat (2) @(negedge axi_clk);
      check(irq == 1'b1, $sformatf("irq from bit %0d", bit_index));
      expect_write(STATUS, 32'h100 << bit_index, OKAY);
      check(irq == 1'b0, $sformatf("irq cleared for bit %0d", bit_index));
    end
    expect_write(IRQ_ENABLE, 32'h0, OKAY);
  endtask

  task automatic delay_step_no_check;
    expect_write(FB_DELAY, 32'h0, OKAY);
    force_state(1'b0, 1'b1, 1'b0);
    @(posedge core_clk);
    mu_step_valid_q <= 1'b1;
    mu_step_q <= 2'b11;
    @(posedge core_clk);
    mu_step_valid_q <= 1'b0;
    force_state(1'b0, 1'b0, 1'b0);
  endtask

  // Back-pressure, both channel orders, a read and a write pending together, latencies
  task automatic test_channels;
    logic [1:0]  resp;
    logic [31:0] data;
    axi_write(CFR_LEVEL, 32'h0000_0ABC, resp, 4'hF, 5, 0);
    check(resp == OKAY && last_latency == LOCAL_LATENCY, $sformatf("local write latency %0d", last_latency));
    axi_write(FB_DELAY, 32'h0000_0111, resp, 4'hF, 7, 0);
    check(resp == OKAY && last_latency == CORE_LATENCY, $sformatf("core write latency %0d", last_latency));
    axi_read(FB_DELAY, data, resp, 6);
    check(resp == OKAY && data == 32'h111 && last_latency == CORE_LATENCY,
          $sformatf("core read latency %0d", last_latency));
    axi_read(CFR_LEVEL, data, resp, 3);
    check(resp == OKAY && data == 32'hABC && last_latency == LOCAL_LATENCY,
          $sformatf("local read latency %0d", last_latency));
    axi_write(FB_DELAY, 32'h0000_0222, resp, 4'hF, 0, 4);
    check(resp == OKAY, "data after address");
    expect_read(FB_DELAY, 32'h222);
    @(negedge axi_clk);
    fork
      begin
        wvalid = 1'b1;
        wdata = 32'h0000_0333;
        wstrb = 4'hF;
        @(negedge axi_clk);
        wvalid = 1'b0;
        repeat (3) @(negedge axi_clk);
        send_address_write(FB_DELAY);
        take_write_response(resp, 0);
      end
    join
    check(resp == OKAY, "address after data");
    expect_read(FB_DELAY, 32'h333);
    // A write and a read accepted in the same cycle: the write goes first
    for (int order = 0; order < 2; order++) begin
      @(negedge axi_clk);
      fork
        axi_write(FB_DELAY, 32'h0000_0200 + 32'(order), resp, 4'hF, order * 3);
        axi_read(FB_DELAY, data, resp, 2 - order);
      join
      check_value(data, 32'h0000_0200 + 32'(order), "write executes before a read pending with it");
    end
    @(negedge axi_clk);
    fork
      axi_write(CFR_LEVEL, 32'h0000_0777, resp);
      axi_read(CFR_LEVEL, data, resp);
    join
    check(data == 32'h777, "local write before local read");
    // Next write waits while bvalid is held
    @(negedge axi_clk);
    fork
      axi_write(CFR_LEVEL, 32'h0000_0001, resp, 4'hF, 6);
      begin
        repeat (3) @(negedge axi_clk);
        check(!awready && !wready, "no second write accepted before bready");
      end
    join
  endtask

  // Staged writes meeting the engine's final write and commit in each nearby cycle
  task automatic test_engine_meets_firmware;
    logic [1:0] resp;
    int offsets_seen [int];
    for (int lead = 0; lead < 12; lead++) begin
      reset_core();
      force_state(1'b0, 1'b1, 1'b0);
      fork
        begin
          repeat (lead) @(posedge core_clk);
          end_update(1'b0, 2'b00, 16'd5, 32'h0000_0500);
        end
        begin
          repeat (8) @(posedge core_clk);
          axi_write(STAGED_COEF + 12'd4, 32'h0000_0ABC, resp);
        end
      join
      check(resp == SLVERR, $sformatf("staged write near the engine's final write (lead %0d)", lead));
      offsets_seen[engine_final_cycle - execute_cycle] = 1;
      expect_read(STAGED_COEF + 12'd4, 32'h0000_0501);
      packet_gap();
      expect_read(ACTIVE_COEF + 12'd4, 32'h0000_0501);
    end
    for (int offset = -2; offset <= 1; offset++)
      check(offsets_seen.exists(offset), $sformatf("final write at offset %0d from execute was covered", offset));
  endtask

  // Requests that an update refuses, meeting the end of the capture that starts it
  task automatic test_capture_end_meets_firmware;
    logic [1:0] resp;
    logic [31:0] data;
    int offsets_seen [int];
    int starts;
    for (int kind = 0; kind < 3; kind++) begin
      offsets_seen.delete();
      for (int lead = 0; lead < 12; lead++) begin
        reset_core();
        expect_write(CONTROL, 32'h0000_0003, OKAY);
        starts = cap_starts;
        fork
          begin
            repeat (lead) @(posedge core_clk);
            end_capture(1'b0);
          end
          begin
            repeat (3) @(posedge core_clk);
            case (kind)
              0: axi_write(CONTROL, 32'h0000_0001, resp);
              1: axi_write(FB_DELAY, 32'h0000_0001, resp);
              default: axi_read(CAPTURE_DATA, data, resp);
            endcase
          end
        join
        check(resp == SLVERR, $sformatf("request kind %0d near the end of capture (lead %0d)", kind, lead));
        check(cap_starts == starts, "no second capture started");
        offsets_seen[capture_done_cycle - execute_cycle] = 1;
        repeat (4) @(posedge core_clk);
        check(updating, "update runs after the capture");
        end_update(1'b1, 2'b00, 16'd1, 32'h0);
        expect_read(FB_DELAY, 32'h0);
      end
      for (int offset = -2; offset <= 1; offset++)
        check(offsets_seen.exists(offset), $sformatf("cap_done at offset %0d from execute was covered", offset));
    end
  endtask

  // CANCEL against the capture, the update request, the update and a commit
  task automatic test_cancel;
    int starts;
    int updates;
    reset_core();
    starts = cap_starts;
    updates = upd_starts;
    expect_write(CONTROL, 32'h0000_0008, OKAY);
    expect_read(STATUS, 32'h0);
    check(cap_cancels == 1 && cap_starts == starts, "a cancel while idle starts nothing");

    // A waiting capture ends with no pulse, and its update request goes with it
    expect_write(CONTROL, 32'h0000_0003, OKAY);
    expect_read(STATUS, 32'h0000_0001);
    expect_write(FB_DELAY, 32'h0000_0012, SLVERR);
    expect_write(CONTROL, 32'h0000_000A, OKAY);
    expect_read(STATUS, 32'h0);
    end_capture(1'b0);
    expect_read(STATUS, 32'h0);
    check(upd_starts == updates, "no update after a cancelled capture");
    expect_write(FB_DELAY, 32'h0000_0012, OKAY);
    expect_read(CAPTURE_DATA, capture_memory(0, 0)[31:0]);

    // CANCEL with CAPTURE restarts, and the new write's UPDATE replaces the old one
    expect_write(CONTROL, 32'h0000_0003, OKAY);
    expect_write(CONTROL, 32'h0000_0009, OKAY);
    check(cap_starts == starts + 3, "a restart starts a new capture");
    expect_read(STATUS, 32'h0000_0001);
    end_capture(1'b0);
    expect_read(STATUS, 32'h0000_0100);
    check(upd_starts == updates, "no update after a restart without UPDATE");
    expect_write(STATUS, 32'h0000_0100, OKAY);
    expect_write(CONTROL, 32'h0000_0001, OKAY);
    expect_write(CONTROL, 32'h0000_000B, OKAY);
    end_capture(1'b0);
    check(upd_starts == updates + 1, "an update after a restart with UPDATE");

    // A cancel stops a running update, alone or with CAPTURE, and leaves no done, step or cycle count
    expect_read(STATUS, 32'h0000_0102);
    expect_write(CONTROL, 32'h0000_0008, OKAY);
    expect_read(STATUS, 32'h0000_0100);
    check(!updating, "a cancel stops the update");
    expect_write(CONTROL, 32'h0000_0003, OKAY);
    end_capture(1'b0);
    check(upd_starts == updates + 2 && updating, "an update after the capture");
    expect_write(CONTROL, 32'h0000_0009, OKAY);
    expect_read(STATUS, 32'h0000_0101);
    check(cap_starts == starts + 7 && !updating, "CANCEL with CAPTURE stops the update and starts a capture");
    end_capture(1'b1);
    expect_read(UPDATE_CYCLES, 32'd0);
    expect_write(STATUS, 32'h0000_7F00, OKAY);
    expect_write(CONTROL, 32'h0000_0003, OKAY);
    end_capture(1'b0);
    end_update(1'b0, 2'b00, 16'd77, 32'h0000_0700);
    expect_read(STATUS, 32'h0000_0504);
    expect_read(UPDATE_CYCLES, 32'd77);

    // A cancel disarms a pending commit, and CANCEL with COMMIT arms it again
    expect_write(CONTROL, 32'h0000_0008, OKAY);
    expect_read(STATUS, 32'h0000_0500);
    packet_gap();
    expect_read(STATUS, 32'h0000_0500);
    expect_read(ACTIVE_COEF, 32'h0000_1000);
    expect_write(CONTROL, 32'h0000_0004, OKAY);
    expect_write(CONTROL, 32'h0000_000C, OKAY);
    expect_read(STATUS, 32'h0000_0504);
    packet_gap();
    expect_read(STATUS, 32'h0000_4500);
    expect_read(ACTIVE_COEF, 32'h0000_0700);
    expect_write(STATUS, 32'h0000_7F00, OKAY);

    // Every bit at once while idle: the capture starts with its update request and the commit is armed
    expect_write(CONTROL, 32'h0000_000F, OKAY);
    expect_read(STATUS, 32'h0000_0005);
    check(cap_starts == starts + 9, "CANCEL, CAPTURE, UPDATE and COMMIT in one write start a capture");
    end_capture(1'b1);
    check(upd_starts == updates + 3, "no update after an abort");
    expect_read(STATUS, 32'h0000_0204);
    packet_gap();
    expect_write(STATUS, 32'h0000_7F00, OKAY);
    expect_read(STATUS, 32'h0);
  endtask

  // A cancel meeting the end of a capture with UPDATE: up to the cycle before cap_done it ends the capture, in
  // the cycle of cap_done it keeps the update from starting, and after it it stops the update
  task automatic test_cancel_meets_capture_end;
    logic [1:0] resp;
    int offsets_seen [int];
    int updates;
    int won;
    int lost;
    won = 0;
    lost = 0;
    for (int lead = 0; lead < 12; lead++) begin
      reset_core();
      expect_write(CONTROL, 32'h0000_0003, OKAY);
      updates = upd_starts;
      fork
        begin
          repeat (lead) @(posedge core_clk);
          end_capture(1'b0);
        end
        begin
          repeat (3) @(posedge core_clk);
          axi_write(CONTROL, 32'h0000_0008, resp);
        end
      join
      repeat (4) @(posedge core_clk);
      offsets_seen[capture_end_cycle - execute_cycle] = 1;
      if (execute_cycle < capture_end_cycle) begin
        won++;
        check(resp == OKAY, $sformatf("cancel before cap_done (lead %0d)", lead));
        check(upd_starts == updates && !updating, "no update after a cancel before cap_done");
        expect_read(STATUS, 32'h0);
      end else begin
        lost++;
        check(resp == OKAY, $sformatf("cancel from the cycle of cap_done on (lead %0d)", lead));
        check(upd_starts == updates + (execute_cycle > capture_end_cycle) && !updating,
              $sformatf("no update runs after a cancel from the cycle of cap_done on (lead %0d)", lead));
        expect_read(STATUS, 32'h0000_0100);
      end
    end
    for (int offset = -2; offset <= 1; offset++)
      check(offsets_seen.exists(offset), $sformatf("cap_done at offset %0d from the cancel was covered", offset));
    check(won > 0 && lost > 0, "the cancel met the end of the capture on both sides");
  endtask

  // A cancel moved across the engine's staged writes. One that executes from the cycle of the first write to the
  // cycle before done marks every word stale, so COMMIT is refused until firmware has written each word again.
  int engine_first_cycle = 0;

  always @(posedge core_clk) begin
    if (upd_bank_we_q & ~upd_bank_we_previous)
      engine_first_cycle <= core_cycle + 1;
  end

  logic upd_bank_we_previous = 1'b0;

  always @(posedge core_clk) upd_bank_we_previous <= upd_bank_we_q;

  task automatic test_interlock;
    logic [1:0] resp;
    int offsets_seen [int];
    int offset;
    int last_word;
    bit partial;
    for (int lead = 0; lead < 14; lead++) begin
      reset_core();
      force_state(1'b0, 1'b1, 1'b0);
      fork
        begin
          repeat (lead) @(posedge core_clk);
          end_update(1'b0, 2'b00, 16'd5, 32'h0000_0500);
        end
        begin
          repeat (6) @(posedge core_clk);
          axi_write(CONTROL, 32'h0000_0008, resp);
        end
      join
      repeat (4) @(posedge core_clk);
      check(resp == OKAY, $sformatf("cancel across the staged writes (lead %0d)", lead));
      offset = execute_cycle - engine_first_cycle;
      offsets_seen[offset] = 1;
      partial = offset >= 0 && offset < COEFS;
      expect_read(STATUS, (partial ? 32'h0000_0010 : 32'h0) | (offset >= COEFS ? 32'h0000_0400 : 32'h0));
      for (int i = 0; i < COEFS; i++)
        expect_read(STAGED_COEF + 12'(4 * i), (offset >= i) ? 32'h0000_0500 + 32'(i) : (i == 0 ? 32'h0000_1000 : 32'h0));
      if (!partial)
        continue;

      // Refused alone, dropped beside CANCEL, and taken once every word is written again, the last one varied
      expect_write(CONTROL, 32'h0000_0004, SLVERR);
      expect_write(CONTROL, 32'h0000_000C, OKAY);
      expect_read(STATUS, 32'h0000_8010);
      expect_write(STATUS, 32'h0000_8000, OKAY);
      expect_read(STATUS, 32'h0000_0010);
      last_word = lead % (COEFS + 1);
      for (int i = 0; i <= COEFS; i++) begin
        if (i == last_word)
          continue;
        if (i == COEFS)
          expect_write(STAGED_DELAYS, DELAYS_RESET, OKAY);
        else
          expect_write(STAGED_COEF + 12'(4 * i), 32'h0000_0600 + 32'(i), OKAY);
      end
      expect_read(STATUS, 32'h0000_0010);
      if (last_word == COEFS)
        expect_write(STAGED_DELAYS, DELAYS_RESET, OKAY);
      else
        expect_write(STAGED_COEF + 12'(4 * last_word), 32'h0000_0600 + 32'(last_word), OKAY);
      expect_read(STATUS, 32'h0);
      expect_write(CONTROL, 32'h0000_0004, OKAY);
      expect_read(STATUS, 32'h0000_0004);
      packet_gap();
      expect_read(ACTIVE_COEF, 32'h0000_0600);
    end
    for (int offset = -1; offset <= COEFS + 1; offset++)
      check(offsets_seen.exists(offset), $sformatf("cancel at offset %0d from the first staged write was covered",
                                                   offset));
  endtask

  // A core reset in each cycle of a core-side access
  task automatic test_core_reset_sweep(input int length);
    logic [1:0]  resp;
    logic [31:0] data;
    logic [11:0] address;
    int answered;
    int refused;
    bit after;
    for (int kind = 0; kind < 4; kind++) begin
      answered = 0;
      refused = 0;
      for (int lead = 0; lead < 16; lead++) begin
        expect_write(CONFIG, 32'h1, OKAY);
        expect_write(FB_DELAY, 32'h0000_0155, OKAY);
        address = (kind == 2) ? CAPTURE_DATA + 12'd4 : (kind == 3) ? STATUS : FB_DELAY;
        fork
          if (kind == 0) begin
            axi_write(FB_DELAY, 32'h0000_02AA, resp);
            data = 32'h0;
          end else begin
            axi_read(address, data, resp);
          end
          begin
            repeat (lead) @(posedge core_clk);
            reset_core(length);
          end
        join
        // An access that executed after the reset sees reset values, and one that was refused never executed
        repeat (2) @(posedge core_clk);
        after = execute_cycle > reset_last_cycle;
        if (kind == 3) begin
          check(resp == OKAY, "STATUS read answers during a core reset");
          check(data == 32'h0 || (data == 32'h8 && !after), "STATUS read data around a core reset");
          answered += (data == 32'h0) ? 1 : 0;
          refused += (data == 32'h8) ? 1 : 0;
        end else if (resp == OKAY) begin
          check_value(data, kind == 0 ? 32'h0 : kind == 1 ? (after ? 32'h0 : 32'h155)
                      : capture_memory(0, 0)[63:32], "read around the core reset");
          answered++;
        end else begin
          check_value(data, 32'h0, "refused read");
          check(!after, "a refused access did not execute");
          refused++;
        end
        expect_read(FB_DELAY, (kind == 0 && after) ? 32'h2AA : 32'h0);
        expect_read(CONFIG, 32'h1);
        expect_write(FB_DELAY, 32'h0000_0100, OKAY);
        expect_read(FB_DELAY, 32'h100);
      end
      check(answered > 0 && refused > 0, $sformatf("access kind %0d met the core reset on both sides", kind));
    end
  endtask

  // Core-side accesses during a core reset and in the first cycle after it
  task automatic test_core_reset_window;
    logic [1:0]  resp;
    logic [31:0] data;
    bit first_seen = 1'b0;
    expect_write(CFR_LEVEL, 32'h0000_0777, OKAY);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (4) @(posedge core_clk);
    expect_read(STATUS, 32'h0000_0008);
    expect_write(STATUS, 32'hFFFF_FFFF, SLVERR);
    expect_read(FB_DELAY, 32'h0, SLVERR);
    expect_write(FB_DELAY, 32'h1, SLVERR);
    expect_write(CONTROL, 32'h1, SLVERR);
    expect_read(CAPTURE_DATA, 32'h0, SLVERR);
    expect_write(STAGED_COEF, 32'h1, SLVERR);
    expect_read(ACTIVE_COEF, 32'h0, SLVERR);
    expect_read(CFR_LEVEL, 32'h0000_0777);
    expect_write(CONFIG, 32'h0, OKAY);
    expect_read(UNMAPPED_CORE, 32'h0, SLVERR);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
    for (int lead = 0; lead < 8; lead++) begin
      @(posedge core_clk);
      core_rst_n <= 1'b0;
      repeat (16) @(posedge core_clk);
      fork
        begin
          repeat (lead) @(posedge core_clk);
          core_rst_n <= 1'b1;
        end
        begin
          @(negedge axi_clk);
          arvalid = 1'b1;
          araddr = STAGED_DELAYS;
          @(negedge axi_clk);
          arvalid = 1'b0;
          take_read_response(data, resp, 0);
        end
      join
      repeat (4) @(posedge core_clk);
      if (resp == OKAY) begin
        check_value(data, DELAYS_RESET, "first read after a core reset");
        if (first_pick_after_reset)
          first_seen = 1'b1;
      end else begin
        check_value(data, 32'h0, "read during a core reset");
      end
      check((resp == OKAY) == pick_core_rst_low, "response follows core_rst at the decision");
    end
    check(first_seen, "a read decided at the first axi_clk edge after the core reset");
  endtask

  // An axi reset in each cycle of a core-side access, then an access in the first cycle after it
  task automatic test_axi_reset_sweep(input int length);
    logic [1:0]   resp;
    logic [31:0]  data;
    logic [127:0] word;
    bit           response_seen;
    bit           latched;
    word = capture_memory(1'b1, 9'h0AB);
    for (int kind = 0; kind < 2; kind++) begin
      for (int lead = 0; lead < 10; lead++) begin
        expect_write(CONFIG, 32'h1, OKAY);
        expect_write(FB_DELAY, 32'h0000_0011, OKAY);
        expect_write(CAPTURE_ADDR, 32'h0000_10AB, OKAY);
        latch_seen = 1'b0;
        response_seen = 1'b0;
        @(negedge axi_clk);
        fork
          begin
            repeat (lead) @(negedge axi_clk);
            axi_rst_n = 1'b0;
            repeat (length) @(negedge axi_clk);
            axi_rst_n = 1'b1;
          end
          begin
            repeat (2) @(negedge axi_clk);
            if (kind == 0) begin
              awvalid = 1'b1;
              awaddr = FB_DELAY;
              wvalid = 1'b1;
              wdata = 32'h0000_0022;
              wstrb = 4'hF;
            end else begin
              arvalid = 1'b1;
              araddr = CAPTURE_DATA;
            end
            bready = 1'b1;
            rready = 1'b1;
            @(negedge axi_clk);
            awvalid = 1'b0;
            wvalid = 1'b0;
            arvalid = 1'b0;
            for (int n = 0; n < 20 && !axi_rst; n++) begin
              if (bvalid | rvalid) begin
                response_seen = 1'b1;
                check(kind == 0 ? bresp == OKAY : (rresp == OKAY && rdata == word[31:0]),
                      "response before the axi reset");
              end
              @(negedge axi_clk);
            end
          end
        join
        bready = 1'b0;
        rready = 1'b0;
        repeat (2) @(posedge core_clk);
        latched = latch_seen;
        if (kind == 0) begin
          check(latched == (lead >= 2), $sformatf("write reached the core iff the reset came later (lead %0d)",
                                                  lead));
          check(!response_seen || latched, "a response implies the write reached the core");
        end

        // First cycle out of reset: arvalid is presented in the cycle in which rst falls
        while (axi_rst)
          @(negedge axi_clk);
        arvalid = 1'b1;
        araddr = (kind == 1) ? CAPTURE_DATA + 12'd12 : (lead % 2 == 0) ? CONFIG : FB_DELAY;
        check(arready, "arready in the first cycle after the axi reset");
        @(negedge axi_clk);
        arvalid = 1'b0;
        take_read_response(data, resp, 0);
        check(resp == OKAY, "first read after the axi reset");
        if (kind == 1)
          check_value(data, word[127:96], "capture lane 3 in the first cycle after the axi reset");
        else if (lead % 2 == 0)
          check_value(data, 32'h0, "CONFIG after the axi reset");
        else
          check_value(data, latched ? 32'h22 : 32'h11, "FB_DELAY after the axi reset");
        if (kind == 0)
          expect_read(FB_DELAY, latched ? 32'h22 : 32'h11);
        expect_read(CFR_LEVEL, 32'h0000_0FFF);
      end
    end
  endtask

  // COMMIT_DROPPED of release 1.3.1. The flags are preset by a cancel in the engine's write phase of an update
  // with base 0x300, and the offset of that cancel from the first staged write is returned.
  localparam int PRESET_LEAD = 10;

  task automatic preset_flags(output int offset);
    logic [1:0] resp;
    reset_core();
    force_state(1'b0, 1'b1, 1'b0);
    fork
      begin
        repeat (PRESET_LEAD) @(posedge core_clk);
        end_update(1'b0, 2'b00, 16'd5, 32'h0000_0300);
      end
      begin
        repeat (6) @(posedge core_clk);
        axi_write(CONTROL, 32'h0000_0008, resp);
      end
    join
    repeat (4) @(posedge core_clk);
    offset = execute_cycle - engine_first_cycle;
    check(resp == OKAY && offset >= 0 && offset < COEFS, $sformatf("cancel at offset %0d presets the flags", offset));
    expect_read(STATUS, 32'h0000_0010);
  endtask

  // Refused and dropped commits, the W1C of bit 15 and the shared interrupt enable
  task automatic test_commit_dropped;
    logic [1:0] resp;
    int offset;
    int starts;
    preset_flags(offset);
    expect_write(IRQ_ENABLE, 32'h0000_4000, OKAY);
    starts = cap_starts;

    // COMMIT without CANCEL is refused and sets nothing
    expect_write(CONTROL, 32'h0000_0004, SLVERR);
    expect_write(CONTROL, 32'h0000_0005, SLVERR);
    expect_write(CONTROL, 32'h0000_0007, SLVERR);
    expect_write(CONTROL, 32'h0000_800C, SLVERR);
    check(cap_starts == starts, "no capture from a refused COMMIT");
    expect_read(STATUS, 32'h0000_0010);
    repeat (3) @(negedge axi_clk);
    check(irq == 1'b0, "no irq from a refused COMMIT");

    // Dropped beside CANCEL while nothing runs, with irq rising in the cycle of the response
    axi_write(CONTROL, 32'h0000_000C, resp);
    check(resp == OKAY, "CANCEL with COMMIT while STAGED_PARTIAL is set");
    check(!irq_before_bvalid && irq_at_bvalid, "irq rises with the response of a dropped COMMIT");
    expect_read(STATUS, 32'h0000_8010);
    packet_gap();
    expect_read(STATUS, 32'h0000_8010);
    expect_read(ACTIVE_COEF, 32'h0000_1000);

    // Fixed masks without bit 15 leave irq high, bit 15 takes it low by its response
    expect_write(STATUS, 32'h0000_4000, OKAY);
    check(irq == 1'b1, "irq stays after a W1C of 0x4000");
    expect_write(STATUS, 32'h0000_7F00, OKAY);
    check(irq == 1'b1, "irq stays after a W1C of 0x7F00");
    expect_read(STATUS, 32'h0000_8010);
    axi_write(STATUS, 32'h0000_8000, resp);
    check(resp == OKAY, "W1C of bit 15");
    check(!irq_at_bvalid, "irq low by the response of the W1C of bit 15");
    expect_read(STATUS, 32'h0000_0010);
    expect_write(STATUS, 32'h0000_8000, OKAY);
    expect_read(STATUS, 32'h0000_0010);

    // The enable reaches irq one cycle after its response, and only through bit 14
    expect_write(IRQ_ENABLE, 32'h0000_0000, OKAY);
    expect_write(CONTROL, 32'h0000_000C, OKAY);
    repeat (3) @(negedge axi_clk);
    check(irq == 1'b0, "irq with IRQ_ENABLE clear");
    expect_write(IRQ_ENABLE, 32'h0000_3F00, OKAY);
    repeat (3) @(negedge axi_clk);
    check(irq == 1'b0, "irq with every enable but bit 14");
    axi_write(IRQ_ENABLE, 32'h0000_4000, resp);
    check(resp == OKAY && !irq_at_bvalid && irq, "irq one cycle after the response of the enabling write");
    expect_write(IRQ_ENABLE, 32'h0000_C000, SLVERR);
    expect_write(IRQ_ENABLE, 32'h0000_8000, SLVERR);
    expect_read(IRQ_ENABLE, 32'h0000_4000);

    // W1C with other sticky bits, a write-back of the value read, and an event in the cycle of the W1C
    pulse_underrun();
    repeat (3) @(negedge axi_clk);
    expect_read(STATUS, 32'h0000_A010);
    expect_write(STATUS, 32'h0000_2000, OKAY);
    expect_read(STATUS, 32'h0000_8010);
    check(irq == 1'b1, "irq stays after a W1C of another bit");
    pulse_underrun();
    expect_write(STATUS, 32'h0000_A000, OKAY);
    expect_read(STATUS, 32'h0000_0010);
    check(irq == 1'b0, "irq low after a W1C of 0xA000");
    expect_write(CONTROL, 32'h0000_000C, OKAY);
    pulse_underrun();
    expect_read(STATUS, 32'h0000_A010);
    expect_write(STATUS, 32'h0000_A010, OKAY);
    expect_read(STATUS, 32'h0000_0010);
    expect_write(CONTROL, 32'h0000_000C, OKAY);
    underrun_at_execute = 1'b1;
    expect_write(STATUS, 32'h0000_8000, OKAY);
    underrun_at_execute = 1'b0;
    expect_read(STATUS, 32'h0000_2010);
    expect_write(STATUS, 32'h0000_2000, OKAY);

    // Bit 15 in a write to another register is refused, and the reads after it are not
    expect_write(CONTROL, 32'h0000_8000, SLVERR);
    expect_read(STATUS, 32'h0000_0010);
    expect_write(FB_DELAY, 32'h0000_8001, SLVERR);
    expect_read(FB_DELAY, 32'h0);
    expect_write(STAGED_COEF, 32'h0000_8001, SLVERR);
    expect_read(STAGED_COEF, 32'h0000_0300);
    expect_write(CONFIG, 32'h0000_8000, SLVERR);
    expect_read(CONFIG, 32'h0);
    expect_read(IRQ_ENABLE, 32'h0000_4000);

    // CANCEL, CAPTURE and COMMIT: the capture starts and the COMMIT is dropped
    expect_write(CONTROL, 32'h0000_000D, OKAY);
    check(cap_starts == starts + 1, "CANCEL with CAPTURE starts a capture while the COMMIT is dropped");
    expect_read(STATUS, 32'h0000_8011);
    expect_write(CONTROL, 32'h0000_0008, OKAY);
    expect_write(STATUS, 32'h0000_8000, OKAY);
    expect_read(STATUS, 32'h0000_0010);
    check(irq == 1'b0, "irq low at the end");
    expect_write(IRQ_ENABLE, 32'h0, OKAY);
  endtask

  // CANCEL with COMMIT moved across the engine's staged writes, with the flags clear and preset from an
  // earlier cancel. At the engine's last write with done the COMMIT is still dropped on preset flags, although
  // that write leaves STAGED_PARTIAL clear.
  task automatic test_commit_dropped_sweep;
    logic [1:0]  resp;
    logic [31:0] old_words [16];
    logic [31:0] staged_words [16];
    int offsets_seen [int];
    int preset_offset;
    int offset;
    bit dropped;
    bit partial;
    for (int preset = 0; preset < 2; preset++) begin
      offsets_seen.delete();
      for (int lead = 0; lead < 16; lead++) begin
        preset_offset = -1;
        if (preset != 0)
          preset_flags(preset_offset);
        else
          reset_core();
        for (int i = 0; i < COEFS; i++)
          old_words[i] = (i <= preset_offset) ? 32'h0000_0300 + 32'(i) : (i == 0 ? 32'h0000_1000 : 32'h0);
        force_state(1'b0, 1'b1, 1'b0);
        fork
          begin
            repeat (lead) @(posedge core_clk);
            end_update(1'b0, 2'b00, 16'd5, 32'h0000_0500);
          end
          begin
            repeat (6) @(posedge core_clk);
            axi_write(CONTROL, 32'h0000_000C, resp);
          end
        join
        repeat (4) @(posedge core_clk);
        offset = execute_cycle - engine_first_cycle;
        offsets_seen[offset] = 1;
        dropped = (preset != 0) ? offset <= COEFS : (offset >= 0 && offset < COEFS);
        partial = (preset != 0) ? offset < COEFS : dropped;
        check(resp == OKAY, $sformatf("CANCEL with COMMIT across the staged writes (flags %0d, offset %0d)", preset,
                                      offset));
        expect_read(STATUS, (dropped ? 32'h0000_8000 : 32'h0000_0004) | (offset >= COEFS ? 32'h0000_0400 : 32'h0)
                            | (partial ? 32'h0000_0010 : 32'h0));
        for (int i = 0; i < COEFS; i++) begin
          staged_words[i] = (offset >= i) ? 32'h0000_0500 + 32'(i) : old_words[i];
          expect_read(STAGED_COEF + 12'(4 * i), staged_words[i]);
        end
        expect_read(STAGED_DELAYS, (offset >= COEFS) ? 32'h0004_0301 & DELAY_FIELDS : DELAYS_RESET);

        // A dropped COMMIT arms nothing, a kept one swaps at the next gap
        packet_gap();
        expect_read(STATUS, (dropped ? 32'h0000_8000 : 32'h0000_4000) | (offset >= COEFS ? 32'h0000_0400 : 32'h0)
                            | (partial ? 32'h0000_0010 : 32'h0));
        for (int i = 0; i < COEFS; i++)
          expect_read(ACTIVE_COEF + 12'(4 * i), dropped ? (i == 0 ? 32'h0000_1000 : 32'h0) : staged_words[i]);

        // At the last write the bank is whole after the drop, so COMMIT alone is taken
        if (dropped && !partial) begin
          expect_write(STATUS, 32'h0000_8400, OKAY);
          expect_write(CONTROL, 32'h0000_0004, OKAY);
          expect_read(STATUS, 32'h0000_0004);
          packet_gap();
          expect_read(STATUS, 32'h0000_4000);
          expect_read(ACTIVE_COEF, 32'h0000_0500);
        end
      end
      for (int offset = -2; offset <= COEFS + 1; offset++)
        check(offsets_seen.exists(offset), $sformatf("CANCEL with COMMIT at offset %0d (flags %0d) was covered",
                                                     offset, preset));
    end
  endtask

  // A core reset in each cycle of a STATUS W1C of bit 15 and of a CANCEL with COMMIT on preset flags
  task automatic test_core_reset_sweep_dropped(input int length);
    logic [1:0]  resp;
    int offset;
    int answered;
    int refused;
    bit after;
    expect_write(IRQ_ENABLE, 32'h0000_4000, OKAY);
    for (int kind = 0; kind < 2; kind++) begin
      answered = 0;
      refused = 0;
      for (int lead = 0; lead < 16; lead++) begin
        preset_flags(offset);
        if (kind == 0) begin
          expect_write(CONTROL, 32'h0000_000C, OKAY);
          expect_read(STATUS, 32'h0000_8010);
        end
        fork
          axi_write(kind == 0 ? STATUS : CONTROL, kind == 0 ? 32'h0000_8000 : 32'h0000_000C, resp);
          begin
            repeat (lead) @(posedge core_clk);
            reset_core(length);
          end
        join
        repeat (2) @(posedge core_clk);
        after = execute_cycle > reset_last_cycle;
        if (resp == OKAY) begin
          answered++;
        end else begin
          check(!after, "a refused access did not execute");
          refused++;
        end
        // The reset clears the bit and the flags, so a CANCEL with COMMIT after it arms the identity bank
        expect_read(STATUS, (kind == 1 && after) ? 32'h0000_0004 : 32'h0);
        check(irq == 1'b0, "irq after the core reset");
      end
      check(answered > 0 && refused > 0, $sformatf("access kind %0d of release 1.3.1 met the core reset on both sides",
                                                  kind));
    end
    expect_write(IRQ_ENABLE, 32'h0, OKAY);
  endtask

  // An axi reset in each cycle of a STATUS W1C of bit 15 and of a CANCEL with COMMIT on preset flags, then a
  // STATUS write with bit 15 clear or a STATUS read in the first cycle after it
  task automatic test_axi_reset_sweep_dropped(input int length);
    logic [1:0]  resp;
    logic [31:0] data;
    int          offset;
    bit          response_seen;
    bit          reached;
    bit          set_after;
    preset_flags(offset);
    for (int kind = 0; kind < 2; kind++) begin
      for (int lead = 0; lead < 10; lead++) begin
        expect_write(IRQ_ENABLE, 32'h0000_4000, OKAY);
        if (kind == 0) begin
          expect_write(CONTROL, 32'h0000_000C, OKAY);
          expect_read(STATUS, 32'h0000_8010);
        end else begin
          expect_write(STATUS, 32'h0000_8000, OKAY);
          expect_read(STATUS, 32'h0000_0010);
        end
        mark_address = (kind == 0) ? STATUS[11:2] : CONTROL[11:2];
        mark_data = (kind == 0) ? 32'h0000_8000 : 32'h0000_000C;
        mark_seen = 1'b0;
        response_seen = 1'b0;
        @(negedge axi_clk);
        fork
          begin
            repeat (lead) @(negedge axi_clk);
            axi_rst_n = 1'b0;
            repeat (length) @(negedge axi_clk);
            axi_rst_n = 1'b1;
          end
          begin
            repeat (2) @(negedge axi_clk);
            awvalid = 1'b1;
            awaddr = (kind == 0) ? STATUS : CONTROL;
            wvalid = 1'b1;
            wdata = mark_data;
            wstrb = 4'hF;
            bready = 1'b1;
            @(negedge axi_clk);
            awvalid = 1'b0;
            wvalid = 1'b0;
            for (int n = 0; n < 20 && !axi_rst; n++) begin
              if (bvalid) begin
                response_seen = 1'b1;
                check(bresp == OKAY, "response before the axi reset");
              end
              @(negedge axi_clk);
            end
          end
        join
        bready = 1'b0;
        repeat (2) @(posedge core_clk);
        reached = mark_seen;
        check(reached == (lead >= 2), $sformatf("access kind %0d reached the core iff the reset came later (lead %0d)",
                                                kind, lead));
        check(!response_seen || reached, "a response implies the access reached the core");
        set_after = (kind == 0) ? !reached : reached;

        // First cycle out of reset
        while (axi_rst)
          @(negedge axi_clk);
        if (kind == 0) begin
          awvalid = 1'b1;
          awaddr = STATUS;
          wvalid = 1'b1;
          wdata = 32'h0000_0000;
          wstrb = 4'hF;
          check(awready && wready, "write accepted in the first cycle after the axi reset");
          @(negedge axi_clk);
          awvalid = 1'b0;
          wvalid = 1'b0;
          take_write_response(resp, 0);
          check(resp == OKAY, "first write after the axi reset");
        end else begin
          arvalid = 1'b1;
          araddr = STATUS;
          check(arready, "arready in the first cycle after the axi reset");
          @(negedge axi_clk);
          arvalid = 1'b0;
          take_read_response(data, resp, 0);
          check(resp == OKAY, "first read after the axi reset");
          check_value(data, set_after ? 32'h0000_8010 : 32'h0000_0010, "STATUS in the first cycle after the axi reset");
        end
        expect_read(STATUS, set_after ? 32'h0000_8010 : 32'h0000_0010);
        expect_read(IRQ_ENABLE, 32'h0);
        check(irq == 1'b0, "irq low after the axi reset");
      end
    end
    expect_write(STATUS, 32'h0000_8000, OKAY);
  endtask

  // Random accesses against the register model
  logic [159:0] vectors [VECTORS];

  task automatic test_vectors;
    string path;
    logic [3:0]  op;
    logic [3:0]  flags;
    logic [11:0] address;
    logic [3:0]  strobe;
    logic [31:0] value;
    logic [3:0]  expected_resp;
    logic [31:0] expected_data;
    logic [23:0] expected_config;
    logic [15:0] expected_delay;
    logic [3:0]  expected_irq;
    logic [1:0]  resp;
    logic [31:0] data;
    if (!$value$plusargs("vectors=%s", path))
      path = $sformatf("tests/cases/registers/accesses_taps%0d.hex", MEM_TAPS);
    vectors[VECTORS-1] = 'x;
    $readmemh(path, vectors);
    check(!$isunknown(vectors[VECTORS-1]), "vector file read");
    reset_axi();
    reset_core();
    for (int n = 0; n < VECTORS; n++) begin
      {op, flags, address, strobe, value, expected_resp, expected_data, expected_config, expected_delay,
       expected_irq} = vectors[n][159:24];
      if (n == 137 && corrupt != 0)
        expected_data = expected_data ^ 32'h1;
      case (op)
        4'd0, 4'd1: begin
          force_state(flags[0], flags[1], flags[2]);
          if (flags[3]) begin
            @(posedge core_clk);
            core_rst_n <= 1'b0;
            repeat (4) @(posedge core_clk);
          end
          if (op == 4'd1) begin
            axi_write(address, value, resp, strobe);
            data = 32'h0;
          end else begin
            axi_read(address, data, resp);
          end
          if (flags[3])
            reset_core(8);
          check(resp == expected_resp[1:0], $sformatf("vector %0d: response %0d, expected %0d", n, resp,
                                                       expected_resp));
          check_value(data, expected_data, $sformatf("vector %0d: read data", n));
        end
        4'd2: reset_core();
        4'd3: reset_axi();
        default: begin
          pulse_underrun();
          repeat (3) @(negedge axi_clk);
        end
      endcase
      check({cfg_mod16, cfg_cfr_level, cfg_rls_k, cfg_rls_p0} == expected_config[20:0],
            $sformatf("vector %0d: configuration outputs", n));
      check({fb_delay_d, fb_delay_mu} == expected_delay, $sformatf("vector %0d: delay outputs", n));
      check(irq == expected_irq[0], $sformatf("vector %0d: irq", n));
    end
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

  initial begin
    void'($value$plusargs("corrupt=%d", corrupt));
    repeat (4) @(posedge axi_clk);
    core_rst_n <= 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);
    $display("reset values");
    test_reset_values();
    $display("read and write");
    test_read_write();
    $display("decode errors");
    test_decode_errors();
    $display("capture and update");
    test_capture_update();
    $display("capture reads");
    test_capture_reads();
    $display("delay steps");
    test_delay_steps();
    $display("sticky status and irq");
    test_sticky_irq();
    $display("channels");
    test_channels();
    $display("engine meets firmware");
    test_engine_meets_firmware();
    $display("capture end meets firmware");
    test_capture_end_meets_firmware();
    $display("cancel");
    test_cancel();
    $display("cancel meets capture end");
    test_cancel_meets_capture_end();
    $display("staged-bank interlock");
    test_interlock();
    $display("core reset sweep");
    test_core_reset_sweep(16);
    test_core_reset_sweep(2);
    $display("core reset window");
    test_core_reset_window();
    $display("axi reset sweep");
    test_axi_reset_sweep(8);
    test_axi_reset_sweep(1);
    $display("commit dropped");
    test_commit_dropped();
    $display("commit dropped across the staged writes");
    test_commit_dropped_sweep();
    $display("core reset sweep of release 1.3.1");
    test_core_reset_sweep_dropped(16);
    test_core_reset_sweep_dropped(2);
    $display("axi reset sweep of release 1.3.1");
    test_axi_reset_sweep_dropped(8);
    test_axi_reset_sweep_dropped(1);
    $display("model vectors");
    test_vectors();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
