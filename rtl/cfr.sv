// Crest-factor reduction by clipping and noise filtering at one sample every eight cycles.
// The clipping noise e = x - clip(x) is (1 - level/|x|) x where |x| exceeds the level, and zero elsewhere.
// Two multipliers on a fixed eight-slot schedule work out |x|^2, a table-seeded reciprocal square root with
// one Newton step, the gain and the noise, with two samples in flight. A 9-tap lowpass filters the noise,
// and the unit sends the sample delayed by the filter's center minus the filtered noise.
module cfr (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [11:0] cfg_level,
  input  logic        in_stb,
  input  logic [23:0] in_data,
  input  logic        in_tag,
  output logic        out_stb,
  output logic [23:0] out_data,
  output logic        out_tag
);

  localparam int PERIOD   = 8;
  localparam int LATENCY  = 22;
  localparam int DEPTH    = 7;
  localparam int NOISE    = 9;
  localparam int WARM_UP  = (LATENCY - 1) / PERIOD + 1;

  // 3 * 4096 * 2048 + 1024, the rounded 3 of the Newton step at 23 fraction bits
  localparam logic signed [29:0] NEWTON_OFFSET = 30'sd25166848;

  function automatic logic signed [11:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end else if (value < -14'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // Slot counter, 1 in the cycle after in_stb
  logic [2:0] slot;
  logic [1:0] warm;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      warm <= '0;
    end else begin
      slot <= in_stb ? 3'd1 : slot + 3'd1;
      if (in_stb && warm != 2'(WARM_UP)) begin
        warm <= warm + 2'd1;
      end
    end
  end

  logic hold_slot;
  logic noise_slot;

  assign hold_slot  = slot == 3'd5;
  assign noise_slot = slot == 3'd1;

  // Clock gates of the registers that load once a sample
  logic clk_sample;
  logic clk_hold;
  logic clk_noise;

  icg u_gate_sample (
    .clk    (clk),
    .en     (in_stb | rst),
    .test_en(scan_en),
    .gclk   (clk_sample)
  );

  icg u_gate_hold (
    .clk    (clk),
    .en     (hold_slot | rst),
    .test_en(scan_en),
    .gclk   (clk_hold)
  );

  icg u_gate_noise (
    .clk    (clk),
    .en     (noise_slot | rst),
    .test_en(scan_en),
    .gclk   (clk_noise)
  );

  // Sample and tag history
  logic [23:0]      sample [DEPTH];
  logic [DEPTH-1:0] tags;

  always_ff @(posedge clk_sample) begin
    sample[0] <= in_data;
    for (int k = 1; k < DEPTH; k++) begin
      sample[k] <= sample[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tags <= '0;
    end else if (in_stb) begin
      tags <= {tags[DEPTH-2:0], in_tag};
    end
  end

  logic signed [11:0] new_i;
  logic signed [11:0] new_q;
  logic signed [11:0] own_i;
  logic signed [11:0] own_q;

  assign new_i = sample[0][11:0];
  assign new_q = sample[0][23:12];
  assign own_i = sample[1][11:0];
  assign own_q = sample[1][23:12];

  // Multiplier pair. Every a of multiplier i (I, the factor or the seed) fits 13 bits, so the top bit of each
  // of its half products would only copy the sign and is not kept.
  logic signed [12:0] a_i;
  logic signed [14:0] b_i;
  logic signed [29:0] bias_i;
  logic signed [11:0] add_i;
  logic [1:0]         shift_i;
  logic [22:0]        product_i;
  logic signed [13:0] a_q;
  logic signed [14:0] b_q;
  logic signed [29:0] bias_q;
  logic signed [11:0] add_q;
  logic [1:0]         shift_q;
  logic [24:0]        product_q;

  cfr_mult #(.A_WIDTH(13), .WIDTH(23)) u_mult_i (
    .clk    (clk),
    .a      (a_i),
    .b      (b_i),
    .bias   (bias_i),
    .sample (add_i),
    .shift  (shift_i),
    .product(product_i)
  );

  cfr_mult #(.WIDTH(25)) u_mult_q (
    .clk    (clk),
    .a      (a_q),
    .b      (b_q),
    .bias   (bias_q),
    .sample (add_q),
    .shift  (shift_q),
    .product(product_q)
  );

  // Gain chain registers
  logic [23:0]        power;
  logic [23:10]       mantissa;
  logic [3:0]         exponent;
  logic [9:0]         seed;
  logic signed [13:0] mantissa_neg;
  logic [3:0]         exponent_hold;
  logic [3:0]         exponent_late;
  logic signed [12:0] factor;

  // Operand schedule, by slot of issue:
  //   1  I^2 and Q^2
  //   6  seed^2 on i, rounded to 12 fraction bits
  //   0  -mantissa * seed^2 on q, giving 3 - f r0^2 with 12 fraction bits
  //   2  seed * (3 - f r0^2) on i, giving r1 with 13 fraction bits
  //   4  level * r1 on q, with the half LSB of the gain shift
  //   7  (factor + 1) x on both, giving the noise with 4 fraction bits
  always_comb begin
    case (slot)
      3'd1:    a_i = 13'(new_i);
      3'd7:    a_i = factor;
      default: a_i = {3'd0, seed};
    endcase
    case (slot)
      3'd1:    b_i = 15'(new_i);
      3'd2:    b_i = product_q[14:0];
      3'd7:    b_i = 15'(own_i);
      default: b_i = {5'd0, seed};
    endcase
    case (slot)
      3'd1:    a_q = 14'(new_q);
      3'd4:    a_q = {2'd0, cfg_level};
      3'd7:    a_q = 14'(factor);
      default: a_q = mantissa_neg;
    endcase
    case (slot)
      3'd1:    b_q = 15'(new_q);
      3'd7:    b_q = 15'(own_q);
      default: b_q = product_i[14:0];
    endcase
  end

  // Second multiplier stage, by slot one after issue
  always_comb begin
    case (slot)
      3'd7: begin
        bias_i  = 30'sd128;
        add_i   = '0;
        shift_i = 2'd1;
      end
      3'd3: begin
        bias_i  = 30'sd512;
        add_i   = '0;
        shift_i = 2'd2;
      end
      3'd0: begin
        bias_i  = 30'sd128;
        add_i   = own_i;
        shift_i = 2'd1;
      end
      default: begin
        bias_i  = '0;
        add_i   = '0;
        shift_i = 2'd0;
      end
    endcase
    case (slot)
      3'd1: begin
        bias_q  = NEWTON_OFFSET;
        add_q   = '0;
        shift_q = 2'd3;
      end
      3'd5: begin
        bias_q  = 30'sd1 <<< exponent_hold;
        add_q   = '0;
        shift_q = 2'd0;
      end
      3'd0: begin
        bias_q  = 30'sd128;
        add_q   = own_q;
        shift_q = 2'd1;
      end
      default: begin
        bias_q  = '0;
        add_q   = '0;
        shift_q = 2'd0;
      end
    endcase
  end

  // Squared magnitude, valid in slot 4
  always_ff @(posedge clk) begin
    power <= 24'(product_i) + 24'(product_q[22:0]);
  end

  // Normalization by an even shift into [2^22, 2^24), valid in slot 5
  logic [3:0]  top_pair;
  logic [23:0] normalized;

  always_comb begin
    top_pair = '0;
    for (int j = 0; j < 12; j++) begin
      if (power[2*j +: 2] != 2'd0) begin
        top_pair = 4'(j);
      end
    end
  end

  assign normalized = power << (5'd22 - {top_pair, 1'b0});

  always_ff @(posedge clk) begin
    mantissa <= normalized[23:10];
    exponent <= top_pair;
  end

  // Seed, negated rounded mantissa and exponent, held for the rest of the chain
  logic [9:0]         seed_value;
  logic signed [14:0] mantissa_inv;

  cfr_rsqrt_table u_table (
    .index(mantissa[23:18]),
    .value(seed_value)
  );

  // -round(n / 2^11) is (1023 - n) >> 11, and 1023 - n is ~n + 1024. The low 10 bits of ~n never carry
  // into the 1024, so the register keeps n from bit 10 up and the step runs from there.
  assign mantissa_inv = ~{1'b0, mantissa};

  always_ff @(posedge clk_hold) begin
    seed          <= seed_value;
    mantissa_neg  <= 14'((mantissa_inv + 15'sd1) >>> 1);
    exponent_hold <= exponent;
    exponent_late <= exponent_hold;
  end

  // Clipping factor 4096 (1 - min(1, gain)) - 1, valid in slot 7
  logic [24:0] gain;

  assign gain = product_q >> (exponent_late + 4'd1);

  always_ff @(posedge clk) begin
    if (gain[24:12] != '0) begin
      factor <= '1;
    end else begin
      factor <= {1'b0, ~gain[11:0]};
    end
  end

  // Noise history, loaded in slot 1
  logic signed [16:0] noise_i [NOISE];
  logic signed [16:0] noise_q [NOISE];

  always_ff @(posedge clk_noise) begin
    noise_i[0] <= product_i[16:0];
    noise_q[0] <= product_q[16:0];
    for (int k = 1; k < NOISE; k++) begin
      noise_i[k] <= noise_i[k-1];
      noise_q[k] <= noise_q[k-1];
    end
  end

  // Noise filter [1 4 8 12 14 12 8 4 1] / 64 and subtraction, one pipeline for each of I and Q
  logic signed [13:0] reduced_i;
  logic signed [13:0] reduced_q;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [16:0] e [NOISE];
    logic signed [11:0] delayed;
    logic signed [17:0] pair [4];
    logic signed [16:0] middle;
    logic signed [21:0] side;
    logic signed [21:1] center;
    logic signed [13:0] reduced;

    for (genvar k = 0; k < NOISE; k++) begin : g_tap
      assign e[k] = (part == 0) ? noise_i[k] : noise_q[k];
    end

    assign delayed = sample[DEPTH-1][12*part +: 12];

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        pair[k] <= 18'(e[k]) + 18'(e[NOISE-1-k]);
      end
      middle <= e[4];
    end

    // 12 = 16 - 4 and 14 = 16 - 2. The center weights are even, so bit 0 of the center term is always zero and
    // the register keeps bits 21:1, which are 8 pair[3] + 7 middle.
    always_ff @(posedge clk) begin
      side   <= 22'(pair[0]) + (22'(pair[1]) <<< 2) + (22'(pair[2]) <<< 3) - (22'(pair[3]) <<< 2);
      center <= (21'(pair[3]) <<< 3) + (21'(middle) <<< 3) - 21'(middle);
    end

    always_ff @(posedge clk) begin
      reduced <= 14'(((24'(delayed) <<< 10) - 24'(side) - 24'($signed({center, 1'b0})) + 24'sd512) >>> 10);
    end

    if (part == 0) begin : g_i
      assign reduced_i = reduced;
    end else begin : g_q
      assign reduced_q = reduced;
    end
  end

  // Output registers
  always_ff @(posedge clk_hold) begin
    out_data <= {saturate(reduced_q), saturate(reduced_i)};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_stb <= 1'b0;
      out_tag <= 1'b0;
    end else begin
      out_stb <= hold_slot && warm == 2'(WARM_UP);
      if (hold_slot) begin
        out_tag <= tags[DEPTH-1];
      end
    end
  end

endmodule
