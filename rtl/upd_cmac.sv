// Complex multiply-accumulate lane of the update engine.
// Operands are registered, multiplied as half products split on the narrow operand, summed with the
// conjugation signs into the accumulator, and combined with the preload (and, on lane 0, the other lanes'
// accumulators for dot products). The rounded and saturated result leaves the lane unregistered.
module upd_cmac #(
  parameter int WIDE   = 27,
  parameter int NARROW = 18,
  parameter int ACC    = 52,
  parameter int RES    = 29
) (
  input  logic                   clk,
  input  logic [3:0]             cfg_k,

  input  logic [2:0]             in_op,
  input  logic                   in_first,
  input  logic                   in_conj_a,
  input  logic                   in_conj_b,
  input  logic signed [WIDE-1:0]   in_a_re,
  input  logic signed [WIDE-1:0]   in_a_im,
  input  logic signed [NARROW-1:0] in_b_re,
  input  logic signed [NARROW-1:0] in_b_im,
  input  logic signed [WIDE-1:0]   in_pre_re,
  input  logic signed [WIDE-1:0]   in_pre_im,

  input  logic signed [ACC-1:0]  other_re,
  input  logic signed [ACC-1:0]  other_im,
  output logic signed [ACC-1:0]  acc_re,
  output logic signed [ACC-1:0]  acc_im,

  output logic signed [RES-1:0]  res_re,
  output logic signed [RES-1:0]  res_im,
  output logic                   res_sat_re,
  output logic                   res_sat_im,
  output logic [2:0]             res_op
);

  localparam logic [2:0] OP_E  = 3'd0;
  localparam logic [2:0] OP_G  = 3'd2;
  localparam logic [2:0] OP_K  = 3'd3;
  localparam logic [2:0] OP_W  = 3'd4;
  localparam logic [2:0] OP_P  = 3'd5;

  localparam int HALF = NARROW / 2;
  localparam int HP   = WIDE + HALF;
  localparam int PROD = WIDE + NARROW + 1;
  localparam int SHIFT = 15;
  localparam int PRE_MSB = WIDE + SHIFT - 1;
  localparam int GAIN_SHIFT = 21;
  localparam int KEPT = SHIFT - 1;
  localparam int TOTAL = ACC - KEPT;
  localparam int GAIN_TOTAL = ACC - GAIN_SHIFT + 1;

  // Operand registers
  logic [2:0]              op0;
  logic                    first0;
  logic                    conj_a0;
  logic                    conj_b0;
  logic signed [WIDE-1:0]   a_re0;
  logic signed [WIDE-1:0]   a_im0;
  logic signed [NARROW-1:0] b_re0;
  logic signed [NARROW-1:0] b_im0;
  logic signed [WIDE-1:0]   pre_re0;
  logic signed [WIDE-1:0]   pre_im0;

  always_ff @(posedge clk) begin
    op0     <= in_op;
    first0  <= in_first;
    conj_a0 <= in_conj_a;
    conj_b0 <= in_conj_b;
    a_re0   <= in_a_re;
    a_im0   <= in_a_im;
    b_re0   <= in_b_re;
    b_im0   <= in_b_im;
    pre_re0 <= in_pre_re;
    pre_im0 <= in_pre_im;
  end

  // Half products
  // Each half product is a WIDE-bit operand times a 9-bit signed high half or unsigned low half, so it
  // fits in WIDE + HALF bits.
  logic signed [HALF:0] b_re_hi;
  logic signed [HALF:0] b_re_lo;
  logic signed [HALF:0] b_im_hi;
  logic signed [HALF:0] b_im_lo;

  assign b_re_hi = {b_re0[NARROW-1], b_re0[NARROW-1:HALF]};
  assign b_re_lo = {1'b0, b_re0[HALF-1:0]};
  assign b_im_hi = {b_im0[NARROW-1], b_im0[NARROW-1:HALF]};
  assign b_im_lo = {1'b0, b_im0[HALF-1:0]};

  logic signed [HP-1:0] rr_hi1;
  logic signed [HP-1:0] rr_lo1;
  logic signed [HP-1:0] ii_hi1;
  logic signed [HP-1:0] ii_lo1;
  logic signed [HP-1:0] ri_hi1;
  logic signed [HP-1:0] ri_lo1;
  logic signed [HP-1:0] ir_hi1;
  logic signed [HP-1:0] ir_lo1;
  logic                 neg_ii1;
  logic                 neg_ri1;
  logic                 neg_ir1;
  logic [2:0]           op1;
  logic                 first1;

  always_ff @(posedge clk) begin
    rr_hi1  <= a_re0 * b_re_hi;
    rr_lo1  <= a_re0 * b_re_lo;
    ii_hi1  <= a_im0 * b_im_hi;
    ii_lo1  <= a_im0 * b_im_lo;
    ri_hi1  <= a_re0 * b_im_hi;
    ri_lo1  <= a_re0 * b_im_lo;
    ir_hi1  <= a_im0 * b_re_hi;
    ir_lo1  <= a_im0 * b_re_lo;
    neg_ii1 <= conj_a0 == conj_b0;
    neg_ri1 <= conj_b0;
    neg_ir1 <= conj_a0;
    op1     <= op0;
    first1  <= first0;
  end

  // Preload, widened to the accumulator's fraction
  // The base is shifted by SHIFT to SHIFT + 9 bits, so its bits below SHIFT are zero and bit ACC-1 repeats
  // the sign at bit ACC-2. Neither is kept.
  logic signed [ACC-2:SHIFT] pre_base_re1;
  logic signed [ACC-2:SHIFT] pre_base_im1;
  // The series terms shift the widened entry right, so their bits above PRE_MSB only repeat the sign and
  // are not kept. From bit PRE_MSB-1 up, pre_down also equals pre_up (the sign for K > 0, the same bit for
  // K = 0), so pre_down keeps only the bits below.
  logic signed [PRE_MSB:0]   pre_up_re1;
  logic signed [PRE_MSB:0]   pre_up_im1;
  logic signed [PRE_MSB-2:0] pre_down_re1;
  logic signed [PRE_MSB-2:0] pre_down_im1;
  logic signed [PRE_MSB:0]   pre_re_wide;
  logic signed [PRE_MSB:0]   pre_im_wide;
  logic [4:0]                down_shift;

  assign pre_re_wide = (PRE_MSB+1)'(pre_re0) <<< SHIFT;
  assign pre_im_wide = (PRE_MSB+1)'(pre_im0) <<< SHIFT;
  assign down_shift  = {cfg_k, 1'b0};

  // Division by lambda is the series 1 + 2^-K + 2^-2K on the widened entry.
  always_ff @(posedge clk) begin
    case (op0)
      OP_E: begin
        pre_base_re1 <= (ACC-1-SHIFT)'(pre_re0) <<< 9;
        pre_base_im1 <= (ACC-1-SHIFT)'(pre_im0) <<< 9;
      end
      OP_G, OP_W, OP_P: begin
        pre_base_re1 <= (ACC-1-SHIFT)'(pre_re0);
        pre_base_im1 <= (ACC-1-SHIFT)'(pre_im0);
      end
      default: begin
        pre_base_re1 <= '0;
        pre_base_im1 <= '0;
      end
    endcase
    if (op0 == OP_P) begin
      pre_up_re1   <= pre_re_wide >>> cfg_k;
      pre_up_im1   <= pre_im_wide >>> cfg_k;
      pre_down_re1 <= (PRE_MSB-1)'(pre_re_wide >>> down_shift);
      pre_down_im1 <= (PRE_MSB-1)'(pre_im_wide >>> down_shift);
    end else begin
      pre_up_re1   <= '0;
      pre_up_im1   <= '0;
      pre_down_re1 <= '0;
      pre_down_im1 <= '0;
    end
  end

  // Product and accumulator
  logic signed [PROD-1:0] rr;
  logic signed [PROD-1:0] ii;
  logic signed [PROD-1:0] ri;
  logic signed [PROD-1:0] ir;
  logic signed [PROD:0]   prod_re;
  logic signed [PROD:0]   prod_im;
  logic signed [ACC-1:0]  pre_re2;
  logic signed [ACC-1:0]  pre_im2;
  logic signed [ACC-1:0]  pre_down_re;
  logic signed [ACC-1:0]  pre_down_im;
  logic [2:0]             op2;

  assign pre_down_re = ACC'(signed'({pre_up_re1[PRE_MSB -: 2], pre_down_re1}));
  assign pre_down_im = ACC'(signed'({pre_up_im1[PRE_MSB -: 2], pre_down_im1}));

  assign rr = (PROD'(rr_hi1) <<< HALF) + PROD'(rr_lo1);
  assign ii = (PROD'(ii_hi1) <<< HALF) + PROD'(ii_lo1);
  assign ri = (PROD'(ri_hi1) <<< HALF) + PROD'(ri_lo1);
  assign ir = (PROD'(ir_hi1) <<< HALF) + PROD'(ir_lo1);

  assign prod_re = neg_ii1 ? (PROD+1)'(rr) - (PROD+1)'(ii) : (PROD+1)'(rr) + (PROD+1)'(ii);
  assign prod_im = (neg_ri1 ? -(PROD+1)'(ri) : (PROD+1)'(ri)) + (neg_ir1 ? -(PROD+1)'(ir) : (PROD+1)'(ir));

  always_ff @(posedge clk) begin
    if (first1) begin
      acc_re <= ACC'(prod_re);
      acc_im <= ACC'(prod_im);
    end else begin
      acc_re <= acc_re + ACC'(prod_re);
      acc_im <= acc_im + ACC'(prod_im);
    end
    pre_re2 <= (ACC'(pre_base_re1) <<< SHIFT) + ACC'(pre_up_re1) + pre_down_re;
    pre_im2 <= (ACC'(pre_base_im1) <<< SHIFT) + ACC'(pre_up_im1) + pre_down_im;
    op2     <= op1;
  end

  // Combine
  logic signed [ACC-1:0]    sum_re;
  logic signed [ACC-1:0]    sum_im;
  logic signed [ACC-1:0]    total_re2;
  logic signed [ACC-1:0]    total_im2;
  logic signed [ACC-1:KEPT] total_re3;
  logic signed [ACC-1:KEPT] total_im3;
  logic [2:0]               op3;

  assign sum_re = (op2 == OP_E || op2 == OP_G) ? acc_re + other_re : acc_re;
  assign sum_im = (op2 == OP_E || op2 == OP_G) ? acc_im + other_im : acc_im;

  assign total_re2 = (op2 == OP_E || op2 == OP_P) ? pre_re2 - sum_re : pre_re2 + sum_re;
  assign total_im2 = (op2 == OP_E || op2 == OP_P) ? pre_im2 - sum_im : pre_im2 + sum_im;

  // Every result rounds at SHIFT bits or more, so the bits below its half LSB add no carry and are not kept.
  // Each rounding below starts from its own half LSB.
  always_ff @(posedge clk) begin
    total_re3 <= total_re2[ACC-1:KEPT];
    total_im3 <= total_im2[ACC-1:KEPT];
    op3       <= op2;
  end

  // Round half up and saturate
  logic signed [TOTAL-1:0]      half_up_re;
  logic signed [TOTAL-1:0]      half_up_im;
  logic signed [GAIN_TOTAL-1:0] gain_up_re;
  logic signed [GAIN_TOTAL-1:0] gain_up_im;
  logic signed [ACC-1:0]        round_re;
  logic signed [ACC-1:0]        round_im;
  logic                         fits_re;
  logic                         fits_im;
  logic signed [RES-1:0]        clip_re;
  logic signed [RES-1:0]        clip_im;

  always_comb begin
    half_up_re = total_re3 + TOTAL'(1);
    half_up_im = total_im3 + TOTAL'(1);
    gain_up_re = $signed(total_re3[ACC-1:GAIN_SHIFT-1]) + GAIN_TOTAL'(1);
    gain_up_im = $signed(total_im3[ACC-1:GAIN_SHIFT-1]) + GAIN_TOTAL'(1);
    if (op3 == OP_K) begin
      round_re = gain_up_re >>> 1;
      round_im = gain_up_im >>> 1;
      fits_re  = &round_re[ACC-1:NARROW-1] || !(|round_re[ACC-1:NARROW-1]);
      fits_im  = &round_im[ACC-1:NARROW-1] || !(|round_im[ACC-1:NARROW-1]);
      clip_re  = RES'(signed'({round_re[ACC-1], {(NARROW-1){!round_re[ACC-1]}}}));
      clip_im  = RES'(signed'({round_im[ACC-1], {(NARROW-1){!round_im[ACC-1]}}}));
    end else if (op3 == OP_G) begin
      round_re = half_up_re >>> 1;
      round_im = half_up_im >>> 1;
      fits_re  = &round_re[ACC-1:RES-1] || !(|round_re[ACC-1:RES-1]);
      fits_im  = 1'b1;
      clip_re  = {round_re[ACC-1], {(RES-1){!round_re[ACC-1]}}};
      clip_im  = '0;
    end else begin
      round_re = half_up_re >>> 1;
      round_im = half_up_im >>> 1;
      fits_re  = &round_re[ACC-1:WIDE-1] || !(|round_re[ACC-1:WIDE-1]);
      fits_im  = &round_im[ACC-1:WIDE-1] || !(|round_im[ACC-1:WIDE-1]);
      clip_re  = RES'(signed'({round_re[ACC-1], {(WIDE-1){!round_re[ACC-1]}}}));
      clip_im  = RES'(signed'({round_im[ACC-1], {(WIDE-1){!round_im[ACC-1]}}}));
    end
  end

  // The destination registers in the engine capture these directly, one cycle earlier than a result register would allow.
  assign res_re     = fits_re ? RES'(round_re) : clip_re;
  assign res_im     = fits_im ? RES'(round_im) : clip_im;
  assign res_sat_re = !fits_re;
  assign res_sat_im = !fits_im;
  assign res_op     = op3;

endmodule
