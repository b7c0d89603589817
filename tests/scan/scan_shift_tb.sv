// Scan shift of a pseudo-random pattern through every chain of a stitched titmouse_dpd netlist
`timescale 1ps/1ps

module scan_shift_tb #(
  parameter int EXTRA_CYCLES = 256
);

  // CHAINS, CHAIN_LENGTH, CHAIN_INVERTED and LONGEST_CHAIN, from the chain trace of the netlist
  `include "chains.svh"

  localparam int SHIFT_PERIOD = 10000;
  localparam int SHIFT_CYCLES = LONGEST_CHAIN + EXTRA_CYCLES;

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

  // Shift mode: both clock pins at 100 MHz with aligned edges
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2);
      core_clk = ~core_clk;
      axi_clk = core_clk;
    end
  end

  // Functional inputs held, resets inactive
  initial begin
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = 16'h0000;
    sym_valid = 1'b0;
    sym_data = 8'h00;
    sym_last = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'h000;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0000_0000;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'h000;
    s_axi_rready = 1'b0;
    rf_rx_valid = 1'b0;
    rf_rx_data = 24'h000000;
  end

  // One 32-bit Galois LFSR for each chain, seeded apart
  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][SHIFT_CYCLES];
  int          compared [CHAINS];
  int          mismatches [CHAINS];

  initial begin
    if (CHAINS != $bits(scan_in)) begin
      $fatal(1, "scan_shift: the trace has %0d chains, the block %0d scan inputs", CHAINS, $bits(scan_in));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hACE1_0001 ^ (32'h9E37_79B9 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Scan outputs are read and scan inputs driven on the falling edge, half a period from the shift edge
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] == 1) begin
              $error("scan_shift: chain %0d at cycle %0d gives %b, expected %b", chain, cycle, scan_out[chain],
                     expected);
            end
          end
        end
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan_shift: chain %2d, %4d flops, inverted %0d, %4d bits compared, %0d mismatches", chain,
                 CHAIN_LENGTH[chain], CHAIN_INVERTED[chain], compared[chain], mismatches[chain]);
        if (mismatches[chain] != 0 || compared[chain] < EXTRA_CYCLES) begin
          failed++;
        end
      end
      if (failed == 0) begin
        $display("scan_shift: PASS, %0d chains, %0d shift cycles", CHAINS, SHIFT_CYCLES);
        $finish;
      end else begin
        $fatal(1, "scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
      end
    end
  end

endmodule
