// Unit bench of capture with its four SRAM wrappers against the reference model's vectors
module tb_capture;

  localparam int MAX_CYCLES = 16384;

  logic         clk = 1'b0;
  logic         rst;
  logic         pd_stb;
  logic [23:0]  pd_data;
  logic         pd_tag;
  logic         fb_valid;
  logic [31:0]  fb_data;
  logic [9:0]   cfg_delay_d;
  logic         cap_start;
  logic         cap_cancel;
  logic         updating;
  logic         capturing;
  logic         cap_done;
  logic         cap_abort;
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

  capture dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .pd_stb       (pd_stb),
    .pd_data      (pd_data),
    .pd_tag       (pd_tag),
    .fb_valid     (fb_valid),
    .fb_data      (fb_data),
    .cfg_delay_d  (cfg_delay_d),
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

  for (genvar i = 0; i < 4; i++) begin : g_ram
    sram_256x128 u_ram (
      .clk    (clk),
      .rst    (rst),
      .scan_en(1'b0),
      .ce     (ram_ce[i]),
      .we     (ram_we[i]),
      .addr   (ram_addr[i]),
      .wdata  (ram_wdata[i]),
      .rdata  (ram_rdata[i])
    );
  end

  always #0.5 clk = ~clk;

  // Edges that pass the capture path's clock gate
  int gated_edges = 0;

  always @(posedge dut.gclk) begin
    gated_edges++;
  end

  // stim fields from the low bit: fb_data 32, pd_data 24, pd_stb, pd_tag, fb_valid, cap_start, rst, updating,
  // cfg_delay_d 10, fw_rd_en, fw_rd_stream, fw_rd_word 9, upd_rd_en, upd_rd_stream, upd_rd_word 9, cap_cancel
  // expected: [127:0] read data, [128] read check, [129] capturing, [130] cap_done, [131] cap_abort,
  // [135:132] ram_ce, [136] gate open at the edge ending the cycle, [137] check
  logic [95:0]  stim     [MAX_CYCLES];
  logic [139:0] expected [MAX_CYCLES];

  string stim_file;
  string expected_file;
  int    cycles;
  int    errors = 0;
  int    reads = 0;
  int    dones = 0;
  int    aborts = 0;
  int    closed = 0;
  int    last_edges = 0;
  logic  last_check = 1'b0;
  logic  last_gate = 1'b0;
  string name;

  task automatic mismatch(input int c, input string what, input logic [127:0] got, input logic [127:0] want);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s is %0h, expected %0h", c, what, got, want);
    end
  endtask

  initial begin
    if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("exp=%s", expected_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +stim=FILE +exp=FILE +cycles=N");
    end
    if (!$value$plusargs("name=%s", name)) begin
      name = "capture";
    end
    $readmemh(stim_file, stim);
    $readmemh(expected_file, expected);

    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      if (last_check && (gated_edges - last_edges) != int'(last_gate)) begin
        mismatch(c, "gated edges", 128'(gated_edges - last_edges), 128'(last_gate));
      end
      closed += int'(last_check && !last_gate);
      last_edges = gated_edges;
      last_check = expected[c][137];
      last_gate  = expected[c][136];
      if (expected[c][137]) begin
        if (capturing !== expected[c][129]) mismatch(c, "capturing", 128'(capturing), 128'(expected[c][129]));
        if (cap_done !== expected[c][130]) mismatch(c, "cap_done", 128'(cap_done), 128'(expected[c][130]));
        if (cap_abort !== expected[c][131]) mismatch(c, "cap_abort", 128'(cap_abort), 128'(expected[c][131]));
        if (ram_ce !== expected[c][135:132]) mismatch(c, "ram_ce", 128'(ram_ce), 128'(expected[c][135:132]));
        dones  += int'(cap_done === 1'b1);
        aborts += int'(cap_abort === 1'b1);
      end
      if (expected[c][128]) begin
        reads++;
        if (fw_rd_data !== expected[c][127:0]) mismatch(c, "fw_rd_data", fw_rd_data, expected[c][127:0]);
        if (upd_rd_data !== expected[c][127:0]) mismatch(c, "upd_rd_data", upd_rd_data, expected[c][127:0]);
      end
      {cap_cancel, upd_rd_word, upd_rd_stream, upd_rd_en, fw_rd_word, fw_rd_stream, fw_rd_en, cfg_delay_d,
       updating, rst, cap_start, fb_valid, pd_tag, pd_stb, pd_data, fb_data} = stim[c][94:0];
    end

    $display("%s: %0d cycles, %0d reads compared, %0d done, %0d aborts, gate closed in %0d cycles, %0d mismatches",
             name, cycles, reads, dones, aborts, closed, errors);
    if (errors != 0 || dones + aborts == 0) begin
      $fatal(1, "%s FAIL", name);
    end
    $display("%s PASS", name);
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "%s FAIL: watchdog", name);
  end

endmodule
