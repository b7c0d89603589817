// Memory-polynomial predistorter: y(n) = sum over taps m and orders k of c(k,m) b_k(n - d_m).
// The basis b1 = x, b3 = x |x|^2 and b5 = x |x|^4 is computed once per sample and shifted into a 16-entry
// delay line, from which each tap takes its entry through a multiplexer. The coefficient products of each
// output component meet in one carry-save tree, and the sum is rounded and saturated to 12 bits. A committed
// bank becomes active only once the unit holds no tagged sample, so no packet sees two banks.
module predistorter #(
  parameter int MEM_TAPS = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     in_stb,
  input  logic [23:0]              in_data,
  input  logic                     in_tag,
  input  logic                     bank_we,
  input  logic [3:0]               bank_addr,
  input  logic [31:0]              bank_wdata,
  input  logic                     commit_set,
  input  logic                     cancel,
  output logic                     commit_pending,
  output logic                     swap_done,
  input  logic [3:0]               bank_raddr,
  input  logic                     bank_sel,
  output logic [31:0]              bank_rdata,
  output logic [28*3*MEM_TAPS-1:0] active_coefs,
  output logic [4*MEM_TAPS-1:0]    active_delays,
  output logic                     rf_tx_valid,
  output logic [23:0]              rf_tx_data,
  output logic                     pd_stb,
  output logic [23:0]              pd_data,
  output logic                     pd_tag
);

  localparam int COEFS = 3 * MEM_TAPS;
  localparam int WIDTH = 32 + $clog2(MEM_TAPS);
  localparam int OUTPUT_LSB = 15;
  localparam int LINE_STAGE = 5;
  localparam int LAST_STAGE = 12;

  // The unit's registers hold the last 21 strobed samples: five in the basis pipeline ahead of the line,
  // the newest of them excluded, and sixteen in the line. A swap waits until all of them are untagged.
  localparam logic [4:0] SWAP_GAP = 5'd21;

  // Strobe and tag pipeline
  logic [LAST_STAGE:1] stage_stb;
  logic [LAST_STAGE:1] stage_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_stb <= '0;
      stage_tag <= '0;
    end else begin
      stage_stb <= {stage_stb[LAST_STAGE-1:1], in_stb};
      stage_tag <= {stage_tag[LAST_STAGE-1:1], in_stb && in_tag};
    end
  end

  // Untagged run for the swap
  logic [4:0] quiet;
  logic       idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= '0;
    end else if (in_stb) begin
      if (in_tag) begin
        quiet <= '0;
      end else if (quiet != SWAP_GAP) begin
        quiet <= quiet + 5'd1;
      end
    end
  end

  assign idle = quiet == SWAP_GAP;

  // Banks
  pd_bank #(.MEM_TAPS(MEM_TAPS)) u_bank (
    .clk           (clk),
    .rst           (rst),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .commit_set    (commit_set),
    .cancel        (cancel),
    .idle          (idle),
    .commit_pending(commit_pending),
    .swap_done     (swap_done),
    .bank_raddr    (bank_raddr),
    .bank_sel      (bank_sel),
    .bank_rdata    (bank_rdata),
    .active_coefs  (active_coefs),
    .active_delays (active_delays)
  );

  // Basis
  logic [11:0] b1_i;
  logic [11:0] b1_q;
  logic [15:0] b3_i;
  logic [15:0] b3_q;
  logic [15:0] b5_i;
  logic [15:0] b5_q;

  pd_basis u_basis (
    .clk (clk),
    .x_i (in_data[11:0]),
    .x_q (in_data[23:12]),
    .b1_i(b1_i),
    .b1_q(b1_q),
    .b3_i(b3_i),
    .b3_q(b3_q),
    .b5_i(b5_i),
    .b5_q(b5_q)
  );

  // Delay line and taps
  logic [MEM_TAPS-1:0][87:0] taps;

  pd_delay_line #(.MEM_TAPS(MEM_TAPS), .WIDTH(88)) u_line (
    .clk   (clk),
    .shift (stage_stb[LINE_STAGE]),
    .basis ({b5_q, b5_i, b3_q, b3_i, b1_q, b1_i}),
    .delays(active_delays),
    .taps  (taps)
  );

  logic [MEM_TAPS-1:0][11:0] tap_b1_i;
  logic [MEM_TAPS-1:0][11:0] tap_b1_q;
  logic [MEM_TAPS-1:0][15:0] tap_b3_i;
  logic [MEM_TAPS-1:0][15:0] tap_b3_q;
  logic [MEM_TAPS-1:0][15:0] tap_b5_i;
  logic [MEM_TAPS-1:0][15:0] tap_b5_q;

  for (genvar m = 0; m < MEM_TAPS; m++) begin : g_tap
    assign {tap_b5_q[m], tap_b5_i[m], tap_b3_q[m], tap_b3_i[m], tap_b1_q[m], tap_b1_i[m]} = taps[m];
  end

  // Local copy of the active coefficients. Bit 0 of -c equals bit 0 of c, so coef_q keeps bits 13:1 and the
  // Q tree takes bit 0 from the negated copy.
  logic [COEFS-1:0][13:0] coef_i;
  logic [COEFS-1:0][13:1] coef_q;
  logic [COEFS-1:0][14:0] coef_q_negated;
  logic [COEFS-1:0][13:0] coef_b_q;

  always_ff @(posedge clk) begin
    for (int t = 0; t < COEFS; t++) begin
      coef_i[t] <= active_coefs[28*t +: 14];
      coef_q[t] <= active_coefs[28*t+15 +: 13];
      coef_q_negated[t] <= -{active_coefs[28*t+27], active_coefs[28*t+14 +: 14]};
    end
  end

  for (genvar t = 0; t < COEFS; t++) begin : g_coef
    assign coef_b_q[t] = {coef_q[t], coef_q_negated[t][0]};
  end

  // Products: I = cI bI - cQ bQ, Q = cI bQ + cQ bI
  logic [WIDTH-1:OUTPUT_LSB] sum_i;
  logic [WIDTH-1:OUTPUT_LSB] sum_q;

  pd_product_tree #(.MEM_TAPS(MEM_TAPS), .COEF_B_WIDTH(15), .WIDTH(WIDTH), .LOW(OUTPUT_LSB)) u_tree_i (
    .clk   (clk),
    .b1_a  (tap_b1_i),
    .b3_a  (tap_b3_i),
    .b5_a  (tap_b5_i),
    .b1_b  (tap_b1_q),
    .b3_b  (tap_b3_q),
    .b5_b  (tap_b5_q),
    .coef_a(coef_i),
    .coef_b(coef_q_negated),
    .sum   (sum_i)
  );

  pd_product_tree #(.MEM_TAPS(MEM_TAPS), .COEF_B_WIDTH(14), .WIDTH(WIDTH), .LOW(OUTPUT_LSB)) u_tree_q (
    .clk   (clk),
    .b1_a  (tap_b1_q),
    .b3_a  (tap_b3_q),
    .b5_a  (tap_b5_q),
    .b1_b  (tap_b1_i),
    .b3_b  (tap_b3_i),
    .b5_b  (tap_b5_i),
    .coef_a(coef_i),
    .coef_b(coef_b_q),
    .sum   (sum_q)
  );

  // Round and saturate: the rounding constant is already in the sum, and the trees leave out the bits below
  // the output LSB
  function automatic logic [11:0] saturate(logic [WIDTH-1:OUTPUT_LSB] sum);
    if (sum[WIDTH-1:26] == '0 || sum[WIDTH-1:26] == '1) begin
      return sum[26:OUTPUT_LSB];
    end
    return sum[WIDTH-1] ? 12'h800 : 12'h7ff;
  endfunction

  logic [11:0] y_i;
  logic [11:0] y_q;

  always_ff @(posedge clk) begin
    y_i <= saturate(sum_i);
    y_q <= saturate(sum_q);
  end

  // Output registers by the east edge, and the copy for the capture unit. The two pairs hold the same values
  // on purpose. rf_tx_data and rf_tx_valid must sit within 20 um of their pins with nothing but a port buffer
  // behind them, and pd_data and pd_tag go to the capture unit elsewhere in the block.
  always_ff @(posedge clk) begin
    rf_tx_data <= {y_q, y_i};
    pd_data <= {y_q, y_i};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rf_tx_valid <= 1'b0;
      pd_stb <= 1'b0;
      pd_tag <= 1'b0;
    end else begin
      rf_tx_valid <= stage_tag[LAST_STAGE];
      pd_stb <= stage_stb[LAST_STAGE];
      pd_tag <= stage_tag[LAST_STAGE];
    end
  end

endmodule
