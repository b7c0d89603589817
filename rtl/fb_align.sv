// Feedback alignment of the observation receiver's samples.
// The port samples are registered by the east edge and shift through a four-sample window, on which a cubic
// Lagrange interpolator in Farrow form advances each rail by cfg_mu/64 of a sample. The Farrow branches are
// evaluated in Horner order on exact integers, and the final division by 3 * 2^15 is a shift and a reciprocal
// multiply that is exact over the whole range, so each output is the Lagrange value rounded half up to Q0.15.
module fb_align (
  input  logic        clk,
  input  logic        rst,
  input  logic        rf_rx_valid,
  input  logic [23:0] rf_rx_data,
  input  logic [5:0]  cfg_mu,
  output logic        fb_valid,
  output logic [31:0] fb_data
);

  localparam int STAGES = 6;

  // Port register and window
  logic        in_valid;
  logic [23:0] in_data;
  logic [2:0]  window_valid;
  logic [23:0] window_data [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid     <= 1'b0;
      window_valid <= '0;
    end else begin
      in_valid     <= rf_rx_valid;
      window_valid <= {window_valid[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    in_data        <= rf_rx_data;
    window_data[0] <= in_data;
    window_data[1] <= window_data[0];
    window_data[2] <= window_data[1];
  end

  // Sample valid through the arithmetic stages
  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid & (&window_valid)};
    end
  end

  assign fb_valid = stage_valid[STAGES-1];

  // The step travels with its sample, so a change of cfg_mu never mixes two steps in one output
  logic [5:0] mu_a;
  logic [5:0] mu_b;
  logic [5:0] mu_c;

  always_ff @(posedge clk) begin
    mu_a <= cfg_mu;
    mu_b <= mu_a;
    mu_c <= mu_b;
  end

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic signed [11:0] x2;
    logic signed [11:0] x1;
    logic signed [11:0] x0;
    logic signed [11:0] xm1;

    assign x2  = in_data[12*rail +: 12];
    assign x1  = window_data[0][12*rail +: 12];
    assign x0  = window_data[1][12*rail +: 12];
    assign xm1 = window_data[2][12*rail +: 12];

    // Farrow branches, six times the Lagrange polynomial coefficients (the second one over 3)
    logic signed [15:0] c1_a;
    logic signed [13:0] d2_a;
    logic signed [14:0] c3_a;

    always_ff @(posedge clk) begin
      c1_a <= 16'sd6 * x1 - 16'sd2 * xm1 - 16'sd3 * x0 - 16'(x2);
      d2_a <= 14'(xm1) + 14'(x1) - 14'sd2 * x0;
      c3_a <= 15'(x2) - 15'(xm1) + 15'sd3 * (15'(x0) - 15'(x1));
    end

    // Horner steps in units of 1/64
    logic signed [6:0]  mu_b_signed;
    logic signed [6:0]  mu_c_signed;
    logic signed [6:0]  mu_d_signed;
    logic signed [21:0] u_b;
    logic signed [15:0] c1_b;
    logic signed [11:0] x0_b;
    logic signed [27:0] v_c;
    logic        [13:0] x0_offset_c;

    assign mu_b_signed = $signed({1'b0, mu_a});
    assign mu_c_signed = $signed({1'b0, mu_b});
    assign mu_d_signed = $signed({1'b0, mu_c});

    // The window moves on every clock, so x0 of stage A is already in window_data[2] (xm1)
    always_ff @(posedge clk) begin
      u_b  <= 22'sd192 * d2_a + mu_b_signed * c3_a;
      c1_b <= c1_a;
      x0_b <= xm1;
    end

    always_ff @(posedge clk) begin
      v_c         <= 28'sd4096 * c1_b + mu_c_signed * u_b;
      x0_offset_c <= 14'(16'sd3 * (16'(x0_b) + 16'sd2560));
    end

    // Three times the weighted sum in units of 2^-15 of an output LSB, plus the rounding half and an offset
    // of 3 * 40960 output LSBs that keeps it positive. The offset rides on x0 as 3 * 2560 * 2^19.
    logic signed [33:0] w;
    logic        [17:0] m_d;

    assign w = mu_d_signed * v_c + $signed({1'b0, x0_offset_c, 19'h0c000});

    always_ff @(posedge clk) begin
      m_d <= w[32:15];
    end

    // Exact floor(m / 3) for m below 2^19
    logic [35:0] product;
    logic [16:0] q_e;

    assign product = m_d * 18'd174763;

    always_ff @(posedge clk) begin
      q_e <= product[35:19];
    end

    // floor(m / 3) less the offset 40960, saturated to Q0.15
    logic signed [17:0] delta;

    assign delta = $signed({1'b0, q_e}) - 18'sd40960;

    always_ff @(posedge clk) begin
      if (delta > 18'sd32767) begin
        fb_data[16*rail +: 16] <= 16'h7fff;
      end else if (delta < -18'sd32768) begin
        fb_data[16*rail +: 16] <= 16'h8000;
      end else begin
        fb_data[16*rail +: 16] <= delta[15:0];
      end
    end
  end

endmodule
