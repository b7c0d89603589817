// Four-state check that no control output of titmouse_dpd is unknown after each reset
`timescale 1ps/1fs

module fourstate_tb #(
  parameter bit SCAN_OUT_TIED = 1'b1,
  parameter int TRAFFIC_CYCLES = 8192,
  parameter int WINDOW_CYCLES = 400
);

  localparam realtime CORE_HALF_PERIOD = 488.28125;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int AXI_TIMEOUT_CYCLES = 200;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;

  logic        core_clk;
  logic        axi_clk;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic        sym_valid;
  logic        sym_ready;
  logic [7:0]  sym_data;
  logic        sym_last;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        rf_tx_valid;
  logic [23:0] rf_tx_data;
  logic        rf_rx_valid;
  logic [23:0] rf_rx_data;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // The two-tap derivative runs with DUT_MODULE=titmouse_dpd_taps2
`ifndef DUT_MODULE
`define DUT_MODULE titmouse_dpd
`endif
  `DUT_MODULE dut (.*);

  // Clocks
  // Both clocks toggle in one process, so every axi_clk edge falls in the same time step as a core_clk
  // edge and no flop of either domain sees the other domain's update first.
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CORE_HALF_PERIOD);
      core_clk = ~core_clk;
      if (core_clk) begin
        axi_clk = ~axi_clk;
      end
    end
  end

  // Control outputs, sampled mid-cycle
  logic checking;
  int   checked_cycles;
  int   unknown_cycles;
  int   lost_accesses;

  initial begin
    checking = 1'b0;
    checked_cycles = 0;
    unknown_cycles = 0;
    lost_accesses = 0;
  end

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({sym_ready, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                      irq, rf_tx_valid}) || (SCAN_OUT_TIED && $isunknown(scan_out))) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $error("unknown control output at %0t: sym_ready %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b rf_tx_valid %b scan_out %h",
                 $realtime, sym_ready, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                 irq, rf_tx_valid, scan_out);
        end
      end
    end
  end

  // Stimulus changes on the falling edge of core_clk, half a cycle from every active edge, so that no
  // simulator can order it against the flops.
  task automatic core_cycle();
    @(negedge core_clk);
  endtask

  task automatic axi_cycle();
    do begin
      @(negedge core_clk);
    end while (axi_clk !== 1'b1);
  endtask

  // Core-side inputs
  initial begin
    core_rst_n = 1'b0;
    sym_valid = 1'b0;
    sym_data = 8'h00;
    sym_last = 1'b0;
    rf_rx_valid = 1'b0;
    rf_rx_data = 24'h000000;
    scan_en = 1'b0;
    scan_in = 16'h0000;
  end

  int symbols_taken;
  int samples_sent;

  initial begin
    symbols_taken = 0;
    samples_sent = 0;
  end

  always @(negedge core_clk) begin
    symbols_taken += int'(sym_valid === 1'b1 && sym_ready === 1'b1);
    samples_sent += int'(rf_tx_valid === 1'b1);
    if (checking) begin
      sym_valid <= 1'b1;
      sym_data <= sym_data + 8'h35;
      sym_last <= (sym_data[3:0] == 4'h0);
      rf_rx_valid <= ~rf_rx_valid;
      rf_rx_data <= {rf_rx_data[22:0], rf_rx_data[23] ^ rf_rx_data[18] ^ 1'b1};
    end
  end

  // AXI master
  initial begin
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'h000;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0000_0000;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'h000;
    s_axi_rready = 1'b0;
  end

  // A handshake completes at the next axi_clk edge when valid and ready are both high in the cycle before it
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;

    axi_cycle();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid || s_axi_bready) && waited < AXI_TIMEOUT_CYCLES) begin
      automatic logic address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      automatic logic data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      automatic logic response_taken = s_axi_bvalid === 1'b1;
      axi_cycle();
      waited++;
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
      if (response_taken) begin
        s_axi_bready = 1'b0;
      end
    end
    if (waited >= AXI_TIMEOUT_CYCLES) begin
      lost_accesses++;
      $error("write to %h got no response", address);
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    int waited;

    axi_cycle();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    waited = 0;
    while ((s_axi_arvalid || s_axi_rready) && waited < AXI_TIMEOUT_CYCLES) begin
      automatic logic address_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      automatic logic response_taken = s_axi_rvalid === 1'b1;
      axi_cycle();
      waited++;
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
      end
      if (response_taken) begin
        s_axi_rready = 1'b0;
      end
    end
    if (waited >= AXI_TIMEOUT_CYCLES) begin
      lost_accesses++;
      $error("read of %h got no response", address);
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // A few accesses to local and core-side registers, then symbols only to the end of the window
  task automatic run_window(input int cycles);
    axi_write(ADDR_IRQ_ENABLE, 32'h0000_7F00);
    axi_read(ADDR_ID);
    axi_read(ADDR_STATUS);
    axi_write(ADDR_STATUS, 32'h0000_7F00);
    repeat (cycles) core_cycle();
  endtask

  // Reset sequence
  initial begin
    $timeformat(-9, 3, " ns", 12);
    repeat (CORE_RESET_CYCLES) core_cycle();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;
    $display("fourstate: both resets released at %t", $realtime);
    run_window(TRAFFIC_CYCLES);
    $display("fourstate: %0d symbol bytes taken, %0d samples sent", symbols_taken, samples_sent);

    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) core_cycle();
    core_rst_n = 1'b1;
    $display("fourstate: core reset alone released at %t", $realtime);
    run_window(WINDOW_CYCLES);

    axi_cycle();
    axi_rst_n = 1'b0;
    repeat (AXI_RESET_CYCLES) axi_cycle();
    axi_rst_n = 1'b1;
    $display("fourstate: axi reset alone released at %t", $realtime);
    run_window(WINDOW_CYCLES);

    checking = 1'b0;
    if (unknown_cycles == 0 && lost_accesses == 0 && checked_cycles > 0) begin
      $display("fourstate: PASS, %0d core cycles checked", checked_cycles);
      $finish;
    end else begin
      $fatal(1, "fourstate: FAIL, %0d of %0d core cycles had an unknown control output, %0d accesses lost",
             unknown_cycles, checked_cycles, lost_accesses);
    end
  end

endmodule
