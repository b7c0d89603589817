// Unit bench of the predistorter against the reference model's vectors
`timescale 1ns / 1ps

module tb_predistorter #(
  parameter int MEM_TAPS = 2
);

  localparam int COEFS = 3 * MEM_TAPS;

  // The datapath has no reset, so output data counts only once the flush has filled the basis line
  localparam int FLUSH_CYCLES = 40;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  in_stb = 1'b0;
  logic [23:0]           in_data = '0;
  logic                  in_tag = 1'b0;
  logic                  bank_we = 1'b0;
  logic [3:0]            bank_addr = '0;
  logic [31:0]           bank_wdata = '0;
  logic                  commit_set = 1'b0;
  logic                  commit_pending;
  logic                  swap_done;
  logic [3:0]            bank_raddr = '0;
  logic                  bank_sel = 1'b0;
  logic [31:0]           bank_rdata;
  logic [28*COEFS-1:0]   active_coefs;
  logic [4*MEM_TAPS-1:0] active_delays;
  logic                  rf_tx_valid;
  logic [23:0]           rf_tx_data;
  logic                  pd_stb;
  logic [23:0]           pd_data;
  logic                  pd_tag;

  predistorter #(.MEM_TAPS(MEM_TAPS)) dut (
    .clk           (clk),
    .rst           (rst),
    .in_stb        (in_stb),
    .in_data       (in_data),
    .in_tag        (in_tag),
    .cancel        (1'b0),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .commit_set    (commit_set),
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

  always #0.5 clk = ~clk;

  initial begin
    #1000000;
    $fatal(1, "BENCH FAIL watchdog");
  end

  // Expected values of one cycle
  logic                  want_valid;
  logic [23:0]           want_data;
  logic                  want_stb;
  logic                  want_pending;
  logic                  want_swap;
  logic [31:0]           want_rdata;
  logic [28*COEFS-1:0]   want_coefs;
  logic [4*MEM_TAPS-1:0] want_delays;

  string path;
  string header;
  int    file;
  int    fields;
  int    cycle;
  int    errors;
  int    compared;
  int    first_in;
  int    first_out;
  int    swaps;

  task automatic mismatch(string what, logic [255:0] got, logic [255:0] want);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s is %0h, expected %0h", cycle, what, got, want);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "BENCH FAIL no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "BENCH FAIL cannot open %s", path);
    end
    void'($fgets(header, file));

    errors = 0;
    compared = 0;
    first_in = -1;
    first_out = -1;
    swaps = 0;

    // Reset: cycle 0 is the first cycle after it
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;

    for (cycle = 0; ; cycle++) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       in_stb, in_tag, in_data, bank_we, bank_addr, bank_wdata, commit_set, bank_raddr, bank_sel,
                       want_valid, want_data, want_stb, want_pending, want_swap, want_rdata, want_coefs,
                       want_delays);
      if (fields != 17) begin
        break;
      end

      @(negedge clk);
      if (in_stb && in_tag && first_in < 0) begin
        first_in = cycle;
      end
      if (rf_tx_valid && first_out < 0) begin
        first_out = cycle;
      end
      swaps += int'(swap_done);

      if (pd_stb !== want_stb) mismatch("pd_stb", 256'(pd_stb), 256'(want_stb));
      if (pd_tag !== want_valid) mismatch("pd_tag", 256'(pd_tag), 256'(want_valid));
      if (rf_tx_valid !== want_valid) mismatch("rf_tx_valid", 256'(rf_tx_valid), 256'(want_valid));
      if (want_stb && cycle >= FLUSH_CYCLES) begin
        compared++;
        if (rf_tx_data !== want_data) mismatch("rf_tx_data", 256'(rf_tx_data), 256'(want_data));
        if (pd_data !== want_data) mismatch("pd_data", 256'(pd_data), 256'(want_data));
      end
      if (commit_pending !== want_pending) mismatch("commit_pending", 256'(commit_pending), 256'(want_pending));
      if (swap_done !== want_swap) mismatch("swap_done", 256'(swap_done), 256'(want_swap));
      if (bank_rdata !== want_rdata) mismatch("bank_rdata", 256'(bank_rdata), 256'(want_rdata));
      if (active_coefs !== want_coefs) mismatch("active_coefs", 256'(active_coefs), 256'(want_coefs));
      if (active_delays !== want_delays) mismatch("active_delays", 256'(active_delays), 256'(want_delays));

      @(posedge clk);
      #0.1;
    end
    $fclose(file);

    $display("MEM_TAPS %0d: %0d cycles, %0d output samples compared, %0d swaps, latency %0d cycles",
             MEM_TAPS, cycle, compared, swaps, first_out - first_in);
    if (cycle < 100 || compared == 0) begin
      $fatal(1, "BENCH FAIL only %0d cycles read from %s", cycle, path);
    end
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL %0d mismatches", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
