// Mapper framing against the model's handshake cycles and symbol slots

module tb_mapper;

  localparam int MAX_BYTES = 256;
  localparam int MAX_SLOTS = 1024;
  localparam int FLUSH_CYCLES = 16 * 256;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic [7:0]  sym_data = '0;
  logic        sym_last = 1'b0;
  logic        cfg_mod16 = 1'b0;
  logic        out_stb;
  logic [23:0] out_data;
  logic        out_tag;
  logic        underrun;

  symbol_mapper dut (
    .clk      (clk),
    .rst      (rst),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data (sym_data),
    .sym_last (sym_last),
    .cfg_mod16(cfg_mod16),
    .out_stb  (out_stb),
    .out_data (out_data),
    .out_tag  (out_tag),
    .underrun (underrun)
  );

  always #1 clk = ~clk;

  initial begin
    #4000000;
    $fatal(1, "watchdog");
  end

  logic [63:0] bytes [MAX_BYTES];
  logic [25:0] slots [MAX_SLOTS];
  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
      if (errors > 10) $fatal(1, "too many errors");
    end
  endtask

  // One run: reset, then the source offers each byte from its offer cycle until the handshake
  task automatic run(input int number, input int nbytes, input int nslots, input int cut, input int nmissing);
    int t;
    int b;
    int k;
    int missing;
    int offer;
    int accept;
    bit valid;
    string path;
    path = $sformatf("tests/cases/frontend/mapper_%0d.bytes", number);
    $readmemh(path, bytes, 0, nbytes - 1);
    path = $sformatf("tests/cases/frontend/mapper_%0d.slots", number);
    $readmemh(path, slots, 0, nslots - 1);

    rst = 1'b1;
    sym_valid = 1'b0;
    repeat (1 + number % 3) @(negedge clk);
    t = 0;
    b = 0;
    k = 0;
    missing = 0;
    forever begin
      @(negedge clk);
      if (cut != 0 && t == cut) begin
        // reset in this cycle: nothing may be acknowledged
        rst = 1'b1;
        sym_valid = (b < nbytes);
        #0.1;
        check(!sym_ready, $sformatf("run %0d: sym_ready during reset", number));
        break;
      end
      rst = 1'b0;
      offer = int'(bytes[b][63:40]);
      accept = int'(bytes[b][39:16]);
      valid = (b < nbytes) && (t >= offer);
      sym_valid = valid;
      sym_data = valid ? bytes[b][7:0] : 8'($urandom);
      sym_last = valid ? bytes[b][8] : 1'($urandom);
      cfg_mod16 = valid ? bytes[b][9] : 1'($urandom);
      #0.1;

      // Handshakes
      if (t < FLUSH_CYCLES) begin
        check(!sym_ready, $sformatf("run %0d: sym_ready in the flush at cycle %0d", number, t));
      end
      if (valid && sym_ready) begin
        check(t == accept, $sformatf("run %0d: byte %0d taken in cycle %0d, expected %0d", number, b, t, accept));
        b++;
      end else if (valid) begin
        check(t < accept, $sformatf("run %0d: byte %0d not taken in cycle %0d", number, b, t));
      end

      // Symbol slots at phase 2
      check(out_stb == (t >= 2 && t % 256 == 2), $sformatf("run %0d: out_stb %0b in cycle %0d", number, out_stb, t));
      check(!underrun || out_stb, $sformatf("run %0d: underrun without a strobe in cycle %0d", number, t));
      if (out_stb) begin
        check({underrun, out_tag, out_data} == slots[k],
              $sformatf("run %0d: slot %0d got %07x, expected %07x", number, k, {underrun, out_tag, out_data}, slots[k]));
        missing += int'(underrun);
        k++;
        if (k == nslots) break;
      end
      t++;
    end
    if (cut == 0) begin
      check(b == nbytes, $sformatf("run %0d: %0d of %0d bytes taken", number, b, nbytes));
      check(missing == nmissing, $sformatf("run %0d: %0d underruns, expected %0d", number, missing, nmissing));
    end
    $display("run %0d: %0d bytes, %0d slots, %0d underruns checked", number, b, k, missing);
  endtask

  initial begin
    int fd;
    int number;
    int nbytes;
    int nslots;
    int cut;
    int nmissing;
    string line;
    repeat (3) @(negedge clk);
    fd = $fopen("tests/cases/frontend/mapper_runs.txt", "r");
    if (fd == 0) $fatal(1, "no mapper_runs.txt");
    while ($fgets(line, fd)) begin
      if (line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%d %d %d %d %d", number, nbytes, nslots, cut, nmissing) != 5) continue;
      run(number, nbytes, nslots, cut, nmissing);
    end
    $fclose(fd);
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS tb_mapper");
    $finish;
  end

  // No transfer completes while the mapper is in reset
  always @(posedge clk) begin
    if (rst) begin
      assert (!sym_ready) else $error("sym_ready high in reset");
    end
  end

endmodule
