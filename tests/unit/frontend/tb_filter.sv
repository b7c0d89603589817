// RRC (STAGE 0) or one serial halfband (STAGE 1 to 4) against the model's vectors and strobe cycles

module tb_filter #(
  parameter int STAGE = 0
);

  localparam int IN_PERIOD = (STAGE == 0) ? 256 : (128 >> STAGE);
  localparam int FACTOR    = (STAGE == 0) ? 4 : 2;
  localparam int MAX_IN    = 1024;
  localparam string UNIT   = (STAGE == 0) ? "rrc" : $sformatf("hb%0d", STAGE);

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        in_stb = 1'b0;
  logic [23:0] in_data = '0;
  logic        in_tag = 1'b0;
  logic        out_stb;
  logic [23:0] out_data;
  logic        out_tag;

  generate
    if (STAGE == 0) begin : g_rrc
      rrc_interp dut (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .in_stb  (in_stb),
        .in_data (in_data),
        .in_tag  (in_tag),
        .out_stb (out_stb),
        .out_data(out_data),
        .out_tag (out_tag)
      );
    end else begin : g_hb
      halfband_serial #(.IN_PERIOD(IN_PERIOD), .STAGE(STAGE)) dut (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .in_stb  (in_stb),
        .in_data (in_data),
        .in_tag  (in_tag),
        .out_stb (out_stb),
        .out_data(out_data),
        .out_tag (out_tag)
      );
    end
  endgenerate

  always #1 clk = ~clk;

  initial begin
    #8000000;
    $fatal(1, "watchdog");
  end

  logic [24:0] stimulus [MAX_IN];
  logic [24:0] expected [FACTOR*MAX_IN];
  int errors = 0;
  int checked = 0;
  int saturated = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
      if (errors > 10) $fatal(1, "too many errors");
    end
  endtask

  // Inputs every IN_PERIOD cycles from cycle `start`; every output strobe must fall in its model cycle
  task automatic run_case(input string name, input int latency, input int skip, input int inputs,
                          input int number);
    int t;
    int n;
    int j;
    int start;
    int due;
    $readmemh({"tests/cases/frontend/", name, ".in"}, stimulus, 0, inputs - 1);
    $readmemh({"tests/cases/frontend/", name, ".exp"}, expected, 0, FACTOR * inputs - 1);
    rst = 1'b1;
    in_stb = 1'b0;
    repeat (2 + number) @(negedge clk);
    rst = 1'b0;
    start = 3 + 5 * number;
    t = 0;
    n = 0;
    j = 0;
    while (j < FACTOR * inputs) begin
      // the strobe runs on past the last input, as it does in the chain
      in_stb = (t >= start) && ((t - start) % IN_PERIOD == 0);
      in_data = (in_stb && n < inputs) ? stimulus[n][23:0] : 24'($urandom);
      in_tag = (in_stb && n < inputs) ? stimulus[n][24] : 1'($urandom);
      if (in_stb) n++;
      #0.1;
      due = start + latency + j * (IN_PERIOD / FACTOR);
      check(out_stb == (t == due), $sformatf("%s: out_stb %0b in cycle %0d, output %0d due in %0d",
                                             name, out_stb, t, j, due));
      if (out_stb) begin
        if (j >= skip) begin
          check({out_tag, out_data} == expected[j], $sformatf("%s: output %0d got %07x, expected %07x",
                                                             name, j, {out_tag, out_data}, expected[j]));
          checked++;
          saturated += int'(out_data[11:0] == 12'h7ff || out_data[11:0] == 12'h800);
        end
        j++;
      end
      @(negedge clk);
      t++;
    end
    $display("%s: %0d outputs checked", name, FACTOR * inputs - skip);
  endtask

  initial begin
    int fd;
    int period;
    int latency;
    int skip;
    int inputs;
    int number;
    string name;
    string line;
    @(negedge clk);
    fd = $fopen({"tests/cases/frontend/", UNIT, "_cases.txt"}, "r");
    if (fd == 0) $fatal(1, "no cases for %s", UNIT);
    number = 0;
    while ($fgets(line, fd)) begin
      if (line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%s %d %d %d %d", name, period, latency, skip, inputs) != 5) continue;
      if (period != IN_PERIOD) $fatal(1, "%s: input period %0d, bench has %0d", name, period, IN_PERIOD);
      run_case(name, latency, skip, inputs, number);
      number++;
    end
    $fclose(fd);
    if (number == 0 || checked == 0) $fatal(1, "FAIL: nothing checked");
    if (saturated == 0) $fatal(1, "FAIL: no saturated output seen");
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS tb_filter %s (%0d outputs, %0d saturated I samples)", UNIT, checked, saturated);
    $finish;
  end

endmodule
