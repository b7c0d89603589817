// Halfband interpolator by two with one shift-and-add datapath time-shared over the input period.
// Each cycle after in_stb takes one nonzero CSD digit of the odd-phase coefficients, adding the symmetric
// pair of history samples that the digit multiplies and accumulating the sum shifted and signed by it. I
// runs first and Q second, and the interpolated sample goes out when Q is rounded, followed half a period
// later by the center sample. STAGE 1 uses an 11-tap set and the later stages a 7-tap set.
module halfband_serial #(
  parameter int IN_PERIOD = 64,
  parameter int STAGE     = 1
) (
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

  localparam int HALF     = (STAGE == 1) ? 3 : 2;
  localparam int DIGITS   = (STAGE == 1) ? 8 : 3;
  localparam int FRACTION = (STAGE == 1) ? 10 : 4;
  localparam int ACC_W    = (STAGE == 1) ? 23 : 17;
  localparam int CW       = $clog2(IN_PERIOD);

  // Counter values (zero in the cycle after in_stb) of the rounding steps and the center load. The
  // center load may fall after the next in_stb, and then reads one history position further on.
  localparam int ROUND_I    = DIGITS + 1;
  localparam int ROUND_Q    = 2 * DIGITS + 1;
  localparam int LATENCY    = 2 * DIGITS + 3;
  localparam int CENTER_AT  = LATENCY + IN_PERIOD / 2 - 2;
  localparam int CENTER_CNT = CENTER_AT % IN_PERIOD;
  localparam int CENTER_POS = HALF - 1 + CENTER_AT / IN_PERIOD;
  localparam int TAG_DEPTH  = ((CENTER_POS > HALF) ? CENTER_POS : HALF) + 1;
  localparam bit ALWAYS_ON  = (ROUND_Q >= IN_PERIOD - 1);

  // CSD digits of the odd-phase coefficients: pair index, shift and sign
  //   STAGE 1: 608 = 512 + 128 - 32, -113 = -128 + 16 - 1, 17 = 16 + 1 (scale 1024)
  //   STAGE 2 to 4: 9 = 8 + 1, -1 (scale 16)
  function automatic logic [1:0] digit_pair(input int digit);
    if (STAGE == 1) begin
      case (digit)
        0, 1, 2: return 2'd0;
        3, 4, 5: return 2'd1;
        default: return 2'd2;
      endcase
    end
    return (digit == 2) ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [3:0] digit_shift(input int digit);
    if (STAGE == 1) begin
      case (digit)
        0:       return 4'd9;
        1, 3:    return 4'd7;
        2:       return 4'd5;
        4, 6:    return 4'd4;
        default: return 4'd0;
      endcase
    end
    return (digit == 0) ? 4'd3 : 4'd0;
  endfunction

  function automatic logic digit_negative(input int digit);
    if (STAGE == 1) begin
      return (digit == 2) || (digit == 3) || (digit == 5);
    end
    return digit == 2;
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

  // Period counter and output slots
  logic [CW-1:0]        cnt;
  logic                 live;
  logic                 paired;
  logic [TAG_DEPTH-1:0] tag_hist;
  logic                 load_interp;
  logic                 load_center;

  assign load_interp = live & (cnt == CW'(ROUND_Q));
  assign load_center = paired & (cnt == CW'(CENTER_CNT));

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt      <= '0;
      live     <= 1'b0;
      tag_hist <= '0;
      out_stb  <= 1'b0;
      out_tag  <= 1'b0;
    end else begin
      cnt     <= in_stb ? '0 : cnt + 1'b1;
      out_stb <= load_interp | load_center;
      if (in_stb) begin
        live     <= 1'b1;
        tag_hist <= {tag_hist[TAG_DEPTH-2:0], in_tag};
      end
      if (load_interp) begin
        out_tag <= tag_hist[HALF];
      end
      if (load_center) begin
        out_tag <= tag_hist[CENTER_POS];
      end
    end
  end

  generate
    if (CENTER_AT >= IN_PERIOD) begin : g_wrap
      // The first center slot after reset comes before any interpolated sample, so it is skipped
      always_ff @(posedge clk) begin
        if (rst) begin
          paired <= 1'b0;
        end else if (load_interp) begin
          paired <= 1'b1;
        end
      end
    end else begin : g_nowrap
      assign paired = live;
    end
  endgenerate

  // The history loads on every edge of its own gate, which opens only for in_stb. The digit pipeline runs
  // from in_stb to the interpolated result and again for the center load.
  logic hist_clk;
  logic gclk;
  logic active;

  generate
    if (ALWAYS_ON) begin : g_busy
      // The digit steps fill the whole period, so the gate only waits for the first input
      assign active = live;
    end else begin : g_window
      assign active = (cnt <= CW'(ROUND_Q)) | (cnt == CW'(CENTER_CNT));
    end
  endgenerate

  icg u_icg_hist (
    .clk    (clk),
    .en     (rst | in_stb),
    .test_en(scan_en),
    .gclk   (hist_clk)
  );

  icg u_icg (
    .clk    (clk),
    .en     (rst | active),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // Sample history, newest first
  logic signed [11:0] hist_i [2*HALF];
  logic signed [11:0] hist_q [2*HALF];

  always_ff @(posedge hist_clk) begin
    hist_i[0] <= in_data[11:0];
    hist_q[0] <= in_data[23:12];
    for (int k = 1; k < 2 * HALF; k++) begin
      hist_i[k] <= hist_i[k-1];
      hist_q[k] <= hist_q[k-1];
    end
  end

  // Digit step: I for cnt below DIGITS, Q above
  logic               quad;
  logic [CW-1:0]      digit;
  logic [1:0]         pair;
  logic signed [11:0] near;
  logic signed [11:0] far;

  assign quad  = (cnt >= CW'(DIGITS));
  assign digit = quad ? cnt - CW'(DIGITS) : cnt;
  assign pair  = digit_pair(int'(digit));

  always_comb begin
    near = quad ? hist_q[HALF-1] : hist_i[HALF-1];
    far  = quad ? hist_q[HALF] : hist_i[HALF];
    for (int j = 1; j < HALF; j++) begin
      if (pair == 2'(j)) begin
        near = quad ? hist_q[HALF-1-j] : hist_i[HALF-1-j];
        far  = quad ? hist_q[HALF+j] : hist_i[HALF+j];
      end
    end
  end

  // Pre-add, shift and accumulate, round
  logic signed [12:0]      pair_sum;
  logic [CW-1:0]           step;
  logic signed [ACC_W-1:0] acc;
  logic signed [ACC_W-1:0] acc_base;
  logic signed [ACC_W-1:0] term;
  logic [11:0]             res_i;

  assign acc_base = (step == '0) ? '0 : acc;
  assign term     = ACC_W'(pair_sum) <<< digit_shift(int'(step));

  always_ff @(posedge gclk) begin
    pair_sum <= 13'(near) + 13'(far);
    step     <= digit;
    acc      <= digit_negative(int'(step)) ? acc_base - term : acc_base + term;
    if (cnt == CW'(ROUND_I)) begin
      res_i <= round_saturate(acc);
    end
    if (load_interp) begin
      out_data <= {round_saturate(acc), res_i};
    end
    if (load_center) begin
      out_data <= {hist_q[CENTER_POS], hist_i[CENTER_POS]};
    end
  end

endmodule
