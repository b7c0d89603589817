// Mapper, RRC and hb1 to hb4 wired as in the block (hb4 fed by hb3), against the model from reset

module tb_chain;

  localparam int MAX_BYTES = 256;
  localparam int MAX_OUT   = 8192;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic [7:0]  sym_data = '0;
  logic        sym_last = 1'b0;
  logic        cfg_mod16 = 1'b0;
  logic        underrun;

  logic [23:0] data [6];
  logic        stb [6];
  logic        tag [6];

  symbol_mapper u_map (
    .clk      (clk),
    .rst      (rst),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data (sym_data),
    .sym_last (sym_last),
    .cfg_mod16(cfg_mod16),
    .out_stb  (stb[0]),
    .out_data (data[0]),
    .out_tag  (tag[0]),
    .underrun (underrun)
  );

  rrc_interp u_rrc (
    .clk     (clk),
    .rst     (rst),
    .scan_en (1'b0),
    .in_stb  (stb[0]),
    .in_data (data[0]),
    .in_tag  (tag[0]),
    .out_stb (stb[1]),
    .out_data(data[1]),
    .out_tag (tag[1])
  );

  for (genvar s = 1; s <= 4; s++) begin : g_hb
    halfband_serial #(.IN_PERIOD(128 >> s), .STAGE(s)) u_hb (
      .clk     (clk),
      .rst     (rst),
      .scan_en (1'b0),
      .in_stb  (stb[s]),
      .in_data (data[s]),
      .in_tag  (tag[s]),
      .out_stb (stb[s+1]),
      .out_data(data[s+1]),
      .out_tag (tag[s+1])
    );
  end

  always #1 clk = ~clk;

  initial begin
    #2000000;
    $fatal(1, "watchdog");
  end

  logic [63:0] bytes [MAX_BYTES];
  logic [24:0] expected [MAX_OUT];
  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
      if (errors > 10) $fatal(1, "too many errors");
    end
  endtask

  initial begin
    int fd;
    int nbytes;
    int outputs;
    int first_cycle;
    int first_tag_delay;
    int t;
    int b;
    int j;
    int first_handshake;
    int first_tagged;
    bit valid;
    string line;
    fd = $fopen("tests/cases/frontend/chain.txt", "r");
    if (fd == 0) $fatal(1, "no chain.txt");
    while ($fgets(line, fd)) begin
      if (line.substr(0, 0) == "#") continue;
      void'($sscanf(line, "%d %d %d %d", nbytes, outputs, first_cycle, first_tag_delay));
    end
    $fclose(fd);
    $readmemh("tests/cases/frontend/chain.bytes", bytes, 0, nbytes - 1);
    $readmemh("tests/cases/frontend/chain.exp", expected, 0, outputs - 1);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    t = 0;
    b = 0;
    j = 0;
    first_handshake = -1;
    first_tagged = -1;
    while (j < outputs) begin
      valid = (b < nbytes) && (t >= int'(bytes[b][63:40]));
      sym_valid = valid;
      sym_data = valid ? bytes[b][7:0] : 8'($urandom);
      sym_last = valid ? bytes[b][8] : 1'($urandom);
      cfg_mod16 = valid ? bytes[b][9] : 1'($urandom);
      #0.1;
      if (valid && sym_ready) begin
        check(t == int'(bytes[b][39:16]), $sformatf("byte %0d taken in cycle %0d", b, t));
        if (b == 0) first_handshake = t;
        b++;
      end
      if (stb[5] && t >= first_cycle) begin
        check(t == first_cycle + 4 * j, $sformatf("hb4 output %0d in cycle %0d, due in %0d", j, t, first_cycle + 4 * j));
        check({tag[5], data[5]} == expected[j], $sformatf("hb4 output %0d got %07x, expected %07x",
                                                        j, {tag[5], data[5]}, expected[j]));
        if (tag[5] && first_tagged < 0) first_tagged = t;
        j++;
      end
      @(negedge clk);
      t++;
    end
    check(first_tagged - first_handshake == first_tag_delay,
          $sformatf("first tagged hb4 output %0d cycles after the first byte, expected %0d",
                    first_tagged - first_handshake, first_tag_delay));
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS tb_chain (%0d hb4 outputs, first tag %0d cycles after the first byte)", outputs,
             first_tagged - first_handshake);
    $finish;
  end

endmodule
