// Unit bench of the reset synchronizer, clock gate and SRAM wrappers
module tb_wrappers;

  logic clk = 1'b0;
  int   errors = 0;
  int   checks = 0;
  int   flip = 0;

  // +flip=N inverts the expected value of check N, which must then fail
  initial begin
    void'($value$plusargs("flip=%d", flip));
  end

  always #0.5 clk = ~clk;

  task automatic expect_bit(input string what, input logic got, input logic want);
    checks++;
    if (got !== (checks == flip ? ~want : want)) begin
      errors++;
      $display("%t: %s is %b, expected %b", $realtime, what, got, want);
    end
  endtask

  task automatic expect_word(input string what, input logic [127:0] got, input logic [127:0] want);
    checks++;
    if (got !== (checks == flip ? ~want : want)) begin
      errors++;
      $display("%t: %s is %h, expected %h", $realtime, what, got, want);
    end
  endtask

  // Reset synchronizer
  logic rst_n_in = 1'b1;
  logic rst;

  reset_sync u_sync (
    .clk     (clk),
    .rst_n_in(rst_n_in),
    .rst     (rst)
  );

  // rst may only change just after a rising edge
  always @(rst) begin
    if (clk !== 1'b1 && $realtime > 0) begin
      errors++;
      $display("%t: rst changed away from a rising edge", $realtime);
    end
  end

  task automatic reset_pulse(input real offset, input int low_cycles);
    // The pin moves at an arbitrary point of the cycle, and rst must follow on the second edge after it
    @(posedge clk);
    #(offset);
    rst_n_in = 1'b0;
    @(posedge clk);
    #0.1;
    expect_bit("rst one edge after assertion", rst, 1'b0);
    @(posedge clk);
    #0.1;
    expect_bit("rst two edges after assertion", rst, 1'b1);
    repeat (low_cycles) @(posedge clk);
    #(offset);
    rst_n_in = 1'b1;
    @(posedge clk);
    #0.1;
    expect_bit("rst one edge after release", rst, 1'b1);
    @(posedge clk);
    #0.1;
    expect_bit("rst two edges after release", rst, 1'b0);
  endtask

  // Clock gate, with a counter on clk feeding a register on the gated clock
  logic       gate_en = 1'b0;
  logic       gate_test = 1'b0;
  logic       gclk;
  logic [7:0] source = '0;
  logic [7:0] sink;
  int         gated_edges = 0;

  icg u_icg (
    .clk    (clk),
    .en     (gate_en),
    .test_en(gate_test),
    .gclk   (gclk)
  );

  always_ff @(posedge clk) begin
    source <= source + 8'd1;
  end

  always_ff @(posedge gclk) begin
    sink <= source;
  end

  always @(posedge gclk) begin
    gated_edges++;
  end

  task automatic gate_cycles(input logic en, input logic test_en, input int count);
    int edges_at_start;
    logic [7:0] taken;
    @(negedge clk);
    gate_en   = en;
    gate_test = test_en;
    edges_at_start = gated_edges;
    taken     = source;
    repeat (count) @(negedge clk);
    checks++;
    if (gated_edges - edges_at_start != ((en | test_en) ? count : 0)) begin
      errors++;
      $display("%t: %0d gated edges for en %b test_en %b over %0d cycles", $realtime,
               gated_edges - edges_at_start, en, test_en, count);
    end
    // The gated register takes the value from before the shared edge, as a real gate does
    if (en | test_en) begin
      expect_word("gated register", 128'(sink), 128'(source - 8'd1));
    end
  endtask

  // An enable that changes while the clock is high must not reach the gated clock until the next edge
  task automatic gate_glitch();
    int edges_at_start;
    @(negedge clk);
    gate_en = 1'b0;
    @(posedge clk);
    #0.2;
    edges_at_start = gated_edges;
    gate_en = 1'b1;
    #0.1;
    expect_bit("gclk with the enable raised while clk is high", gclk, 1'b0);
    gate_en = 1'b0;
    @(negedge clk);
    expect_bit("no gated edge", 1'(gated_edges - edges_at_start), 1'b0);
  endtask

  // SRAM wrapper
  logic         ram_rst = 1'b0;
  logic         ram_scan = 1'b0;
  logic         ram_ce = 1'b0;
  logic         ram_we = 1'b0;
  logic [7:0]   ram_addr = '0;
  logic [127:0] ram_wdata = '0;
  logic [127:0] ram_rdata;

  sram_256x128 u_ram (
    .clk    (clk),
    .rst    (ram_rst),
    .scan_en(ram_scan),
    .ce     (ram_ce),
    .we     (ram_we),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  // Macro clock edges
  int macro_edges = 0;

  always @(posedge u_ram.u_macro.clk) begin
    macro_edges++;
  end

  task automatic expect_macro_edges(input string what, input int since, input int want);
    checks++;
    if (macro_edges - since != (checks == flip ? want + 1 : want)) begin
      errors++;
      $display("%t: %0d macro clock edges %s, expected %0d", $realtime, macro_edges - since, what, want);
    end
  endtask

  // One access in the cycle after the call; rdata is checked in the cycle after that
  task automatic access(input logic we, input logic [7:0] addr, input logic [127:0] data);
    @(negedge clk);
    ram_ce    = 1'b1;
    ram_we    = we;
    ram_addr  = addr;
    ram_wdata = data;
    @(negedge clk);
    ram_ce    = 1'b0;
    ram_we    = 1'b0;
    ram_addr  = ~addr;
    ram_wdata = ~data;
  endtask

  localparam logic [127:0] PATTERN_A = 128'h0123_4567_89ab_cdef_f0f0_0f0f_5555_aaaa;
  localparam logic [127:0] PATTERN_B = 128'h8000_0001_7fff_fffe_0000_ffff_3333_cccc;

  initial begin
    int edges_before;

    // Reset synchronizer at several points of the cycle
    repeat (3) @(posedge clk);
    reset_pulse(0.1, 3);
    reset_pulse(0.5, 1);
    reset_pulse(0.9, 5);

    // Clock gate
    gate_cycles(1'b1, 1'b0, 8);
    gate_cycles(1'b0, 1'b0, 8);
    gate_cycles(1'b0, 1'b1, 6);
    gate_cycles(1'b1, 1'b1, 4);
    gate_cycles(1'b0, 1'b0, 3);
    gate_glitch();

    // A write replaces the word, and a read returns it in the next cycle
    access(1'b1, 8'd7, PATTERN_A);
    access(1'b1, 8'd7, PATTERN_B);
    access(1'b0, 8'd7, '0);
    expect_word("rdata after read", ram_rdata, PATTERN_B);
    access(1'b1, 8'd200, PATTERN_A);
    access(1'b0, 8'd200, '0);
    expect_word("rdata of the second word", ram_rdata, PATTERN_A);

    // rdata holds while ce is low, and the macro clock stands still
    edges_before = macro_edges;
    repeat (4) @(negedge clk);
    expect_word("rdata held", ram_rdata, PATTERN_A);
    expect_macro_edges("over four idle cycles", edges_before, 0);

    // A read in the cycle of a write returns the old word, and the access takes one macro clock edge
    edges_before = macro_edges;
    access(1'b1, 8'd200, PATTERN_B);
    expect_word("rdata of a write", ram_rdata, PATTERN_A);
    @(negedge clk);
    expect_macro_edges("for one access", edges_before, 1);

    // Scan shift runs the macro clock with ce_in held low, so the contents stay
    @(negedge clk);
    ram_scan = 1'b1;
    access(1'b1, 8'd7, PATTERN_A);
    @(negedge clk);
    expect_bit("macro ce_in in scan shift", u_ram.u_macro.ce_in, 1'b0);
    ram_scan = 1'b0;
    access(1'b0, 8'd7, '0);
    expect_word("word after scan shift", ram_rdata, PATTERN_B);

    // Reset opens the macro clock but makes no access
    @(negedge clk);
    ram_rst = 1'b1;
    repeat (3) @(negedge clk);
    ram_rst = 1'b0;
    access(1'b0, 8'd200, '0);
    expect_word("word after reset", ram_rdata, PATTERN_B);

    $display("wrappers: %0d checks, %0d errors", checks, errors);
    if (errors != 0 || checks == 0) begin
      $fatal(1, "wrappers FAIL");
    end
    $display("wrappers PASS");
    $finish;
  end

  initial begin
    #10000;
    $fatal(1, "wrappers FAIL: watchdog");
  end

endmodule
