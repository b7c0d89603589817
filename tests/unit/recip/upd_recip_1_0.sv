// The reciprocal of release 1.0, kept as the reference of the comparison bench
// Table-seeded reciprocal of the RLS denominator gamma.
// Gamma is normalized on its leading one, a 32-entry table gives an 8-bit seed from the five bits below
// it, and two Newton steps x (2 - m x) refine the seed. The pipeline runs freely on its input register,
// so the result is valid RECIP_LATENCY cycles after gamma settles and stays valid while gamma holds.
module upd_recip_1_0 #(
  parameter int GAMMA_BITS = 29,
  parameter int GAMMA_FRACTION = 20,
  parameter int OUT_BITS = 18,
  localparam int MANT = 18,
  localparam int GAMMA_LSB = GAMMA_FRACTION - MANT
) (
  input  logic                                 clk,
  input  logic signed [GAMMA_BITS-1:GAMMA_LSB] gamma,
  output logic signed [OUT_BITS-1:0]           recip,
  output logic                                 sat
);

  // The mantissa starts at bit GAMMA_FRACTION - 1 or above, so no bit of gamma below GAMMA_LSB is read.
  localparam int TOPS = GAMMA_BITS - GAMMA_FRACTION;
  localparam logic [GAMMA_BITS-1:GAMMA_LSB] FLOOR = (GAMMA_BITS-GAMMA_LSB)'(1) << (GAMMA_FRACTION - 1 - GAMMA_LSB);

  // Normalize
  logic [GAMMA_BITS-1:GAMMA_LSB] clamped;
  logic                          low;
  logic [MANT-1:0]               mant_n;
  logic [3:0]                    shift_n;

  assign low     = gamma[GAMMA_BITS-1] || $unsigned(gamma) < FLOOR;
  assign clamped = low ? FLOOR : $unsigned(gamma);

  always_comb begin
    mant_n  = clamped[GAMMA_FRACTION-1 -: MANT];
    shift_n = '0;
    for (int top = 1; top < TOPS; top++) begin
      if (clamped[GAMMA_FRACTION-1+top]) begin
        mant_n  = clamped[GAMMA_FRACTION-1+top -: MANT];
        shift_n = 4'(top);
      end
    end
  end

  logic [MANT-1:0] mant1;
  logic [3:0]      shift1;
  logic            low1;

  always_ff @(posedge clk) begin
    mant1  <= mant_n;
    shift1 <= shift_n;
    low1   <= low;
  end

  // Seed table on the five bits after the leading one
  logic [7:0] seed;

  always_comb begin
    case (mant1[MANT-2 -: 5])
      5'd0:  seed = 8'd252;
      5'd1:  seed = 8'd245;
      5'd2:  seed = 8'd237;
      5'd3:  seed = 8'd231;
      5'd4:  seed = 8'd224;
      5'd5:  seed = 8'd218;
      5'd6:  seed = 8'd213;
      5'd7:  seed = 8'd207;
      5'd8:  seed = 8'd202;
      5'd9:  seed = 8'd197;
      5'd10: seed = 8'd193;
      5'd11: seed = 8'd188;
      5'd12: seed = 8'd184;
      5'd13: seed = 8'd180;
      5'd14: seed = 8'd176;
      5'd15: seed = 8'd172;
      5'd16: seed = 8'd169;
      5'd17: seed = 8'd165;
      5'd18: seed = 8'd162;
      5'd19: seed = 8'd159;
      5'd20: seed = 8'd156;
      5'd21: seed = 8'd153;
      5'd22: seed = 8'd150;
      5'd23: seed = 8'd148;
      5'd24: seed = 8'd145;
      5'd25: seed = 8'd142;
      5'd26: seed = 8'd140;
      5'd27: seed = 8'd138;
      5'd28: seed = 8'd135;
      5'd29: seed = 8'd133;
      5'd30: seed = 8'd131;
      default: seed = 8'd129;
    endcase
  end

  logic [MANT-1:0] mant2;
  logic [3:0]      shift2;
  logic            low2;
  logic [7:0]      seed2;

  always_ff @(posedge clk) begin
    mant2  <= mant1;
    shift2 <= shift1;
    low2   <= low1;
    seed2  <= seed;
  end

  // First Newton step on the 8-bit seed. The products of this step round at bit 8, and the bits below the
  // rounding constant at bit 7 add no carry, so they are not kept and the rounding runs from bit 7.
  logic [MANT+7:0] mx2;
  logic [MANT+7:7] mx3;
  logic [MANT-1:0] mant3;
  logic [3:0]      shift3;
  logic            low3;
  logic [7:0]      seed3;

  assign mx2 = mant2 * seed2;

  always_ff @(posedge clk) begin
    mx3    <= mx2[MANT+7:7];
    mant3  <= mant2;
    shift3 <= shift2;
    low3   <= low2;
    seed3  <= seed2;
  end

  // 2 - m x is taken as the ones' complement of m x, one LSB below the exact difference.
  logic [MANT:0]   mx_round;
  logic [MANT-1:0] two_minus4;
  logic [MANT-1:0] mant4;
  logic [3:0]      shift4;
  logic            low4;
  logic [7:0]      seed4;

  assign mx_round = mx3 + (MANT+1)'(1);

  always_ff @(posedge clk) begin
    two_minus4 <= ~mx_round[MANT:1];
    mant4      <= mant3;
    shift4     <= shift3;
    low4       <= low3;
    seed4      <= seed3;
  end

  logic [MANT+7:0] x4;
  logic [MANT+7:7] x5;
  logic [MANT-1:0] mant5;
  logic [3:0]      shift5;
  logic            low5;

  assign x4 = seed4 * two_minus4;

  always_ff @(posedge clk) begin
    x5     <= x4[MANT+7:7];
    mant5  <= mant4;
    shift5 <= shift4;
    low5   <= low4;
  end

  logic [MANT:0]   x_round5;
  logic [MANT-1:0] x6;
  logic [MANT-1:0] mant6;
  logic [3:0]      shift6;
  logic            low6;

  assign x_round5 = x5 + (MANT+1)'(1);

  always_ff @(posedge clk) begin
    x6     <= x_round5[MANT:1];
    mant6  <= mant5;
    shift6 <= shift5;
    low6   <= low5;
  end

  // Second Newton step at full width, split on the second operand. The sum of the halves is read from bit 17
  // to bit MANT+16. The top bit of the high half lands above that, and bits 0 to 8 of the low half meet
  // nothing they could carry with, so neither is kept, and the sum runs from bit 9.
  logic [MANT+8:0] mx_lo6;
  logic [MANT+7:0] mx_hi7;
  logic [MANT+8:9] mx_lo7;
  logic [MANT-1:0] x7;
  logic [3:0]      shift7;
  logic            low7;

  assign mx_lo6 = mant6 * x6[8:0];

  always_ff @(posedge clk) begin
    mx_hi7 <= mant6 * x6[MANT-1:9];
    mx_lo7 <= mx_lo6[MANT+8:9];
    x7     <= x6;
    shift7 <= shift6;
    low7   <= low6;
  end

  logic [MANT+8:0] mx_sum7;
  logic [MANT-1:0] two_minus8;
  logic [MANT-1:0] x8;
  logic [3:0]      shift8;
  logic            low8;

  assign mx_sum7 = (MANT+9)'(mx_hi7) + ((MANT+9)'(mx_lo7) + (MANT+9)'(1 << 7));

  always_ff @(posedge clk) begin
    two_minus8 <= ~mx_sum7[MANT+7:8];
    x8         <= x7;
    shift8     <= shift7;
    low8       <= low7;
  end

  logic [MANT+8:0] xd_lo8;
  logic [MANT+7:0] xd_hi9;
  logic [MANT+8:9] xd_lo9;
  logic [3:0]      shift9;
  logic            low9;

  assign xd_lo8 = x8 * two_minus8[8:0];

  always_ff @(posedge clk) begin
    xd_hi9 <= x8 * two_minus8[MANT-1:9];
    xd_lo9 <= xd_lo8[MANT+8:9];
    shift9 <= shift8;
    low9   <= low8;
  end

  logic [MANT+8:0] xd_sum9;
  logic [MANT-1:0] x10;
  logic [3:0]      shift10;
  logic            low10;

  assign xd_sum9 = (MANT+9)'(xd_hi9) + ((MANT+9)'(xd_lo9) + (MANT+9)'(1 << 7));

  always_ff @(posedge clk) begin
    x10     <= xd_sum9[MANT+7:8];
    shift10 <= shift9;
    low10   <= low9;
  end

  // Denormalize
  logic [MANT:0] scaled;

  assign scaled = shift10 == 0 ? (MANT+1)'(x10) : ((MANT+1)'(x10) + ((MANT+1)'(1) << (shift10 - 1))) >> shift10;

  always_ff @(posedge clk) begin
    if (scaled >= (MANT+1)'(1 << (OUT_BITS - 1))) begin
      recip <= OUT_BITS'((1 << (OUT_BITS - 1)) - 1);
      sat   <= 1'b1;
    end else begin
      recip <= OUT_BITS'(scaled);
      sat   <= low10;
    end
  end

endmodule
