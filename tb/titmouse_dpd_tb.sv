// Self-checking top-level testbench of titmouse_dpd
`timescale 1ns/1ps

module titmouse_dpd_tb;

  // Register addresses
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CONFIG        = 12'h004;
  localparam logic [11:0] ADDR_CFR_LEVEL     = 12'h008;
  localparam logic [11:0] ADDR_RLS_CONFIG    = 12'h00C;
  localparam logic [11:0] ADDR_CONTROL       = 12'h010;
  localparam logic [11:0] ADDR_STATUS        = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h018;
  localparam logic [11:0] ADDR_FB_DELAY      = 12'h01C;
  localparam logic [11:0] ADDR_UPDATE_CYCLES = 12'h020;
  localparam logic [11:0] ADDR_CAPTURE_ADDR  = 12'h024;
  localparam logic [11:0] ADDR_CAPTURE_DATA  = 12'h030;
  localparam logic [11:0] ADDR_STAGED_DELAYS = 12'h040;
  localparam logic [11:0] ADDR_ACTIVE_DELAYS = 12'h044;
  localparam logic [11:0] ADDR_STAGED_COEF   = 12'h080;
  localparam logic [11:0] ADDR_ACTIVE_COEF   = 12'h0C0;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Reset lengths and timing rules of the interface description
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES  = 8;
  localparam int FLUSH_CYCLES      = 4096;
  localparam int SYNC_STAGES       = 2;
  localparam int UPDATE_BOUND      = 45000;

  // Sizes of the vector memories
  localparam int MAX_BYTES   = 4096;
  localparam int MAX_PACKETS = 64;
  localparam int MAX_TX      = 262144;
  localparam int MAX_CAP     = 16384;
  localparam int MAX_OPS     = 1024;
  localparam int MAX_PARS    = 64;
  localparam int MAX_FB_GAPS = 8;

  // Script operations
  localparam int OP_END          = 'h00;
  localparam int OP_SRC_LIMIT    = 'h01;
  localparam int OP_WAIT_PKT     = 'h02;
  localparam int OP_WAIT         = 'h03;
  localparam int OP_WRITE        = 'h04;
  localparam int OP_READ         = 'h05;
  localparam int OP_POLL         = 'h06;
  localparam int OP_CAPCHECK     = 'h07;
  localparam int OP_WAIT_IRQ     = 'h08;
  localparam int OP_RX_GAP       = 'h09;
  localparam int OP_PA_SET       = 'h0A;
  localparam int OP_UPDATE_FIG   = 'h0B;
  localparam int OP_RESET        = 'h0C;
  localparam int OP_WAIT_PKT_END = 'h0D;
  localparam int OP_SWEEP        = 'h0E;
  localparam int OP_IRQ_LEVEL    = 'h0F;
  localparam int OP_CAPFIND      = 'h10;
  localparam int OP_ALIGN        = 'h11;
  localparam int OP_WRITE_RESET  = 'h12;

  // Clocks
  real    period_ns;
  logic   core_clk = 1'b0;
  logic   axi_clk = 1'b0;
  longint cycle = 0;

  // axi_clk toggles on every core_clk rising edge, so the two rise together at odd cycles, and a negedge in an
  // even cycle is the last one before an axi_clk rising edge.
  initial begin
    period_ns = 0.9765625;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      cycle = cycle + 1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // DUT ports
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic [7:0]  sym_data = '0;
  logic        sym_last = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        rf_tx_valid;
  logic [23:0] rf_tx_data;
  logic        rf_rx_valid = 1'b0;
  logic [23:0] rf_rx_data = '0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  titmouse_dpd dut (
    .core_clk     (core_clk),
    .axi_clk      (axi_clk),
    .core_rst_n   (core_rst_n),
    .axi_rst_n    (axi_rst_n),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_data     (sym_data),
    .sym_last     (sym_last),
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
    .rf_tx_valid  (rf_tx_valid),
    .rf_tx_data   (rf_tx_data),
    .rf_rx_valid  (rf_rx_valid),
    .rf_rx_data   (rf_rx_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Errors and the verdict
  string test_name;
  int    seed = 1;
  int    errors = 0;
  int    notes = 0;

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    notes = notes + 1;
    if (notes <= 200) begin
      $display("NOTE cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
    // Nothing may print after the verdict
    forever begin
      @(negedge core_clk);
    end
  endtask

  // Watchdog
  longint watchdog_cycles = 400000;

  always @(negedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still busy after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // Vectors
  logic [31:0]  sym_mem [MAX_BYTES];
  logic [31:0]  pkt_mem [MAX_PACKETS * 5];
  logic [23:0]  tx_mem  [MAX_TX];
  logic [127:0] cap_mem [MAX_CAP];
  logic [31:0]  op_mem  [MAX_OPS * 5];
  logic [31:0]  par     [MAX_PARS];

  localparam logic [31:0] PAR_MAGIC = 32'h7D0D_0001;

  int    packets;
  int    tx_latency;
  int    mem_taps;
  bit    core_lag;
  string cases_dir = "tests/cases/top/";

  task automatic load_vectors();
    string base;
    void'($value$plusargs("cases=%s", cases_dir));
    base = {cases_dir, test_name};
    par[0] = '0;
    $readmemh({base, "_par.hex"}, par);
    if (par[0] !== PAR_MAGIC) begin
      fail($sformatf("vectors of %s missing or stale (%s_par.hex)", test_name, base));
      finish_run();
    end
    $readmemh({base, "_ops.hex"}, op_mem);
    packets = int'(par[2]);
    if (packets > 0) begin
      $readmemh({base, "_sym.hex"}, sym_mem);
      $readmemh({base, "_pkt.hex"}, pkt_mem);
      $readmemh({base, "_tx.hex"}, tx_mem);
    end
    if (par[12] != 0) begin
      $readmemh({base, "_cap.hex"}, cap_mem);
    end
    mem_taps = int'(par[1]);
    tx_latency = int'(par[3]);
    core_lag = par[13] === 32'd1;
  endtask

  // Release of both resets after a power-up reset. A run may release the core one cycle after the axi domain,
  // so that its core-side accesses execute in odd core cycles and meet the events of the other parity.
  task automatic release_resets();
    axi_edge();
    axi_rst_n = 1'b1;
    axi_rise = cycle;
    if (core_lag) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    core_rise = cycle;
    first_hs_after_reset = 1;
  endtask

  // Reset bookkeeping: pin edges in core cycles, and whether outputs may be judged yet
  longint core_fall = -1;
  longint core_rise = -1;
  longint axi_fall = -1;
  longint axi_rise = -1;
  bit     judge = 1'b0;

  function automatic bit core_quiet(longint c);
    // Cycles in which the core logic is in reset or flushing, so no byte may be accepted
    if (core_fall < 0) begin
      return 1'b0;
    end
    if (core_rise < core_fall) begin
      return c >= core_fall + SYNC_STAGES;
    end
    return (c >= core_fall + SYNC_STAGES) && (c < core_rise + SYNC_STAGES + FLUSH_CYCLES);
  endfunction

  function automatic bit axi_quiet(longint c);
    // Even cycles whose next axi edge sees the axi logic in reset
    if (axi_fall < 0) begin
      return 1'b0;
    end
    if (axi_rise < axi_fall) begin
      return c >= axi_fall + 2 * SYNC_STAGES;
    end
    return (c >= axi_fall + 2 * SYNC_STAGES) && (c <= axi_rise + 2 * SYNC_STAGES - 2);
  endfunction

  // Symbol source
  int     src_limit = 0;
  int     src_next = 0;
  int     src_pkt = -1;
  int     src_byte = 0;
  int     src_end = 0;
  bit     src_first = 1'b0;
  bit     src_hs = 1'b0;
  longint pkt_hs [MAX_PACKETS];
  bit     pkt_cut [MAX_PACKETS];
  bit     pkt_out [MAX_PACKETS];
  longint last_hs = -1;
  int     first_hs_after_reset = 0;

  // Transmit checker
  int     tx_pkt = -1;
  int     tx_next = 0;
  int     tx_index = 0;
  int     tx_checked = 0;
  int     tx_bad = 0;
  longint tx_start = 0;
  longint tx_end [MAX_PACKETS];
  longint span_samples = 0;
  longint span_cycles = 0;
  int     packets_done = 0;

  // Feedback loop: a behavioural PA with a delay and a lag of pa_frac/64 sample, either with mild AM/AM
  // compression or linear with a real gain of pa_gain/4096, and a phase turn of (pa_cos + j pa_sin)/4096
  // when pa_turn is set
  localparam int PA_LINE = 2048;
  localparam int PA_GAIN = 3900;
  localparam int PA_SHIFT = 11;
  int          pa_delay = 5;
  bit          pa_linear = 1'b0;
  int          pa_frac = 16;
  int          pa_gain = PA_GAIN;
  bit          pa_turn = 1'b0;
  int          pa_cos = 4096;
  int          pa_sin = 0;
  logic [24:0] pa_line [PA_LINE];
  int          pa_write = 0;
  longint      fb_gap_start [MAX_FB_GAPS];
  longint      fb_gap_end [MAX_FB_GAPS];
  int          fb_gaps = 0;

  function automatic logic signed [11:0] saturate12(longint value);
    if (value > 2047) begin
      return 12'sd2047;
    end
    if (value < -2048) begin
      return -12'sd2048;
    end
    return 12'(value);
  endfunction

  function automatic logic [23:0] pa_sample(logic [23:0] now, logic [23:0] previous);
    longint x_i;
    longint x_q;
    longint power;
    longint gain;
    x_i = ((64 - pa_frac) * longint'($signed(now[11:0])) + pa_frac * longint'($signed(previous[11:0])) + 32) >>> 6;
    x_q = ((64 - pa_frac) * longint'($signed(now[23:12])) + pa_frac * longint'($signed(previous[23:12])) + 32)
          >>> 6;
    power = x_i * x_i + x_q * x_q;
    gain = PA_GAIN - (power >>> PA_SHIFT);
    return {saturate12((x_q * gain + 2048) >>> 12), saturate12((x_i * gain + 2048) >>> 12)};
  endfunction

  function automatic logic [23:0] linear_sample(logic [23:0] now, logic [23:0] previous);
    longint x_i;
    longint x_q;
    x_i = (64 - pa_frac) * longint'($signed(now[11:0])) + pa_frac * longint'($signed(previous[11:0]));
    x_q = (64 - pa_frac) * longint'($signed(now[23:12])) + pa_frac * longint'($signed(previous[23:12]));
    return {saturate12((x_q * pa_gain + (1 << 17)) >>> 18), saturate12((x_i * pa_gain + (1 << 17)) >>> 18)};
  endfunction

  function automatic logic [23:0] turn_sample(logic [23:0] out);
    longint y_i;
    longint y_q;
    y_i = longint'($signed(out[11:0]));
    y_q = longint'($signed(out[23:12]));
    return {saturate12((y_i * pa_sin + y_q * pa_cos + 2048) >>> 12),
            saturate12((y_i * pa_cos - y_q * pa_sin + 2048) >>> 12)};
  endfunction

  function automatic bit in_fb_gap(longint c);
    for (int g = 0; g < fb_gaps; g++) begin
      if (c >= fb_gap_start[g] && c < fb_gap_end[g]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Per-cycle bench process. Everything is driven and sampled at the falling edge: DUT outputs are then the
  // values that the next rising edge samples, and a handshake seen here completes at that edge.
  always @(negedge core_clk) begin
    logic [24:0] old_sample;
    logic [24:0] prior_sample;
    logic [24:0] newest;
    int          entry;
    int          hold;

    // Bytes accepted at the edge that just passed
    if (src_hs) begin
      if (src_first) begin
        pkt_hs[src_pkt] = cycle - 1;
        last_hs = cycle - 1;
        if (first_hs_after_reset == 1) begin
          first_hs_after_reset = 2;
          if (core_rise >= 0 && (cycle - 1) != core_rise + SYNC_STAGES + FLUSH_CYCLES) begin
            fail($sformatf("first byte after the core reset accepted %0d cycles after its release, expected %0d",
                           cycle - 1 - core_rise, SYNC_STAGES + FLUSH_CYCLES));
          end
        end
      end
      if (core_quiet(cycle - 1)) begin
        fail("symbol byte accepted while the core is in reset or flushing");
      end
      src_first = 1'b0;
      if (sym_last) begin
        src_pkt = -1;
      end else begin
        src_byte = src_byte + 1;
      end
    end

    // A core reset abandons the packet being sent and every accepted packet that is not out yet
    if (!core_rst_n) begin
      if (src_pkt >= 0 && src_first) begin
        src_next = src_pkt;
      end
      src_pkt = -1;
      for (int p = 0; p < packets; p++) begin
        if (pkt_hs[p] >= 0 && !pkt_out[p]) begin
          pkt_cut[p] = 1'b1;
        end
      end
    end

    // Transmit checker
    if (judge && core_rst_n) begin
      if (rf_tx_valid === 1'b1) begin
        if (tx_pkt < 0) begin
          while (tx_next < packets && (pkt_cut[tx_next] || pkt_hs[tx_next] < 0)) begin
            tx_next = tx_next + 1;
          end
          if (tx_next >= packets || pkt_hs[tx_next] < 0) begin
            fail("rf_tx_valid with no packet accepted");
            tx_pkt = MAX_PACKETS - 1;
          end else begin
            tx_pkt = tx_next;
            tx_next = tx_next + 1;
            if (cycle - pkt_hs[tx_pkt] != tx_latency) begin
              fail($sformatf("packet %0d: first rf_tx_valid %0d cycles after its first byte, TX_LATENCY is %0d",
                             tx_pkt, cycle - pkt_hs[tx_pkt], tx_latency));
            end
          end
          tx_index = 0;
          tx_bad = 0;
          tx_start = cycle;
        end
        if (tx_pkt < packets) begin
          if (tx_index >= int'(pkt_mem[5 * tx_pkt + 3])) begin
            if (tx_bad == 0) begin
              fail($sformatf("packet %0d longer than %0d samples", tx_pkt, pkt_mem[5 * tx_pkt + 3]));
            end
            tx_bad = tx_bad + 1;
          end else if (tx_index < int'(pkt_mem[5 * tx_pkt + 4])) begin
            entry = int'(pkt_mem[5 * tx_pkt + 2]) + tx_index;
            if (rf_tx_data !== tx_mem[entry]) begin
              if (tx_bad < 4) begin
                fail($sformatf("packet %0d sample %0d: rf_tx_data %06h, expected %06h", tx_pkt, tx_index,
                               rf_tx_data, tx_mem[entry]));
              end
              tx_bad = tx_bad + 1;
            end
            tx_checked = tx_checked + 1;
          end
        end
        tx_index = tx_index + 1;
      end else if (tx_pkt >= 0) begin
        if (tx_pkt < packets) begin
          if (!pkt_cut[tx_pkt] && tx_index != int'(pkt_mem[5 * tx_pkt + 3])) begin
            fail($sformatf("packet %0d ended after %0d samples, expected %0d", tx_pkt, tx_index,
                           pkt_mem[5 * tx_pkt + 3]));
          end
          if (tx_bad > 0) begin
            fail($sformatf("packet %0d: %0d samples differ from the model", tx_pkt, tx_bad));
          end
          pkt_out[tx_pkt] = 1'b1;
          tx_end[tx_pkt] = cycle;
          if (!pkt_cut[tx_pkt]) begin
            span_samples = span_samples + tx_index;
            span_cycles = span_cycles + (cycle - tx_start);
          end
        end
        packets_done = packets_done + 1;
        tx_pkt = -1;
      end
    end

    // Feedback loop
    newest = (core_rst_n && rf_tx_valid === 1'b1) ? {1'b1, rf_tx_data} : 25'd0;
    pa_line[pa_write] = newest;
    old_sample = pa_line[(pa_write - pa_delay + PA_LINE) % PA_LINE];
    prior_sample = pa_line[(pa_write - pa_delay - 1 + PA_LINE) % PA_LINE];
    pa_write = (pa_write + 1) % PA_LINE;
    if (old_sample[24] && !in_fb_gap(cycle)) begin
      rf_rx_valid = 1'b1;
      if (pa_linear) begin
        rf_rx_data = linear_sample(old_sample[23:0], prior_sample[24] ? prior_sample[23:0] : 24'd0);
      end else begin
        rf_rx_data = pa_sample(old_sample[23:0], prior_sample[24] ? prior_sample[23:0] : 24'd0);
      end
      if (pa_turn) begin
        rf_rx_data = turn_sample(rf_rx_data);
      end
    end else begin
      rf_rx_valid = 1'b0;
      rf_rx_data = '0;
    end

    // Present the next byte
    if (src_pkt < 0 && core_rst_n && src_next < src_limit && src_next < packets) begin
      src_pkt = src_next;
      src_next = src_next + 1;
      src_byte = int'(pkt_mem[5 * src_pkt]);
      src_end = src_byte + int'(pkt_mem[5 * src_pkt + 1]);
      src_first = 1'b1;
    end
    if (src_pkt >= 0 && core_rst_n) begin
      hold = int'(sym_mem[src_byte][31:16]);
      if (src_first || hold == 0 || cycle >= pkt_hs[src_pkt] + hold) begin
        sym_valid = 1'b1;
        sym_data = sym_mem[src_byte][7:0];
        sym_last = sym_mem[src_byte][8];
      end else begin
        sym_valid = 1'b0;
      end
    end else begin
      sym_valid = 1'b0;
      sym_data = '0;
      sym_last = 1'b0;
    end
    src_hs = sym_valid && (sym_ready === 1'b1);

    // Ready outputs while the logic behind them is in reset
    if (judge && core_quiet(cycle) && sym_ready === 1'b1 && cycle >= core_fall + SYNC_STAGES + 1) begin
      fail("sym_ready high while the core is in reset or flushing");
    end
    if (judge && !cycle[0] && axi_quiet(cycle) &&
        (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1)) begin
      fail("an AXI ready is high while the axi domain is in reset");
    end
  end

  // East edge after a core reset. Nothing moves the chain behind hb4 until hb4 sends its first sample after the
  // reset, in cycle HB4_FIRST_OUT of the model's front-end timing, so rf_tx_data must hold from the release until
  // then. The histories carry no reset, so the held value itself is not checked.
  localparam int HB4_FIRST_OUT = 99;

  logic [23:0] held_tx_data;
  bit          holding = 1'b0;

  always @(negedge core_clk) begin
    if (judge && core_rst_n && core_rise > core_fall && cycle > core_rise &&
        cycle < core_rise + SYNC_STAGES + HB4_FIRST_OUT) begin
      if (!holding) begin
        held_tx_data = rf_tx_data;
        holding = 1'b1;
      end else if (rf_tx_data !== held_tx_data) begin
        fail($sformatf("rf_tx_data moved from %06h to %06h %0d cycles after core_rst_n rose, before hb4's first sample",
                       held_tx_data, rf_tx_data, cycle - core_rise));
        held_tx_data = rf_tx_data;
      end
    end else begin
      holding = 1'b0;
    end
  end

  // AXI4-Lite master. Every task returns at a falling edge in an even cycle, the last one before an axi edge.
  longint axi_timeout = 400;
  longint last_access_cycles = 0;

  task automatic axi_edge();
    do begin
      @(negedge core_clk);
    end while (cycle[0] != 1'b0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, output bit completed, input bit now = 1'b0);
    bit     address_done;
    bit     data_done;
    longint started;
    address_done = 1'b0;
    data_done = 1'b0;
    completed = 1'b0;
    response = 2'bxx;
    if (!now) begin
      axi_edge();
    end
    started = cycle;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_bready = 1'b1;
    forever begin
      bit address_now;
      bit data_now;
      bit response_now;
      address_now = s_axi_awvalid && s_axi_awready === 1'b1;
      data_now = s_axi_wvalid && s_axi_wready === 1'b1;
      response_now = address_done && data_done && s_axi_bvalid === 1'b1;
      if (!address_done || !data_done) begin
        if (s_axi_bvalid === 1'b1) begin
          fail($sformatf("bvalid before the write to %03h was accepted", address));
        end
      end
      if (response_now) begin
        response = s_axi_bresp;
        completed = 1'b1;
      end
      axi_edge();
      if (!axi_rst_n) begin
        break;
      end
      if (address_now) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (completed) begin
        break;
      end
      if (cycle - started > 2 * axi_timeout) begin
        fail($sformatf("write to %03h never answered", address));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    last_access_cycles = cycle - started;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed, input bit now = 1'b0);
    bit     address_done;
    longint started;
    address_done = 1'b0;
    completed = 1'b0;
    response = 2'bxx;
    data = 'x;
    if (!now) begin
      axi_edge();
    end
    started = cycle;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    forever begin
      bit address_now;
      address_now = s_axi_arvalid && s_axi_arready === 1'b1;
      if (!address_done && s_axi_rvalid === 1'b1) begin
        fail($sformatf("rvalid before the read of %03h was accepted", address));
      end
      if (address_done && s_axi_rvalid === 1'b1) begin
        response = s_axi_rresp;
        data = s_axi_rdata;
        completed = 1'b1;
        // No swap may be pending while the staged bank is mixed, whatever the script expects
        if (address == ADDR_STATUS && response === OKAY && data[2] === 1'b1 && data[4] === 1'b1) begin
          fail($sformatf("STATUS %08h shows COMMIT_PENDING and STAGED_PARTIAL together", data));
        end
      end
      axi_edge();
      if (!axi_rst_n) begin
        break;
      end
      if (address_now) begin
        address_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (completed) begin
        break;
      end
      if (cycle - started > 2 * axi_timeout) begin
        fail($sformatf("read of %03h never answered", address));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    last_access_cycles = cycle - started;
  endtask

  function automatic string resp_name(logic [1:0] response);
    case (response)
      OKAY:    return "OKAY";
      SLVERR:  return "SLVERR";
      2'b01:   return "EXOKAY";
      2'b11:   return "DECERR";
      default: return "none";
    endcase
  endfunction

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                             input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    bit         completed;
    axi_write(address, data, strobes, response, completed);
    if (!completed) begin
      fail($sformatf("write %03h <= %08h did not complete", address, data));
    end else if (response !== expected) begin
      fail($sformatf("write %03h <= %08h (wstrb %h): %s, expected %s", address, data, strobes,
                     resp_name(response), resp_name(expected)));
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    axi_read(address, data, response, completed);
    if (!completed) begin
      fail($sformatf("read %03h did not complete", address));
    end else if (response !== expected_response) begin
      fail($sformatf("read %03h: %s, expected %s", address, resp_name(response), resp_name(expected_response)));
    end else if (((data ^ expected) & mask) != 0 || $isunknown(data & mask)) begin
      fail($sformatf("read %03h: %08h, expected %08h under mask %08h", address, data, expected, mask));
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         completed;
    axi_read(address, data, response, completed);
    if (!completed || response !== OKAY) begin
      fail($sformatf("read %03h: %s", address, completed ? resp_name(response) : "no answer"));
    end
  endtask

  // Resets. The pins are driven at the falling edge of an even cycle, so both domains see them at the same edge.
  task automatic drive_resets(input bit core, input bit axi, input int length);
    axi_edge();
    if (core) begin
      core_rst_n = 1'b0;
      core_fall = cycle;
    end
    if (axi) begin
      axi_rst_n = 1'b0;
      axi_fall = cycle;
    end
    repeat (length) begin
      @(negedge core_clk);
    end
    axi_edge();
    if (core) begin
      core_rst_n = 1'b1;
      core_rise = cycle;
      first_hs_after_reset = 1;
      tx_pkt = -1;
      for (int g = 0; g < fb_gaps; g++) begin
        fb_gap_end[g] = 0;
      end
    end
    if (axi) begin
      axi_rst_n = 1'b1;
      axi_rise = cycle;
    end
  endtask

  // Capture window readback: word w of capture c is cap_mem[1024 c + w], words 512 and up are the feedback stream
  task automatic capture_check(input int capture, input int first, input int count, input int stride);
    logic [31:0]  lane;
    logic [127:0] expected;
    int           word;
    int           bad;
    bad = 0;
    for (int n = 0; n < count; n++) begin
      word = first + n * stride;
      write_check(ADDR_CAPTURE_ADDR, {19'd0, word >= 512, 3'd0, 9'(word % 512)}, OKAY);
      expected = cap_mem[1024 * capture + word];
      for (int k = 0; k < 4; k++) begin
        read_value(ADDR_CAPTURE_DATA + 12'(4 * k), lane);
        if (lane !== expected[32 * k +: 32]) begin
          bad = bad + 1;
          if (bad <= 6) begin
            fail($sformatf("capture %0d %s word %0d lane %0d: %08h, expected %08h", capture,
                           word >= 512 ? "feedback" : "transmit", word % 512, k, lane, expected[32 * k +: 32]));
          end
        end
      end
    end
    if (bad > 0) begin
      fail($sformatf("capture %0d: %0d lanes differ from the model", capture, bad));
    end
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_packet(input int p, input longint offset);
    longint guard;
    guard = cycle;
    while (pkt_hs[p] < 0) begin
      @(negedge core_clk);
      if (cycle - guard > 200000) begin
        fail($sformatf("packet %0d never started", p));
        finish_run();
      end
    end
    if (cycle > pkt_hs[p] + offset) begin
      fail($sformatf("script late: packet %0d offset %0d already passed (now %0d)", p, offset, cycle - pkt_hs[p]));
    end
    // Land on the even cycle before the target, so that the next access is presented exactly at the target
    wait_cycle(pkt_hs[p] + offset - 2);
    if (cycle[0] != 1'b0) begin
      fail($sformatf("packet %0d offset %0d is not an axi edge cycle", p, offset));
    end
  endtask

  // Reset of one domain or both in mid-traffic. mode 0 core, 1 axi, 2 both. probe is a register of the reset
  // domain whose value after the reset is expected; it is read in the first cycle after the reset ends.
  task automatic reset_test(input int mode, input int length, input logic [11:0] probe, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    bit          core;
    bit          axi;
    core = (mode == 0 || mode == 2);
    axi = (mode == 1 || mode == 2);
    $display("reset: %s for %0d cycles at cycle %0d", mode == 0 ? "core" : mode == 1 ? "axi" : "both", length, cycle);

    if (core && !axi && length > 40) begin
      // A long core reset: the axi side answers core-side accesses with SLVERR and no effect, and shows the reset
      axi_edge();
      core_rst_n = 1'b0;
      core_fall = cycle;
      repeat (8) begin
        @(negedge core_clk);
      end
      read_check(ADDR_STATUS, 32'h0000_0008, 32'h0000_0008, OKAY);
      read_check(ADDR_STATUS + 12'd1, 32'h0, 32'hFFFF_FFFF, SLVERR);
      write_check(ADDR_STAGED_COEF + 12'd4, 32'h0000_0123, SLVERR);
      read_check(ADDR_STAGED_COEF + 12'd4, 32'h0, 32'h0, SLVERR);
      read_check(ADDR_ID, 32'h5444_5044, 32'hFFFF_FFFF, OKAY);
      wait_cycle(core_fall + length);
      axi_edge();
      core_rst_n = 1'b1;
      core_rise = cycle;
      first_hs_after_reset = 1;
      tx_pkt = -1;
    end else begin
      drive_resets(core, axi, length);
    end

    // An access presented in the first cycle after the reset ends
    axi_read(probe, data, response, completed, 1'b1);
    if (!completed) begin
      fail($sformatf("read of %03h in the first cycle after the reset did not complete", probe));
    end else if (response == OKAY) begin
      if (data !== expected) begin
        fail($sformatf("read of %03h after the reset: %08h, expected %08h", probe, data, expected));
      end
      note($sformatf("first access after the reset: OKAY after %0d cycles", last_access_cycles));
    end else if (response == SLVERR && core) begin
      note($sformatf("first access after the reset: SLVERR after %0d cycles, core still in reset",
                     last_access_cycles));
    end else begin
      fail($sformatf("read of %03h after the reset: %s", probe, resp_name(response)));
    end
    read_check(probe, expected, 32'hFFFF_FFFF, OKAY);
    read_check(ADDR_ID, 32'h5444_5044, 32'hFFFF_FFFF, OKAY);
  endtask

  // A core-side write with a reset pin falling offset cycles after the write is presented (before it, for a
  // negative offset), held low for length cycles. At an offset of 2 the synchronized core reset is high in the
  // write's execute cycle. The axi reset may cut the write's response, which is then not expected.
  task automatic write_reset(input logic [11:0] address, input logic [31:0] value, input bit axi, input int offset,
                             input int length);
    logic [1:0] response;
    bit         completed;
    longint     presented;
    longint     fallen;
    axi_edge();
    if (offset < 0) begin
      axi_rst_n = 1'b0;
      axi_fall = cycle;
      fallen = cycle;
      repeat (-offset) begin
        @(negedge core_clk);
      end
    end
    presented = cycle;
    fork
      axi_write(address, value, 4'hF, response, completed, 1'b1);
      begin
        while (offset >= 0 && cycle < presented + offset) begin
          @(negedge core_clk);
        end
        if (offset >= 0) begin
          fallen = cycle;
          if (axi) begin
            axi_rst_n = 1'b0;
            axi_fall = cycle;
          end else begin
            core_rst_n = 1'b0;
            core_fall = cycle;
          end
        end
      end
    join
    if (completed) begin
      note($sformatf("write %03h <= %08h with the %s reset %0d cycles after it: %s", address, value,
                     axi ? "axi" : "core", offset, resp_name(response)));
    end else if (axi) begin
      note($sformatf("write %03h <= %08h with the axi reset %0d cycles after it: cut", address, value, offset));
    end else begin
      fail($sformatf("write %03h <= %08h not answered across the core reset", address, value));
    end
    while (cycle < fallen + length) begin
      @(negedge core_clk);
    end
    axi_edge();
    if (axi) begin
      axi_rst_n = 1'b1;
      axi_rise = cycle;
    end else begin
      core_rst_n = 1'b1;
      core_rise = cycle;
      first_hs_after_reset = 1;
      tx_pkt = -1;
      for (int g = 0; g < fb_gaps; g++) begin
        fb_gap_end[g] = 0;
      end
    end
  endtask

  // Resets asserted in every cycle of a transfer.
  //   kind 0: core reset during a write to a core-side register
  //   kind 1: axi reset during a write to a core-side register
  //   kind 2: core reset during a read of a core-side register
  //   kind 3: axi reset during a read of a core-side register
  //   kind 4: core reset around the first-byte handshake of a packet
  task automatic sweep_test(input int kind, input int offsets);
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    longint      presented;
    int          okay_count;
    int          error_count;
    int          lost_count;
    bit          answered;
    okay_count = 0;
    error_count = 0;
    lost_count = 0;
    if (kind == 4) begin
      drive_resets(1'b1, 1'b0, CORE_RESET_CYCLES);
    end
    for (int k = 0; k < offsets; k++) begin
      value = 32'h0000_0100 + 32'(k);
      if (kind == 4) begin
        // The next first byte is accepted exactly FLUSH_CYCLES after the synchronized reset released
        wait_cycle(core_rise + SYNC_STAGES + FLUSH_CYCLES - 8);
        while (cycle < core_rise + SYNC_STAGES + FLUSH_CYCLES - 4 + k) begin
          @(negedge core_clk);
        end
        core_rst_n = 1'b0;
        core_fall = cycle;
        note($sformatf("sweep 4: core reset %0d cycles from the expected handshake",
                       cycle - (core_rise + SYNC_STAGES + FLUSH_CYCLES)));
        repeat (CORE_RESET_CYCLES) begin
          @(negedge core_clk);
        end
        axi_edge();
        core_rst_n = 1'b1;
        core_rise = cycle;
        first_hs_after_reset = 1;
        tx_pkt = -1;
        continue;
      end

      // Settle a known old value
      if (kind == 1 || kind == 3) begin
        write_check(ADDR_STAGED_COEF + 12'd4, 32'h0000_0055, OKAY);
        write_check(ADDR_STAGED_COEF + 12'd8, value, OKAY);
      end
      axi_edge();
      presented = cycle;
      fork
        begin
          if (kind == 0 || kind == 1) begin
            axi_write(ADDR_STAGED_COEF + 12'd4, value, 4'hF, response, completed, 1'b1);
          end else begin
            axi_read(ADDR_STAGED_COEF + 12'd4, data, response, completed, 1'b1);
          end
        end
        begin
          while (cycle < presented + k) begin
            @(negedge core_clk);
          end
          if (kind == 0 || kind == 2) begin
            core_rst_n = 1'b0;
            core_fall = cycle;
          end else begin
            axi_rst_n = 1'b0;
            axi_fall = cycle;
          end
        end
      join
      if (kind == 0 || kind == 2) begin
        // The transfer must be answered, and the core's reset value is left whatever the answer was
        if (!completed) begin
          fail($sformatf("sweep %0d offset %0d: transfer not answered across a core reset", kind, k));
        end else if (response == OKAY) begin
          okay_count = okay_count + 1;
          if (kind == 2 && data !== 32'h0000_0000 && data !== 32'h0000_0100 + 32'(k - 1)) begin
            fail($sformatf("sweep 2 offset %0d: read %08h", k, data));
          end
        end else if (response == SLVERR) begin
          error_count = error_count + 1;
        end else begin
          fail($sformatf("sweep %0d offset %0d: response %s", kind, k, resp_name(response)));
        end
        while (cycle < core_fall + CORE_RESET_CYCLES) begin
          @(negedge core_clk);
        end
        axi_edge();
        core_rst_n = 1'b1;
        core_rise = cycle;
        first_hs_after_reset = 1;
        tx_pkt = -1;
        repeat (2 * SYNC_STAGES + 2) begin
          @(negedge core_clk);
        end
        read_check(ADDR_STAGED_COEF + 12'd4, 32'h0, 32'hFFFF_FFFF, OKAY);
        if (kind == 2) begin
          write_check(ADDR_STAGED_COEF + 12'd4, 32'h0000_0100 + 32'(k), OKAY);
        end
      end else begin
        // The axi side forgets the transfer, and the core side may or may not have acted on it. An answered
        // write must have taken effect, and the next transfers must get their own answers.
        answered = completed && response == OKAY;
        if (answered) begin
          okay_count = okay_count + 1;
        end else begin
          lost_count = lost_count + 1;
        end
        while (cycle < axi_fall + 2 * AXI_RESET_CYCLES) begin
          @(negedge core_clk);
        end
        axi_edge();
        axi_rst_n = 1'b1;
        axi_rise = cycle;
        axi_read(ADDR_STAGED_COEF + 12'd4, data, response, completed, 1'b1);
        if (!completed || response !== OKAY) begin
          fail($sformatf("sweep %0d offset %0d: first read after the axi reset %s", kind, k,
                         completed ? resp_name(response) : "not answered"));
        end else if (kind == 1 && answered && data !== value) begin
          fail($sformatf("sweep 1 offset %0d: answered write lost, coefficient reads %08h", k, data));
        end else if (kind == 1 && data !== 32'h0000_0055 && data !== value) begin
          fail($sformatf("sweep 1 offset %0d: coefficient reads %08h, neither old nor new", k, data));
        end else if (kind == 3 && data !== 32'h0000_0055) begin
          fail($sformatf("sweep 3 offset %0d: coefficient 1 reads %08h, expected 00000055", k, data));
        end
        read_check(ADDR_STAGED_COEF + 12'd8, value, 32'hFFFF_FFFF, OKAY);
        read_check(ADDR_CFR_LEVEL, 32'h0000_0FFF, 32'hFFFF_FFFF, OKAY);
      end
    end
    if (kind == 4) begin
      // Exactly one more packet, which starts from the zero state and has nothing after it
      src_limit = (src_pkt >= 0) ? src_next : src_next + 1;
    end else begin
      $display("sweep %0d: %0d answered OKAY, %0d SLVERR, %0d cut by the reset over %0d offsets", kind, okay_count,
               error_count, lost_count, offsets);
    end
  endtask

  // Where the first transmit word of a capture sits in the expected stream, against where the model put it
  function automatic longint find_samples(logic [127:0] word);
    logic [23:0] sample [4];
    for (int k = 0; k < 4; k++) begin
      sample[k] = {word[32 * k + 31 -: 12], word[32 * k + 15 -: 12]};
    end
    for (int n = 0; n + 3 < MAX_TX; n++) begin
      if (tx_mem[n] === sample[0] && tx_mem[n + 1] === sample[1] && tx_mem[n + 2] === sample[2] &&
          tx_mem[n + 3] === sample[3]) begin
        return n;
      end
    end
    return -1;
  endfunction

  task automatic capture_find(input int capture);
    logic [127:0] word;
    logic [31:0]  lane;
    longint       seen;
    longint       expected;
    write_check(ADDR_CAPTURE_ADDR, 32'd0, OKAY);
    for (int k = 0; k < 4; k++) begin
      read_value(ADDR_CAPTURE_DATA + 12'(4 * k), lane);
      word[32 * k +: 32] = lane;
    end
    seen = find_samples(word);
    expected = find_samples(cap_mem[1024 * capture]);
    if (seen != expected) begin
      fail($sformatf("capture %0d starts at expected sample %0d, the model's at %0d (%0d cycles apart)", capture,
                     seen, expected, seen - expected));
    end else begin
      note($sformatf("capture %0d starts where the model's does (sample %0d)", capture, seen));
    end
  endtask

  // Script interpreter
  task automatic run_script();
    int          pc;
    logic [31:0] op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    longint      started;
    longint      misalignment;
    pc = 0;
    forever begin
      op = op_mem[5 * pc];
      a = op_mem[5 * pc + 1];
      b = op_mem[5 * pc + 2];
      c = op_mem[5 * pc + 3];
      d = op_mem[5 * pc + 4];
      pc = pc + 1;
      case (int'(op))
        OP_END: begin
          // Every accepted packet that no reset cut must come out, and at least a of them
          started = cycle;
          forever begin
            int waiting;
            int finished;
            waiting = 0;
            finished = 0;
            for (int p = 0; p < packets; p++) begin
              if (pkt_hs[p] >= 0 && !pkt_cut[p]) begin
                if (pkt_out[p]) begin
                  finished = finished + 1;
                end else begin
                  waiting = waiting + 1;
                end
              end
            end
            if (waiting == 0 && src_pkt < 0 && (src_next >= src_limit || src_next >= packets) && tx_pkt < 0) begin
              if (finished < int'(a)) begin
                fail($sformatf("only %0d packets came out whole, expected at least %0d", finished, a));
              end
              break;
            end
            if (cycle - started > 300000) begin
              fail($sformatf("%0d accepted packets never came out", waiting));
              break;
            end
            repeat (16) begin
              @(negedge core_clk);
            end
          end
          return;
        end
        OP_SRC_LIMIT: begin
          src_limit = int'(a);
        end
        OP_WAIT_PKT: begin
          wait_packet(int'(a), longint'(b));
        end
        OP_WAIT: begin
          repeat (int'(a)) begin
            @(negedge core_clk);
          end
        end
        OP_WRITE: begin
          // d[4] presents the write at once, back to back with the access before
          axi_write(a[11:0], b, d[3:0], response, completed, d[4]);
          if (!completed) begin
            fail($sformatf("write %03h <= %08h did not complete", a[11:0], b));
          end else if (!c[31] && response !== c[1:0]) begin
            fail($sformatf("write %03h <= %08h: %s, expected %s (script line %0d)", a[11:0], b,
                           resp_name(response), resp_name(c[1:0]), pc - 1));
          end
        end
        OP_READ: begin
          axi_read(a[11:0], data, response, completed, d[4]);
          if (!completed) begin
            fail($sformatf("read %03h did not complete", a[11:0]));
          end else if (response !== d[1:0]) begin
            fail($sformatf("read %03h: %s, expected %s (script line %0d)", a[11:0], resp_name(response),
                           resp_name(d[1:0]), pc - 1));
          end else if (((data ^ b) & c) != 0 || $isunknown(data & c)) begin
            fail($sformatf("read %03h: %08h, expected %08h under mask %08h (script line %0d)", a[11:0], data, b, c,
                           pc - 1));
          end
        end
        OP_POLL: begin
          started = cycle;
          forever begin
            read_value(a[11:0], data);
            if ((data & b) == c) begin
              break;
            end
            if (cycle - started > longint'(d)) begin
              fail($sformatf("poll %03h: %08h never matched %08h under %08h within %0d cycles (script line %0d)",
                             a[11:0], data, c, b, d, pc - 1));
              break;
            end
            repeat (64) begin
              @(negedge core_clk);
            end
          end
        end
        OP_CAPCHECK: begin
          capture_check(int'(a), int'(b), int'(c), int'(d));
        end
        OP_WAIT_IRQ: begin
          started = cycle;
          while (irq !== 1'b1 && cycle - started < longint'(a)) begin
            @(negedge core_clk);
          end
          if (irq !== 1'b1) begin
            fail($sformatf("irq not raised within %0d cycles (script line %0d)", a, pc - 1));
          end else if (b != 32'hFFFF_FFFF) begin
            // The swap must come in the gap before packet b, after packet b-1 has left
            if (pkt_out[b] || tx_pkt == int'(b)) begin
              fail($sformatf("irq after packet %0d had started", b));
            end
            if (b > 0 && !pkt_out[b - 1]) begin
              fail($sformatf("irq before packet %0d had ended", b - 1));
            end
          end
        end
        OP_RX_GAP: begin
          while (pkt_hs[a] < 0) begin
            @(negedge core_clk);
          end
          fb_gap_start[fb_gaps] = pkt_hs[a] + b;
          fb_gap_end[fb_gaps] = pkt_hs[a] + b + c;
          fb_gaps = fb_gaps + 1;
        end
        OP_PA_SET: begin
          pa_delay = int'(a);
          pa_linear = b[0];
          pa_frac = int'(c);
          pa_gain = int'($signed(d));
          note($sformatf("PA delay %0d + %0d/64, gain %0d/4096, linear %0b, turn %0b", pa_delay, pa_frac, pa_gain,
                         pa_linear, pa_turn));
        end
        OP_UPDATE_FIG: begin
          read_value(ADDR_UPDATE_CYCLES, data);
          $display("FIGURE update_cycles %0d", data[15:0]);
          if (data[15:0] > UPDATE_BOUND) begin
            fail($sformatf("update took %0d cycles, bound %0d", data[15:0], UPDATE_BOUND));
          end
          if (a != 32'hFFFF_FFFF && data[15:0] != a[15:0]) begin
            fail($sformatf("UPDATE_CYCLES %0d, model %0d", data[15:0], a[15:0]));
          end
        end
        OP_RESET: begin
          reset_test(int'(a), int'(b), c[11:0], d);
        end
        OP_WAIT_PKT_END: begin
          started = cycle;
          while (!pkt_out[a] && cycle - started < 200000) begin
            @(negedge core_clk);
          end
        end
        OP_SWEEP: begin
          sweep_test(int'(a), int'(b));
        end
        OP_IRQ_LEVEL: begin
          repeat (8) begin
            @(negedge core_clk);
          end
          if (irq !== a[0]) begin
            fail($sformatf("irq is %b, expected %b (script line %0d)", irq, a[0], pc - 1));
          end
        end
        OP_CAPFIND: begin
          capture_find(int'(a));
        end
        OP_ALIGN: begin
          // The feedback delay against the loop's true delay a (both D * 64 + MU): at most b steps away
          read_value(ADDR_FB_DELAY, data);
          misalignment = 64 * longint'(data[9:0]) + longint'(data[21:16]) - longint'(a);
          $display("alignment %0d + %0d/64, error %0d/64 sample", data[9:0], data[21:16], misalignment);
          if (misalignment > longint'(b) || misalignment < -longint'(b)) begin
            fail($sformatf("alignment error %0d/64 sample, at most %0d allowed (script line %0d)", misalignment, b,
                           pc - 1));
          end
        end
        OP_WRITE_RESET: begin
          // a[16] selects the axi reset
          write_reset(a[11:0], b, a[16], int'($signed(c)), int'(d));
        end
        default: begin
          fail($sformatf("unknown script operation %0h at line %0d", op, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // Bench state of a new script. The resets are low meanwhile, so the source and the checkers are idle.
  task automatic restart_for(input string name);
    axi_edge();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_fall = cycle;
    axi_fall = cycle;
    src_limit = 0;
    src_next = 0;
    src_pkt = -1;
    src_byte = 0;
    src_end = 0;
    src_first = 1'b0;
    last_hs = -1;
    first_hs_after_reset = 0;
    tx_pkt = -1;
    tx_next = 0;
    tx_index = 0;
    tx_bad = 0;
    for (int p = 0; p < MAX_PACKETS; p++) begin
      pkt_hs[p] = -1;
      pkt_cut[p] = 1'b0;
      pkt_out[p] = 1'b0;
      tx_end[p] = -1;
    end
    for (int i = 0; i < PA_LINE; i++) begin
      pa_line[i] = '0;
    end
    fb_gaps = 0;
    load_vectors();
    pa_delay = int'(par[4]);
    pa_linear = par[6][0];
    pa_frac = int'(par[7]);
    pa_gain = par[6][0] ? int'($signed(par[8])) : PA_GAIN;
    pa_turn = par[9][0];
    pa_cos = par[9][0] ? int'($signed(par[10])) : 4096;
    pa_sin = par[9][0] ? int'($signed(par[11])) : 0;
    watchdog_cycles = cycle + longint'(par[5]);
    $display("test %s: %0d packets, MEM_TAPS %0d, TX_LATENCY %0d, PA delay %0d, after a power-up reset at cycle %0d",
             name, packets, mem_taps, tx_latency, pa_delay, cycle);
    repeat (CORE_RESET_CYCLES) begin
      @(negedge core_clk);
    end
    release_resets();
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    for (int p = 0; p < MAX_PACKETS; p++) begin
      pkt_hs[p] = -1;
      pkt_cut[p] = 1'b0;
      pkt_out[p] = 1'b0;
      tx_end[p] = -1;
    end
    for (int i = 0; i < PA_LINE; i++) begin
      pa_line[i] = '0;
    end
    load_vectors();
    pa_delay = int'(par[4]);
    pa_linear = par[6][0];
    pa_frac = int'(par[7]);
    pa_gain = par[6][0] ? int'($signed(par[8])) : PA_GAIN;
    pa_turn = par[9][0];
    pa_cos = par[9][0] ? int'($signed(par[10])) : 4096;
    pa_sin = par[9][0] ? int'($signed(par[11])) : 0;
    watchdog_cycles = longint'(par[5]);
    $display("test %s: %0d packets, MEM_TAPS %0d, TX_LATENCY %0d, PA delay %0d", test_name, packets, mem_taps,
             tx_latency, pa_delay);

    // Power-up reset of both domains at the minimum length. Outputs are judged from the first edge at which the
    // synchronized resets have taken, since registers and memories start at random in gate-level runs.
    axi_edge();
    core_fall = cycle;
    axi_fall = cycle;
    repeat (2 * SYNC_STAGES + 2) begin
      @(negedge core_clk);
    end
    judge = 1'b1;
    repeat (CORE_RESET_CYCLES - 2 * SYNC_STAGES - 2) begin
      @(negedge core_clk);
    end
    release_resets();

    run_script();

    // +then=NAME runs a second script after a power-up reset of both domains, within the same run. The
    // sign-off takes twelve runs at most, so the cancel cases follow other runs this way.
    if ($value$plusargs("then=%s", test_name)) begin
      restart_for(test_name);
      run_script();
    end

    if (span_cycles > 0) begin
      $display("FIGURE tx_samples_per_cycle %0.4f", real'(span_samples) / real'(span_cycles));
      if (span_samples != span_cycles) begin
        fail($sformatf("%0d valid samples over %0d packet cycles", span_samples, span_cycles));
      end
    end
    $display("checked %0d transmit samples in %0d packets, %0d cycles", tx_checked, packets_done, cycle);
    finish_run();
  end

endmodule
