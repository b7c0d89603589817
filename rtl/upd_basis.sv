// Sample fetch and regressor basis of the update engine.
// A fetch reads the capture words that one fit needs into a small sample buffer: the feedback sample of
// each tap, the desired sample tx(n), and tx(n+64) and tx(n-64) for the delay detector. A run then computes
// b1 = z, b3 = z|z|^2 and b5 = z|z|^4 of every tap on a pair of time-shared multipliers and keeps tx(n) and
// tx(n+64) - tx(n-64) for the next fit, in which a detect pulse puts the detector's product and |tx(n)|^2
// on the same multipliers.
module upd_basis #(
  parameter int MEM_TAPS = 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [4*MEM_TAPS-1:0]     delays,

  input  logic                      fetch,
  input  logic [8:0]                fetch_fit,
  input  logic                      fetch_window,
  output logic                      rd_en,
  output logic                      rd_stream,
  output logic [8:0]                rd_word,
  input  logic [127:0]              rd_data,

  input  logic                      run,
  output logic [36*3*MEM_TAPS-1:0]  u_flat,
  output logic signed [15:0]        d_re,
  output logic signed [15:0]        d_im,

  input  logic                      detect,
  input  logic signed [26:0]        e_a_re,
  input  logic signed [26:0]        e_a_im,
  output logic                      detect_sat,

  output logic                      corr_valid,
  output logic signed [35:0]        corr_value,
  output logic                      energy_valid,
  output logic [31:0]               energy_value,
  output logic                      feedback_valid,
  output logic [17:0]               feedback_value
);

  localparam int N = 3 * MEM_TAPS;
  localparam int READS = MEM_TAPS + 3;
  localparam int CUBE_START = MEM_TAPS > 3 ? MEM_TAPS : 3;
  localparam int FIFTH_START = CUBE_START + MEM_TAPS + (MEM_TAPS > 3 ? MEM_TAPS : 3);
  localparam int LAST_SLOT = FIFTH_START + MEM_TAPS - 1;
  localparam int SPACING = 64;

  localparam logic [2:0] SQUARE = 3'd0;
  localparam logic [2:0] CUBE   = 3'd1;
  localparam logic [2:0] FOURTH = 3'd2;
  localparam logic [2:0] FIFTH  = 3'd3;
  localparam logic [2:0] DETECT = 3'd4;
  localparam logic [2:0] ENERGY = 3'd5;

  // Fetch sequencer
  logic       fetching;
  logic [2:0] read_slot;
  logic [8:0] read_fit;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetching  <= 1'b0;
      read_slot <= '0;
    end else if (fetch) begin
      fetching  <= 1'b1;
      read_slot <= '0;
    end else if (fetching) begin
      fetching  <= read_slot != 3'(READS - 1);
      read_slot <= read_slot + 3'd1;
    end
  end

  logic read_window;

  always_ff @(posedge clk) begin
    if (fetch) begin
      read_fit    <= fetch_fit;
      read_window <= fetch_window;
    end
  end

  // Word and lane of each read
  // The detector's reads, tx(n+64) and tx(n-64), are issued only for fits in its window, where both lie in
  // the capture.
  logic signed [11:0] position;
  logic               stream;
  logic               skip;
  logic [3:0]         tap_delay;

  always_comb begin
    tap_delay = '0;
    for (int m = 0; m < MEM_TAPS; m++) begin
      if (read_slot == 3'(m)) begin
        tap_delay = delays[4*m +: 4];
      end
    end
    skip = 1'b0;
    if (read_slot < 3'(MEM_TAPS)) begin
      position = $signed({1'b0, read_fit, 2'b00}) - $signed({8'd0, tap_delay});
      stream   = 1'b1;
    end else if (read_slot == 3'(MEM_TAPS)) begin
      position = $signed({1'b0, read_fit, 2'b00});
      stream   = 1'b0;
    end else if (read_slot == 3'(MEM_TAPS + 1)) begin
      position = $signed({1'b0, read_fit, 2'b00}) + 12'sd64;
      stream   = 1'b0;
      skip     = !read_window;
    end else begin
      position = $signed({1'b0, read_fit, 2'b00}) - 12'sd64;
      stream   = 1'b0;
      skip     = !read_window;
    end
  end

  logic       rd_zero;
  logic [2:0] rd_slot;
  logic [1:0] rd_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= fetching && !position[11] && !skip;
    end
  end

  always_ff @(posedge clk) begin
    rd_stream <= stream;
    rd_word   <= position[10:2];
    rd_zero   <= !fetching || position[11] || skip;
    rd_slot   <= read_slot;
    rd_lane   <= position[1:0];
  end

  // Read data returns two cycles after the request
  logic       mid_zero;
  logic [2:0] mid_slot;
  logic [1:0] mid_lane;
  logic       mid_valid;
  logic       back_zero;
  logic [2:0] back_slot;
  logic [1:0] back_lane;
  logic       back_valid;
  logic       rd_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid   <= 1'b0;
      mid_valid  <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      rd_valid   <= fetching;
      mid_valid  <= rd_valid;
      back_valid <= mid_valid;
    end
  end

  always_ff @(posedge clk) begin
    mid_zero  <= rd_zero;
    mid_slot  <= rd_slot;
    mid_lane  <= rd_lane;
    back_zero <= mid_zero;
    back_slot <= mid_slot;
    back_lane <= mid_lane;
  end

  logic [31:0] picked;

  assign picked = back_zero ? 32'd0 : rd_data[32*back_lane +: 32];

  // Sample buffer
  logic [31:0] tap_sample [MEM_TAPS];
  logic [31:0] desired;
  logic [31:0] tx_late;
  logic [31:0] tx_early;
  logic [31:0] tx_now;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;

  always_ff @(posedge clk) begin
    if (back_valid) begin
      for (int m = 0; m < MEM_TAPS; m++) begin
        if (back_slot == 3'(m)) begin
          tap_sample[m] <= picked;
        end
      end
      if (back_slot == 3'(MEM_TAPS)) begin
        desired <= picked;
      end
      if (back_slot == 3'(MEM_TAPS + 1)) begin
        tx_late <= picked;
      end
      if (back_slot == 3'(MEM_TAPS + 2)) begin
        tx_early <= picked;
      end
    end
  end

  // Basis slot sequencer
  logic       running;
  logic [4:0] slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      slot    <= '0;
    end else if (run) begin
      running <= 1'b1;
      slot    <= '0;
    end else if (running) begin
      running <= slot != 5'(LAST_SLOT);
      slot    <= slot + 5'd1;
    end
  end

  logic       issue;
  logic [2:0] kind;
  logic [1:0] tap;
  logic       detect_energy;

  always_ff @(posedge clk) begin
    if (rst) begin
      detect_energy <= 1'b0;
    end else begin
      detect_energy <= detect;
    end
  end

  // The sequencer never runs the basis in a detect or energy cycle.
  always_comb begin
    issue = running;
    kind  = SQUARE;
    tap   = '0;
    if (detect) begin
      issue = 1'b1;
      kind  = DETECT;
    end else if (detect_energy) begin
      issue = 1'b1;
      kind  = ENERGY;
    end else if (slot < 5'(MEM_TAPS)) begin
      kind = SQUARE;
      tap  = 2'(slot);
    end else if (slot >= 5'(CUBE_START) && slot < 5'(CUBE_START + 2 * MEM_TAPS)) begin
      kind = slot[0] == CUBE_START[0] ? CUBE : FOURTH;
      tap  = 2'((slot - 5'(CUBE_START)) >> 1);
    end else if (slot >= 5'(FIFTH_START) && slot < 5'(FIFTH_START + MEM_TAPS)) begin
      kind = FIFTH;
      tap  = 2'(slot - 5'(FIFTH_START));
    end else begin
      issue = 1'b0;
    end
  end

  // Active coefficients' error rounded to Q2.16; only its largest codes can leave 19 bits
  logic signed [19:0] error_re;
  logic signed [19:0] error_im;
  logic signed [18:0] round_error_re;
  logic signed [18:0] round_error_im;

  assign error_re = 20'((28'(e_a_re) + 28'sd128) >>> 8);
  assign error_im = 20'((28'(e_a_im) + 28'sd128) >>> 8);
  assign round_error_re = error_re > 20'sd262143 ? 19'sd262143 : 19'(error_re);
  assign round_error_im = error_im > 20'sd262143 ? 19'sd262143 : 19'(error_im);
  assign detect_sat = detect && (error_re > 20'sd262143 || error_im > 20'sd262143);

  // Operands
  logic [17:0] power  [MEM_TAPS];
  logic [18:0] fourth [MEM_TAPS];
  logic [17:0] power_tap;
  logic [18:0] fourth_tap;
  logic [31:0] sample;
  logic signed [18:0] a_x;
  logic signed [18:0] a_y;
  logic signed [19:0] b_x;
  logic signed [19:0] b_y;

  always_comb begin
    sample = tap_sample[0];
    for (int m = 1; m < MEM_TAPS; m++) begin
      if (tap == 2'(m)) begin
        sample = tap_sample[m];
      end
    end
    power_tap  = power[0];
    fourth_tap = fourth[0];
    for (int m = 1; m < MEM_TAPS; m++) begin
      if (tap == 2'(m)) begin
        power_tap  = power[m];
        fourth_tap = fourth[m];
      end
    end
    a_x = 19'(signed'(sample[15:0]));
    a_y = 19'(signed'(sample[31:16]));
    b_x = 20'(signed'(sample[15:0]));
    b_y = 20'(signed'(sample[31:16]));
    case (kind)
      CUBE: begin
        b_x = 20'(power_tap);
        b_y = 20'(power_tap);
      end
      FOURTH: begin
        a_x = 19'(power_tap);
        b_x = 20'(power_tap);
        a_y = '0;
        b_y = '0;
      end
      FIFTH: begin
        b_x = 20'(fourth_tap);
        b_y = 20'(fourth_tap);
      end
      DETECT: begin
        a_x = round_error_re;
        a_y = round_error_im;
        b_x = 20'(diff_re);
        b_y = 20'(diff_im);
      end
      ENERGY: begin
        a_x = 19'(signed'(tx_now[15:0]));
        a_y = 19'(signed'(tx_now[31:16]));
        b_x = 20'(signed'(tx_now[15:0]));
        b_y = 20'(signed'(tx_now[31:16]));
      end
      default: begin
      end
    endcase
  end

  logic               issue0;
  logic [2:0]         kind0;
  logic [1:0]         tap0;
  logic signed [18:0] a_x0;
  logic signed [18:0] a_y0;
  logic signed [19:0] b_x0;
  logic signed [19:0] b_y0;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue0 <= 1'b0;
    end else begin
      issue0 <= issue;
    end
  end

  always_ff @(posedge clk) begin
    kind0 <= kind;
    a_x0  <= a_x;
    a_y0  <= a_y;
    b_x0  <= b_x;
    b_y0  <= b_y;
  end

  // Half products. The results read the sums up to bit 34 of x and bit 33 of y, so the high halves keep
  // 25 and 24 bits. A low half is at most 1023 times a 19-bit operand and fits in 29 bits.
  logic signed [24:0] x_hi1;
  logic signed [28:0] x_lo1;
  logic signed [23:0] y_hi1;
  logic signed [28:0] y_lo1;
  logic               issue1;
  logic [2:0]         kind1;
  logic [1:0]         tap1;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue1 <= 1'b0;
    end else begin
      issue1 <= issue0;
    end
  end

  always_ff @(posedge clk) begin
    x_hi1 <= a_x0 * $signed(b_x0[19:10]);
    x_lo1 <= a_x0 * $signed({1'b0, b_x0[9:0]});
    y_hi1 <= a_y0 * $signed(b_y0[19:10]);
    y_lo1 <= a_y0 * $signed({1'b0, b_y0[9:0]});
    kind1 <= kind0;
  end

  // A single tap has no tap number to carry.
  if (MEM_TAPS > 1) begin : g_tap
    always_ff @(posedge clk) begin
      tap0 <= tap;
      tap1 <= tap0;
    end
  end else begin : g_one_tap
    assign tap0 = '0;
    assign tap1 = '0;
  end

  // Results
  logic signed [39:0] prod_x;
  logic signed [39:0] prod_y;
  logic signed [39:0] pair;
  logic signed [39:0] round_x;
  logic signed [39:0] round_y;

  assign prod_x  = (40'(x_hi1) <<< 10) + 40'(x_lo1);
  assign prod_y  = (40'(y_hi1) <<< 10) + 40'(y_lo1);
  assign pair    = prod_x + prod_y;
  assign round_x = (prod_x + 40'sd32768) >>> 16;
  assign round_y = (prod_y + 40'sd32768) >>> 16;

  logic [35:0] u_store [N];

  always_ff @(posedge clk) begin
    if (issue1) begin
      for (int m = 0; m < MEM_TAPS; m++) begin
        if (tap1 == 2'(m)) begin
          case (kind1)
            SQUARE: begin
              power[m]      <= 18'((pair + 40'sd8192) >>> 14);
              u_store[3*m]  <= {18'(signed'(tap_sample[m][31:16])), 18'(signed'(tap_sample[m][15:0]))};
            end
            CUBE: begin
              u_store[3*m+1] <= {round_y[17:0], round_x[17:0]};
            end
            FOURTH: begin
              fourth[m] <= round_x[18:0];
            end
            FIFTH: begin
              u_store[3*m+2] <= {round_y[17:0], round_x[17:0]};
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      u_flat[36*i +: 36] = u_store[i];
    end
  end

  // Desired sample and detector difference
  // The run copies them out of the sample buffer, which the next fetch rewrites before this fit's detect
  // pulse.
  always_ff @(posedge clk) begin
    if (run) begin
      tx_now  <= desired;
      diff_re <= 17'(signed'(tx_late[15:0])) - 17'(signed'(tx_early[15:0]));
      diff_im <= 17'(signed'(tx_late[31:16])) - 17'(signed'(tx_early[31:16]));
    end
  end

  assign d_re = tx_now[15:0];
  assign d_im = tx_now[31:16];

  // Detector sums: the product and |tx(n)|^2 of each detect pulse, and the tap-0 power of window fits
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid     <= 1'b0;
      energy_valid   <= 1'b0;
      feedback_valid <= 1'b0;
    end else begin
      corr_valid     <= issue1 && kind1 == DETECT;
      energy_valid   <= issue1 && kind1 == ENERGY;
      feedback_valid <= issue1 && kind1 == SQUARE && tap1 == 2'd0 && read_window;
    end
  end

  // C and E take the product of their own cycles, so E reads the low bits of C's register.
  always_ff @(posedge clk) begin
    corr_value     <= pair[35:0];
    feedback_value <= 18'((pair + 40'sd8192) >>> 14);
  end

  assign energy_value = corr_value[31:0];

endmodule
