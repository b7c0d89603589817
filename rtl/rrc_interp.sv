// Root-raised-cosine interpolator by four (roll-off 0.25, eight-symbol span, 33 taps).
// Each symbol starts a 256-cycle frame of four 64-cycle windows, one for each output phase. In a window
// one multiplier takes the nine taps of the phase for I and then for Q, and the Q result goes out with the
// I result held from earlier. The multiplier is split at coefficient bit 6 so that each half fits a cycle.
module rrc_interp (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_stb,
  input  logic [23:0] in_data,
  input  logic        in_tag,
  output logic        out_stb,
  output logic [23:0] out_data,
  output logic        out_tag
);

  localparam int SPAN     = 9;
  localparam int CENTER   = 4;
  localparam int FRACTION = 10;
  localparam int ACC_W    = 23;

  // Tap k of I is read in window cycle k and tap k of Q in cycle 16 + k. The accumulator restarts two
  // cycles after a component's first read, and the sums round in cycles 11 and 27.
  localparam logic [5:0] ROUND_I   = 6'd11;
  localparam logic [5:0] ROUND_Q   = 6'd27;
  localparam logic [3:0] ACC_FIRST = 4'd2;

  localparam logic signed [11:0] TAPS [33] = '{
    12'sd22,   12'sd10,   -12'sd19,  -12'sd44,  -12'sd38,  12'sd6,    12'sd67,   12'sd96,
    12'sd54,   -12'sd56,  -12'sd174, -12'sd204, -12'sd66,  12'sd244,  12'sd637,  12'sd966,
    12'sd1094,
    12'sd966,  12'sd637,  12'sd244,  -12'sd66,  -12'sd204, -12'sd174, -12'sd56,  12'sd54,
    12'sd96,   12'sd67,   12'sd6,    -12'sd38,  -12'sd44,  -12'sd19,  12'sd10,   12'sd22
  };

  function automatic logic signed [11:0] tap_coef(input logic [3:0] tap, input logic [1:0] phase);
    logic [5:0] index;
    index = {tap, phase};
    tap_coef = '0;
    for (int n = 0; n < 33; n++) begin
      if (index == 6'(n)) begin
        tap_coef = TAPS[n];
      end
    end
  endfunction

  function automatic logic [11:0] round_saturate(input logic signed [ACC_W-1:0] acc);
    logic signed [ACC_W:0] sum;
    logic signed [ACC_W-FRACTION:0] value;
    sum   = {acc[ACC_W-1], acc} + (ACC_W+1)'(1 << (FRACTION - 1));
    value = sum[ACC_W:FRACTION];
    if (value > 2047) begin
      return 12'h7ff;
    end
    if (value < -2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // Frame counter, zero in the cycle after in_stb
  logic [7:0] cnt;
  logic       live;
  logic [CENTER:0] tag_hist;
  logic       load_out;

  assign load_out = live & (cnt[5:0] == ROUND_Q);

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt      <= '0;
      live     <= 1'b0;
      tag_hist <= '0;
      out_stb  <= 1'b0;
      out_tag  <= 1'b0;
    end else begin
      cnt     <= in_stb ? 8'd0 : cnt + 8'd1;
      out_stb <= load_out;
      if (in_stb) begin
        live     <= 1'b1;
        tag_hist <= {tag_hist[CENTER-1:0], in_tag};
      end
      if (load_out) begin
        out_tag <= tag_hist[CENTER];
      end
    end
  end

  // The history loads on every edge of its own gate, which opens only for in_stb. The multiply-accumulate
  // pipeline runs for the first 28 cycles of each window.
  logic hist_clk;
  logic gclk;

  icg u_icg_hist (
    .clk    (clk),
    .en     (rst | in_stb),
    .test_en(scan_en),
    .gclk   (hist_clk)
  );

  icg u_icg (
    .clk    (clk),
    .en     (rst | (cnt[5:0] <= ROUND_Q)),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // Symbol history
  logic signed [11:0] hist_i [SPAN];
  logic signed [11:0] hist_q [SPAN];

  always_ff @(posedge hist_clk) begin
    hist_i[0] <= in_data[11:0];
    hist_q[0] <= in_data[23:12];
    for (int k = 1; k < SPAN; k++) begin
      hist_i[k] <= hist_i[k-1];
      hist_q[k] <= hist_q[k-1];
    end
  end

  // Tap select
  logic [3:0]         tap;
  logic signed [11:0] sample;
  logic signed [11:0] coef;
  logic signed [11:0] sample_q;
  logic signed [11:0] coef_q;

  assign tap = cnt[3:0];

  always_comb begin
    sample = cnt[4] ? hist_q[0] : hist_i[0];
    for (int k = 1; k < SPAN; k++) begin
      if (tap == 4'(k)) begin
        sample = cnt[4] ? hist_q[k] : hist_i[k];
      end
    end
  end

  assign coef = tap_coef(tap, cnt[7:6]);

  // Multiply in two halves, accumulate
  logic signed [17:0]      prod_lo;
  logic signed [16:0]      prod_hi;
  logic signed [ACC_W-1:0] acc;
  logic signed [ACC_W-1:0] acc_base;
  logic signed [ACC_W-1:0] part_hi;
  logic signed [ACC_W-1:0] part_lo;
  logic [11:0]             res_i;

  assign acc_base = (cnt[3:0] == ACC_FIRST) ? '0 : acc;

  // The shift by 6 pushes the sign bit of the 18-bit product out of the accumulator, so the high half keeps
  // 17 bits. The low half, at most 2048 * 63 in magnitude, fits 18 bits signed.
  assign part_hi  = ACC_W'(prod_hi) <<< 6;
  assign part_lo  = ACC_W'(prod_lo);

  always_ff @(posedge gclk) begin
    sample_q <= sample;
    coef_q   <= coef;
    prod_lo  <= sample_q * $signed({1'b0, coef_q[5:0]});
    prod_hi  <= sample_q * $signed(coef_q[11:6]);
    acc      <= acc_base + part_hi + part_lo;
    if (cnt[5:0] == ROUND_I) begin
      res_i <= round_saturate(acc);
    end
    if (load_out) begin
      out_data <= {round_saturate(acc), res_i};
    end
  end

endmodule
