// Unit bench of the update engine against the model's vectors
module update_engine_tb;

  parameter int MEM_TAPS = 2;

  localparam int N = 3 * MEM_TAPS;
  localparam int CAPTURE = 1024;
  localparam int WATCHDOG = 60000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // Vectors
  logic [127:0] vectors [CAPTURE + 4 + 16];
  string        path;

  logic [3:0]              cfg_k;
  logic [3:0]              cfg_p0;
  logic [4*MEM_TAPS-1:0]   active_delays;
  logic [28*N-1:0]         active_coefs;
  logic [15:0]             hold;
  logic                    expect_invalid;
  logic [1:0]              expect_step;
  logic [15:0]             expect_cycles;
  int                      expect_writes;
  logic [44:0]             expect_corr;
  logic [39:0]             expect_energy;
  logic [26:0]             expect_feedback;

  initial begin
    if (!$value$plusargs("case=%s", path)) begin
      $fatal(1, "no +case given");
    end
    $readmemh(path, vectors);
  end

  // Engine
  logic         start = 1'b0;
  logic         commit_pending = 1'b0;
  logic         rd_en;
  logic         rd_stream;
  logic [8:0]   rd_word;
  logic [127:0] rd_data;
  logic         bank_we;
  logic [3:0]   bank_addr;
  logic [31:0]  bank_wdata;
  logic         commit_set;
  logic         updating;
  logic         done;
  logic         invalid;
  logic [15:0]  cycles;
  logic         mu_step_valid;
  logic [1:0]   mu_step;

  update_engine #(.MEM_TAPS(MEM_TAPS)) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .start         (start),
    .cfg_k         (cfg_k),
    .cfg_p0        (cfg_p0),
    .active_coefs  (active_coefs),
    .active_delays (active_delays),
    .commit_pending(commit_pending),
    .rd_en         (rd_en),
    .rd_stream     (rd_stream),
    .rd_word       (rd_word),
    .rd_data       (rd_data),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .commit_set    (commit_set),
    .updating      (updating),
    .done          (done),
    .invalid       (invalid),
    .cycles        (cycles),
    .mu_step_valid (mu_step_valid),
    .mu_step       (mu_step)
  );

  // Capture memory with two cycles of read latency
  logic [127:0] read_stage;
  logic         read_stage_valid;

  always_ff @(posedge clk) begin
    read_stage_valid <= rd_en;
    read_stage       <= rd_en ? vectors[{rd_stream, rd_word}] : 128'bx;
    rd_data          <= read_stage_valid ? read_stage : 128'bx;
  end

  // Checks
  int errors = 0;
  int writes = 0;
  int now = 0;
  int started = -1;
  int finished = -1;

  always_ff @(posedge clk) begin
    now <= now + 1;
  end

  always @(posedge clk) begin
    if (start) begin
      started = now;
    end
    if (!rst) begin
      if (bank_we) begin
        if (writes >= expect_writes) begin
          $display("BENCH FAIL unexpected write %0d to %0d", writes, bank_addr);
          errors++;
        end else if ({28'd0, bank_addr} != vectors[CAPTURE + 4 + writes][31:0]
                     || bank_wdata != vectors[CAPTURE + 4 + writes][63:32]) begin
          $display("BENCH FAIL write %0d: addr %0d data %08x, expected addr %0d data %08x", writes, bank_addr,
                   bank_wdata, vectors[CAPTURE + 4 + writes][3:0], vectors[CAPTURE + 4 + writes][63:32]);
          errors++;
        end
        if (commit_pending) begin
          $display("BENCH FAIL staged write while a commit is pending");
          errors++;
        end
        if (commit_set != (writes == expect_writes - 1)) begin
          $display("BENCH FAIL commit_set %0b with write %0d", commit_set, writes);
          errors++;
        end
        writes++;
      end else if (commit_set) begin
        $display("BENCH FAIL commit_set without a write");
        errors++;
      end
      if (mu_step_valid != done) begin
        $display("BENCH FAIL mu_step_valid apart from done");
        errors++;
      end
      if (invalid && !done) begin
        $display("BENCH FAIL invalid without done");
        errors++;
      end
      if (done) begin
        finished = now;
        if (!updating) begin
          $display("BENCH FAIL done while not updating");
          errors++;
        end
        if (invalid != expect_invalid) begin
          $display("BENCH FAIL invalid %0b, expected %0b", invalid, expect_invalid);
          errors++;
        end
        if (mu_step != expect_step) begin
          $display("BENCH FAIL mu_step %02b, expected %02b", mu_step, expect_step);
          errors++;
        end
        // Detector sums, so that an error too small to change the step is still seen
        if (dut.u_corr.corr != expect_corr || dut.u_corr.energy != expect_energy
            || dut.u_corr.feedback != expect_feedback) begin
          $display("BENCH FAIL detector C %0d E %0d F %0d, expected %0d, %0d and %0d", $signed(dut.u_corr.corr),
                   dut.u_corr.energy, dut.u_corr.feedback, $signed(expect_corr), expect_energy, expect_feedback);
          errors++;
        end
      end
      if (rd_en && !updating) begin
        $display("BENCH FAIL capture read while not updating");
        errors++;
      end
    end
  end

  // Run
  initial begin
    @(posedge clk);
    {hold, active_delays, cfg_p0, cfg_k} = {vectors[CAPTURE][47:32], vectors[CAPTURE][8 +: 4*MEM_TAPS],
                                            vectors[CAPTURE][7:4], vectors[CAPTURE][3:0]};
    active_coefs   = (28*N)'({vectors[CAPTURE + 2], vectors[CAPTURE + 1]});
    expect_invalid = vectors[CAPTURE + 3][0];
    expect_step    = vectors[CAPTURE + 3][5:4];
    expect_cycles  = vectors[CAPTURE + 3][31:16];
    expect_writes  = int'(vectors[CAPTURE + 3][39:32]);
    expect_corr     = vectors[CAPTURE + 3][84:40];
    expect_energy   = vectors[CAPTURE + 3][124:85];
    expect_feedback = vectors[CAPTURE][90:64];
    // Stimulus changes on the falling edge, away from the gated clock's rising edge
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    if (updating || done) begin
      $display("BENCH FAIL busy after reset");
      errors++;
    end
    // Two updates in a row, so that no state leaks from one into the next
    for (int pass = 0; pass < 2; pass++) begin
      writes         = 0;
      finished       = -1;
      start          = 1'b1;
      commit_pending = hold != 0;
      @(negedge clk);
      start = 1'b0;
      fork
        begin
          while (finished < 0) begin
            @(negedge clk);
            if (hold != 0 && now - started >= int'(hold)) begin
              commit_pending = 1'b0;
            end
          end
        end
        begin
          repeat (WATCHDOG) @(posedge clk);
          $display("BENCH FAIL watchdog");
          $finish;
        end
      join_any
      disable fork;
      repeat (3) @(negedge clk);
      if (updating) begin
        $display("BENCH FAIL still updating after done");
        errors++;
      end
      if (writes != expect_writes) begin
        $display("BENCH FAIL %0d writes, expected %0d", writes, expect_writes);
        errors++;
      end
      if (cycles != expect_cycles || finished - started != int'(expect_cycles)) begin
        $display("BENCH FAIL cycles %0d, measured %0d, expected %0d", cycles, finished - started, expect_cycles);
        errors++;
      end
    end
    $display("FIGURE update_cycles %0d", cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
