// Unit bench of cfr against the model's vectors.
module tb_cfr;

  localparam int IN_PERIOD = 8;

  localparam int MAX_INPUTS = 4096;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] level = '0;
  logic        rst = 1'b1;
  logic        in_stb = 1'b0;
  logic [23:0] in_data = '0;
  logic        in_tag = 1'b0;
  logic        out_stb;
  logic [23:0] out_data;
  logic        out_tag;

  always #1 clk = ~clk;

  cfr dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .cfg_level(level),
    .in_stb   (in_stb),
    .in_data  (in_data),
    .in_tag   (in_tag),
    .out_stb  (out_stb),
    .out_data (out_data),
    .out_tag  (out_tag)
  );

  logic [23:0] stim_data [MAX_INPUTS];
  logic        stim_tag  [MAX_INPUTS];
  logic [23:0] exp_data  [MAX_INPUTS];
  logic        exp_tag   [MAX_INPUTS];
  longint      in_cycle  [MAX_INPUTS];
  int          inputs;
  int          outputs;
  int          latency;
  int          skip;
  int          errors;
  int          received;
  int          sent;
  longint      cycle;
  logic        done = 1'b0;

  // Vector files
  function automatic int read_pairs(input string path, output logic [23:0] data [], output logic tag []);
    int    fd;
    int    count;
    string line;
    logic [23:0] word;
    logic        bit_tag;
    data  = new[MAX_INPUTS];
    tag   = new[MAX_INPUTS];
    count = 0;
    fd    = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && line[0] != "#") begin
        if ($sscanf(line, "%h %h", word, bit_tag) == 2) begin
          data[count] = word;
          tag[count]  = bit_tag;
          count++;
        end
      end
    end
    $fclose(fd);
    return count;
  endfunction

  initial begin
    string       in_path;
    string       exp_path;
    logic [23:0] data [];
    logic        tag [];
    if (!$value$plusargs("in=%s", in_path) || !$value$plusargs("exp=%s", exp_path)
        || !$value$plusargs("latency=%d", latency) || !$value$plusargs("skip=%d", skip)
        || !$value$plusargs("level=%d", level)) begin
      $fatal(1, "usage: +in=FILE +exp=FILE +latency=N +skip=N +level=N");
    end
    inputs = read_pairs(in_path, data, tag);
    for (int n = 0; n < inputs; n++) begin
      stim_data[n] = data[n];
      stim_tag[n]  = tag[n];
    end
    outputs = read_pairs(exp_path, data, tag);
    for (int n = 0; n < outputs; n++) begin
      exp_data[n] = data[n];
      exp_tag[n]  = tag[n];
    end
    if (inputs == 0 || outputs != inputs) begin
      $fatal(1, "vector files hold %0d inputs and %0d outputs", inputs, outputs);
    end
  end

  // Stimulus at one input every IN_PERIOD cycles, driven between clock edges
  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    for (int n = 0; n < inputs; n++) begin
      in_stb  = 1'b1;
      in_data = stim_data[n];
      in_tag  = stim_tag[n];
      @(negedge clk);
      in_stb  = 1'b0;
      in_data = 24'($urandom);
      in_tag  = 1'($urandom);
      repeat (IN_PERIOD - 1) @(negedge clk);
    end
    // The strobes keep running after the vectors, as they do in the chain
    for (int n = 0; n < 2 + latency / IN_PERIOD; n++) begin
      in_stb  = 1'b1;
      in_data = '0;
      in_tag  = 1'b0;
      @(negedge clk);
      in_stb  = 1'b0;
      repeat (IN_PERIOD - 1) @(negedge clk);
    end
    done = 1'b1;
  end

  // Check of every output slot and its cycle
  always @(posedge clk) begin
    if (rst) begin
      cycle    <= 0;
      sent     <= 0;
      received <= 0;
      errors   <= 0;
    end else begin
      cycle <= cycle + 1;
      if (in_stb) begin
        in_cycle[sent] <= cycle;
        sent           <= sent + 1;
      end
      if (out_stb && received < outputs) begin
        longint due;
        begin
          due = in_cycle[received] + longint'(latency);
          if (cycle != due) begin
            $display("ERROR output %0d in cycle %0d, due in %0d", received, cycle, due);
            errors <= errors + 1;
          end else if (out_tag !== exp_tag[received]
                       || (received >= skip && out_data !== exp_data[received])) begin
            $display("ERROR output %0d: data %06h tag %0d, expected %06h tag %0d", received, out_data,
                     out_tag, exp_data[received], exp_tag[received]);
            errors <= errors + 1;
          end
        end
        received <= received + 1;
      end
    end
  end

  initial begin
    wait (done);
    if (errors != 0 || received != outputs) begin
      $fatal(1, "FAIL level %0d: %0d errors, %0d of %0d outputs", level, errors, received, outputs);
    end
    $display("PASS level %0d: %0d outputs, %0d compared", level, received, received - skip);
    $finish;
  end

endmodule
