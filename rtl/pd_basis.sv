// Basis of the predistorter: b1 = x, b3 = x |x|^2 and b5 = x |x|^4 of one complex sample per cycle.
// The squared magnitude, the fourth power and the two products each take two cycles: partial products and
// the first compressor levels, then the last levels and the adder. Each rounding constant rides in the
// compressor tree, so every adder gives its result already rounded half up. The formats are wide enough
// for the corner samples (-2048, -2048) and (2047, -2048), so nothing here can saturate.
module pd_basis (
  input  logic        clk,
  input  logic [11:0] x_i,
  input  logic [11:0] x_q,
  output logic [11:0] b1_i,
  output logic [11:0] b1_q,
  output logic [15:0] b3_i,
  output logic [15:0] b3_q,
  output logic [15:0] b5_i,
  output logic [15:0] b5_q
);

  // Bits that the rows of a sum can set: products of A_WIDTH-bit multiplicands, then the ones of the constant
  // row
  function automatic logic [1023:0] live_rows(int products, int rows_each, int a_width, int width,
                                              logic [31:0] constant);
    logic [1023:0] live;
    live = '0;
    for (int p = 0; p < products; p++) begin
      for (int j = 0; j < rows_each; j++) begin
        for (int i = 0; i < a_width && i + j < width; i++) begin
          live[(p*rows_each+j)*width+i+j] = 1'b1;
        end
      end
    end
    for (int i = 0; i < width; i++) begin
      live[products*rows_each*width+i] = constant[i];
    end
    return live;
  endfunction

  // Weight of the partial-product bits that pd_partial inverts, which its correction takes back
  function automatic logic [31:0] inverted_weight(int a_width, int b_width, bit a_signed, bit b_signed);
    logic [31:0] total;
    total = '0;
    for (int j = 0; j < b_width; j++) begin
      for (int i = 0; i < a_width; i++) begin
        if ((a_signed && i == a_width - 1) != (b_signed && j == b_width - 1)) begin
          total = total + (32'd1 << (i + j));
        end
      end
    end
    return total;
  endfunction

  localparam logic [1023:0] POWER_LIVE = live_rows(2, 12, 12, 24,
                                                   (32'd1 << 7) - 2 * inverted_weight(12, 12, 1'b1, 1'b1));
  localparam logic [1023:0] FOURTH_LIVE = live_rows(1, 16, 16, 31, 32'd1 << 14);
  localparam logic [1023:0] PRODUCT_LIVE = live_rows(1, 12, 16, 27,
                                                     (32'd1 << 10) - inverted_weight(16, 12, 1'b0, 1'b1));

  // Squared magnitude, Q2.14 unsigned, cycles 1 and 2
  logic [23:0] power_rows [25];
  logic [23:0] power_correction_i;
  logic [23:0] power_correction_q;
  logic [23:8] power_sum;
  logic [15:0] power;
  logic [11:0] x_i_d [1:5];
  logic [11:0] x_q_d [1:5];

  pd_partial #(.A_WIDTH(12), .B_WIDTH(12), .A_SIGNED(1'b1), .B_SIGNED(1'b1), .WIDTH(24)) u_square_i (
    .a         (x_i),
    .b         (x_i),
    .rows      (power_rows[0:11]),
    .correction(power_correction_i)
  );

  pd_partial #(.A_WIDTH(12), .B_WIDTH(12), .A_SIGNED(1'b1), .B_SIGNED(1'b1), .WIDTH(24)) u_square_q (
    .a         (x_q),
    .b         (x_q),
    .rows      (power_rows[12:23]),
    .correction(power_correction_q)
  );

  assign power_rows[24] = power_correction_i + power_correction_q + 24'(1 << 7);

  pd_sum #(.WIDTH(24), .ROWS(25), .SEGMENTS(2), .LIVE(POWER_LIVE[25*24-1:0]), .LOW(8)) u_power (
    .clk (clk),
    .rows(power_rows),
    .sum (power_sum)
  );

  always_ff @(posedge clk) begin
    power <= power_sum;
    x_i_d[1] <= x_i;
    x_q_d[1] <= x_q;
    for (int k = 2; k <= 5; k++) begin
      x_i_d[k] <= x_i_d[k-1];
      x_q_d[k] <= x_q_d[k-1];
    end
  end

  // Fourth power, Q3.13 unsigned, cycles 3 and 4
  logic [30:0] fourth_rows [17];
  logic [30:0] fourth_correction;
  logic [30:15] fourth_sum;
  logic [15:0] fourth;

  pd_partial #(.A_WIDTH(16), .B_WIDTH(16), .A_SIGNED(1'b0), .B_SIGNED(1'b0), .WIDTH(31)) u_fourth (
    .a         (power),
    .b         (power),
    .rows      (fourth_rows[0:15]),
    .correction(fourth_correction)
  );

  assign fourth_rows[16] = fourth_correction + 31'(1 << 14);

  pd_sum #(.WIDTH(31), .ROWS(17), .SEGMENTS(2), .LIVE(FOURTH_LIVE[17*31-1:0]), .LOW(15)) u_fourth_sum (
    .clk (clk),
    .rows(fourth_rows),
    .sum (fourth_sum)
  );

  // Third order, Q1.14, cycles 3 and 4
  logic [26:0] cube_rows_i [13];
  logic [26:0] cube_rows_q [13];
  logic [26:0] cube_correction_i;
  logic [26:0] cube_correction_q;
  logic [26:11] cube_sum_i;
  logic [26:11] cube_sum_q;
  logic [15:0] cube_i;
  logic [15:0] cube_q;

  pd_partial #(.A_WIDTH(16), .B_WIDTH(12), .A_SIGNED(1'b0), .B_SIGNED(1'b1), .WIDTH(27)) u_cube_i (
    .a         (power),
    .b         (x_i_d[2]),
    .rows      (cube_rows_i[0:11]),
    .correction(cube_correction_i)
  );

  pd_partial #(.A_WIDTH(16), .B_WIDTH(12), .A_SIGNED(1'b0), .B_SIGNED(1'b1), .WIDTH(27)) u_cube_q (
    .a         (power),
    .b         (x_q_d[2]),
    .rows      (cube_rows_q[0:11]),
    .correction(cube_correction_q)
  );

  assign cube_rows_i[12] = cube_correction_i + 27'(1 << 10);
  assign cube_rows_q[12] = cube_correction_q + 27'(1 << 10);

  pd_sum #(.WIDTH(27), .ROWS(13), .SEGMENTS(2), .LIVE(PRODUCT_LIVE[13*27-1:0]), .LOW(11)) u_cube_sum_i (
    .clk (clk),
    .rows(cube_rows_i),
    .sum (cube_sum_i)
  );

  pd_sum #(.WIDTH(27), .ROWS(13), .SEGMENTS(2), .LIVE(PRODUCT_LIVE[13*27-1:0]), .LOW(11)) u_cube_sum_q (
    .clk (clk),
    .rows(cube_rows_q),
    .sum (cube_sum_q)
  );

  always_ff @(posedge clk) begin
    fourth <= fourth_sum;
    cube_i <= cube_sum_i;
    cube_q <= cube_sum_q;
    b3_i <= cube_i;
    b3_q <= cube_q;
  end

  // Fifth order, Q2.13, cycles 5 and 6
  logic [26:0] fifth_rows_i [13];
  logic [26:0] fifth_rows_q [13];
  logic [26:0] fifth_correction_i;
  logic [26:0] fifth_correction_q;
  logic [26:11] fifth_sum_i;
  logic [26:11] fifth_sum_q;

  pd_partial #(.A_WIDTH(16), .B_WIDTH(12), .A_SIGNED(1'b0), .B_SIGNED(1'b1), .WIDTH(27)) u_fifth_i (
    .a         (fourth),
    .b         (x_i_d[4]),
    .rows      (fifth_rows_i[0:11]),
    .correction(fifth_correction_i)
  );

  pd_partial #(.A_WIDTH(16), .B_WIDTH(12), .A_SIGNED(1'b0), .B_SIGNED(1'b1), .WIDTH(27)) u_fifth_q (
    .a         (fourth),
    .b         (x_q_d[4]),
    .rows      (fifth_rows_q[0:11]),
    .correction(fifth_correction_q)
  );

  assign fifth_rows_i[12] = fifth_correction_i + 27'(1 << 10);
  assign fifth_rows_q[12] = fifth_correction_q + 27'(1 << 10);

  pd_sum #(.WIDTH(27), .ROWS(13), .SEGMENTS(2), .LIVE(PRODUCT_LIVE[13*27-1:0]), .LOW(11)) u_fifth_sum_i (
    .clk (clk),
    .rows(fifth_rows_i),
    .sum (fifth_sum_i)
  );

  pd_sum #(.WIDTH(27), .ROWS(13), .SEGMENTS(2), .LIVE(PRODUCT_LIVE[13*27-1:0]), .LOW(11)) u_fifth_sum_q (
    .clk (clk),
    .rows(fifth_rows_q),
    .sum (fifth_sum_q)
  );

  assign b1_i = x_i_d[5];
  assign b1_q = x_q_d[5];
  assign b5_i = fifth_sum_i;
  assign b5_q = fifth_sum_q;

endmodule
