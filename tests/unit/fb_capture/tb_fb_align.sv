// Unit bench of fb_align against the reference model's vectors
module tb_fb_align;

  localparam int MAX_CYCLES = 16384;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        rf_rx_valid = 1'b0;
  logic [23:0] rf_rx_data = '0;
  logic [5:0]  cfg_mu = '0;
  logic        fb_valid;
  logic [31:0] fb_data;

  fb_align dut (
    .clk        (clk),
    .rst        (rst),
    .rf_rx_valid(rf_rx_valid),
    .rf_rx_data (rf_rx_data),
    .cfg_mu     (cfg_mu),
    .fb_valid   (fb_valid),
    .fb_data    (fb_data)
  );

  always #0.5 clk = ~clk;

  // stim: [32] rst, [30] rf_rx_valid, [29:24] cfg_mu, [23:0] rf_rx_data
  // expected: [36] check, [32] fb_valid, [31:0] fb_data
  logic [35:0] stim     [MAX_CYCLES];
  logic [39:0] expected [MAX_CYCLES];

  string stim_file;
  string expected_file;
  int    cycles;
  int    errors = 0;
  int    samples = 0;

  initial begin
    if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("exp=%s", expected_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +stim=FILE +exp=FILE +cycles=N");
    end
    $readmemh(stim_file, stim);
    $readmemh(expected_file, expected);

    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      if (expected[c][36]) begin
        if (fb_valid !== expected[c][32] || (fb_valid && fb_data !== expected[c][31:0])) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: fb_valid %b fb_data %08h, expected %b %08h", c, fb_valid, fb_data,
                     expected[c][32], expected[c][31:0]);
          end
        end
        samples += int'(expected[c][32]);
      end
      rst         = stim[c][32];
      rf_rx_valid = stim[c][30];
      cfg_mu      = stim[c][29:24];
      rf_rx_data  = stim[c][23:0];
    end

    $display("fb_align: %0d cycles, %0d samples compared, %0d mismatches", cycles, samples, errors);
    if (errors != 0 || samples == 0) begin
      $fatal(1, "fb_align FAIL");
    end
    $display("fb_align PASS");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "fb_align FAIL: watchdog");
  end

endmodule
