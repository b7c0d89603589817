// Table-seeded reciprocal of the RLS denominator gamma, on one time-shared multiplier.
// A load captures gamma normalized on its leading one, a 32-entry table gives an 8-bit seed from the five
// bits below it, and two Newton steps x (2 - m x) refine the seed. An 18 x 9 multiplier takes every
// product in turn, full-width ones as two 9-bit halves, and last scales the result back by 2^-s. The result
// is valid from 11 cycles after the load until the next load's result replaces it.
module upd_recip #(
  parameter int GAMMA_BITS = 29,
  parameter int GAMMA_FRACTION = 20,
  parameter int OUT_BITS = 18,
  localparam int MANT = 18,
  localparam int GAMMA_LSB = GAMMA_FRACTION - MANT
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 load,
  input  logic signed [GAMMA_BITS-1:GAMMA_LSB] gamma,
  output logic signed [OUT_BITS-1:0]           recip,
  output logic                                 sat
);

  // The mantissa starts at bit GAMMA_FRACTION - 1 or above, so no bit of gamma below GAMMA_LSB is read.
  localparam int TOPS = GAMMA_BITS - GAMMA_FRACTION;
  localparam int HALF = MANT / 2;
  localparam logic [GAMMA_BITS-1:GAMMA_LSB] FLOOR = (GAMMA_BITS-GAMMA_LSB)'(1) << (GAMMA_FRACTION - 1 - GAMMA_LSB);

  // Step sequencer
  // Loads must come at least 12 cycles apart.
  logic [10:1] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[9:1], load};
    end
  end

  // Normalize
  // The scale 2^(8 - s) is kept instead of the shift s, because the multiplier denormalizes. It is a 9-bit
  // operand, so gamma can have at most nine integer bits.
  if (TOPS > HALF) begin : g_tops
    $fatal(1, "upd_recip: GAMMA_BITS - GAMMA_FRACTION is above %0d", HALF);
  end

  logic [GAMMA_BITS-1:GAMMA_LSB] clamped;
  logic                          low_n;
  logic [MANT-1:0]               mant_n;
  logic [HALF-1:0]               scale_n;

  assign low_n   = gamma[GAMMA_BITS-1] || $unsigned(gamma) < FLOOR;
  assign clamped = low_n ? FLOOR : $unsigned(gamma);

  always_comb begin
    mant_n  = clamped[GAMMA_FRACTION-1 -: MANT];
    scale_n = HALF'(1) << (TOPS - 1);
    for (int top = 1; top < TOPS; top++) begin
      if (clamped[GAMMA_FRACTION-1+top]) begin
        mant_n  = clamped[GAMMA_FRACTION-1+top -: MANT];
        scale_n = HALF'(1) << (TOPS - 1 - top);
      end
    end
  end

  // Working registers
  logic [MANT-1:0] mant;
  logic [HALF-1:0] scale;
  logic            low;
  logic [6:0]      seed;
  logic [MANT-1:0] x;
  logic [MANT-1:0] partial;
  logic [MANT+8:0] product;

  // 2 - m x is taken as the ones' complement of m x, one LSB below the exact difference. The first Newton
  // step's 2 - m x waits in x for a cycle, and the second step's goes to mant, since m is no longer needed.
  always_ff @(posedge clk) begin
    if (load) begin
      mant  <= mant_n;
      scale <= scale_n;
      low   <= low_n;
    end else if (step[5]) begin
      mant <= ~product[MANT+7:8];
    end
  end

  always_ff @(posedge clk) begin
    if (step[2]) begin
      x <= ~product[MANT+7:8];
    end else if (step[3] || step[7]) begin
      x <= product[MANT+7:8];
    end
  end

  // Seed table on the five bits after the leading one
  // Every seed is at least 128, so bit 7 is always one and is not kept.
  logic [7:0] seed_n;

  always_comb begin
    case (mant[MANT-2 -: 5])
      5'd0:  seed_n = 8'd252;
      5'd1:  seed_n = 8'd245;
      5'd2:  seed_n = 8'd237;
      5'd3:  seed_n = 8'd231;
      5'd4:  seed_n = 8'd224;
      5'd5:  seed_n = 8'd218;
      5'd6:  seed_n = 8'd213;
      5'd7:  seed_n = 8'd207;
      5'd8:  seed_n = 8'd202;
      5'd9:  seed_n = 8'd197;
      5'd10: seed_n = 8'd193;
      5'd11: seed_n = 8'd188;
      5'd12: seed_n = 8'd184;
      5'd13: seed_n = 8'd180;
      5'd14: seed_n = 8'd176;
      5'd15: seed_n = 8'd172;
      5'd16: seed_n = 8'd169;
      5'd17: seed_n = 8'd165;
      5'd18: seed_n = 8'd162;
      5'd19: seed_n = 8'd159;
      5'd20: seed_n = 8'd156;
      5'd21: seed_n = 8'd153;
      5'd22: seed_n = 8'd150;
      5'd23: seed_n = 8'd148;
      5'd24: seed_n = 8'd145;
      5'd25: seed_n = 8'd142;
      5'd26: seed_n = 8'd140;
      5'd27: seed_n = 8'd138;
      5'd28: seed_n = 8'd135;
      5'd29: seed_n = 8'd133;
      5'd30: seed_n = 8'd131;
      default: seed_n = 8'd129;
    endcase
  end

  always_ff @(posedge clk) begin
    seed <= seed_n[6:0];
  end

  // Operands by step
  // Every product except a low half is rounded at bit 8. A low half goes unrounded, from bit 9, into the
  // sum with its high half, since its bits 0 to 8 meet nothing they could carry with. The second Newton
  // step's last product splits x instead of 2 - m x, which rounds to the same value.
  logic            low_half;
  logic            high_half;
  logic [MANT-1:0] factor;
  logic [HALF-1:0] half;
  logic [MANT:0]   addend;

  assign low_half  = step[4] || step[6];
  assign high_half = step[5] || step[7];
  assign factor    = step[3] || step[10] ? x : mant;

  always_comb begin
    if (low_half) begin
      half = x[HALF-1:0];
    end else if (high_half) begin
      half = x[MANT-1:HALF];
    end else if (step[10]) begin
      half = scale;
    end else begin
      half = HALF'({1'b1, seed});
    end
  end

  assign addend  = (high_half ? (MANT+1)'(partial) : '0) + (low_half ? '0 : (MANT+1)'(1 << 7));
  assign product = factor * half + (MANT+9)'(addend);

  always_ff @(posedge clk) begin
    partial <= product[MANT+8:HALF];
  end

  // Denormalize
  // x times 2^(8 - s), rounded at bit 8, is x / 2^s rounded to nearest (and x itself at s = 0).
  logic [MANT-1:0] scaled;

  assign scaled = product[MANT+7:8];

  always_ff @(posedge clk) begin
    if (step[10]) begin
      if (scaled >= MANT'(1 << (OUT_BITS - 1))) begin
        recip <= OUT_BITS'((1 << (OUT_BITS - 1)) - 1);
        sat   <= 1'b1;
      end else begin
        recip <= OUT_BITS'(scaled);
        sat   <= low;
      end
    end
  end

endmodule
