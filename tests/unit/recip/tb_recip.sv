// Comparison bench of the reciprocal against the reciprocal of release 1.0
module tb_recip;

  localparam int GAMMA_BITS = 29;
  localparam int GAMMA_LSB = 2;
  localparam int CODE_BITS = GAMMA_BITS - GAMMA_LSB;
  localparam int LATENCY = 11;
  localparam int MANT = 18;
  localparam int RANDOM_CODES = 4096;
  localparam logic [CODE_BITS-1:0] HALF_CODE = CODE_BITS'(1) << (MANT - 1);

  logic                                 clk = 1'b0;
  logic                                 rst = 1'b1;
  logic                                 load = 1'b0;
  logic signed [GAMMA_BITS-1:GAMMA_LSB] gamma = '0;
  logic signed [17:0]                   recip;
  logic                                 sat;
  logic signed [17:0]                   expect_recip;
  logic                                 expect_sat;

  always #1 clk = ~clk;

  upd_recip dut (
    .clk  (clk),
    .rst  (rst),
    .load (load),
    .gamma(gamma),
    .recip(recip),
    .sat  (sat)
  );

  upd_recip_1_0 reference (
    .clk  (clk),
    .gamma(gamma),
    .recip(expect_recip),
    .sat  (expect_sat)
  );

  // Random numbers, the same in every run
  logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  // Inputs of the past cycles, newest first
  logic [LATENCY-1:0]   past_load = '0;
  logic [CODE_BITS-1:0] past_gamma [LATENCY];
  logic [CODE_BITS-1:0] shown_gamma;
  logic                 checking = 1'b0;
  longint               cycle = 0;
  longint               results = 0;
  longint               compared = 0;
  longint               sent = 0;

  // One cycle: the outputs are compared once the first result is due, then the inputs are driven until the
  // next rising edge.
  task automatic run_cycle(input logic next_load, input logic [CODE_BITS-1:0] next_gamma);
    @(negedge clk);
    if (past_load[LATENCY-1]) begin
      checking    = 1'b1;
      results     = results + 1;
      shown_gamma = past_gamma[LATENCY-1];
    end
    if (checking) begin
      compared = compared + 1;
      if (recip !== expect_recip || sat !== expect_sat) begin
        $display("recip: mismatch in cycle %0d for gamma code 0x%07h: recip 0x%05h sat %b, release 1.0 0x%05h sat %b",
                 cycle, shown_gamma, 18'(recip), sat, 18'(expect_recip), expect_sat);
        $fatal(1, "recip: FAIL");
      end
    end

    load  = next_load;
    gamma = next_gamma;
    past_load = {past_load[LATENCY-2:0], next_load};
    for (int k = LATENCY - 1; k > 0; k--) begin
      past_gamma[k] = past_gamma[k-1];
    end
    past_gamma[0] = next_gamma;
    cycle = cycle + 1;
  endtask

  // Every other load held for 12 cycles, the rest for 13 to 60
  task automatic send(input logic [CODE_BITS-1:0] code);
    int spacing;
    logic [63:0] draw;
    draw    = next_random();
    spacing = draw[0] ? 13 + int'(draw[31:8] % 48) : 12;
    run_cycle(1'b1, code);
    repeat (spacing - 1) begin
      run_cycle(1'b0, code);
    end
    sent = sent + 1;
  endtask

  initial begin
    logic [CODE_BITS-1:0] code;

    // Reset
    repeat (4) begin
      run_cycle(1'b0, '0);
    end
    rst = 1'b0;

    // Every mantissa at every leading-one position, with random bits below it
    for (int s = 0; s < 9; s++) begin
      for (int m = 1 << (MANT - 1); m < 1 << MANT; m++) begin
        code = (CODE_BITS'(m) << s) | (CODE_BITS'(next_random()) & ((CODE_BITS'(1) << s) - 1));
        send(code);
      end
    end

    // Negative, zero, around the clamp at 1/2 and the largest gamma
    send(CODE_BITS'(1) << (CODE_BITS - 1));
    send('1);
    send('0);
    send(HALF_CODE - 1);
    send(HALF_CODE);
    send(HALF_CODE + 1);
    send({1'b0, {(CODE_BITS - 1){1'b1}}});

    // Random codes
    repeat (RANDOM_CODES) begin
      send(CODE_BITS'(next_random()));
    end

    // The last result and its hold
    repeat (LATENCY + 4) begin
      run_cycle(1'b0, gamma);
    end

    if (results != sent || results == 0) begin
      $fatal(1, "recip: FAIL, %0d loads but %0d results compared", sent, results);
    end
    $display("recip: %0d results compared in %0d cycles, PASS", results, compared);
    $finish;
  end

endmodule
