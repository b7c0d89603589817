// One output component of the predistorter: the sum of 6 MEM_TAPS real products and the rounding constant.
// Every product's partial-product rows go into a single carry-save tree, which takes three register stages,
// and a carry-propagate adder in a fourth stage gives the registered sum. A products are coef_a times the
// a basis components, B products coef_b times the b components. The products of each order are aligned to
// 26 fraction bits, and the constant adds half an LSB of the 11-bit output fraction. The sum leaves from
// bit LOW up.
module pd_product_tree #(
  parameter int MEM_TAPS     = 2,
  parameter int COEF_B_WIDTH = 14,
  parameter int WIDTH        = 33,
  parameter int LOW          = 0
) (
  input  logic                                   clk,
  input  logic [MEM_TAPS-1:0][11:0]              b1_a,
  input  logic [MEM_TAPS-1:0][15:0]              b3_a,
  input  logic [MEM_TAPS-1:0][15:0]              b5_a,
  input  logic [MEM_TAPS-1:0][11:0]              b1_b,
  input  logic [MEM_TAPS-1:0][15:0]              b3_b,
  input  logic [MEM_TAPS-1:0][15:0]              b5_b,
  input  logic [3*MEM_TAPS-1:0][13:0]            coef_a,
  input  logic [3*MEM_TAPS-1:0][COEF_B_WIDTH-1:0] coef_b,
  output logic [WIDTH-1:LOW]                     sum
);

  localparam int PRODUCTS = 3 * MEM_TAPS;
  localparam int PAIR_ROWS = 14 + COEF_B_WIDTH;
  localparam int ROWS = PRODUCTS * PAIR_ROWS + 1;

  // Bits that a row can set. Each partial-product row covers the width of its basis component, and the
  // constant row sets only its ones: the rounding half less the weight of every bit that pd_partial inverts
  // (the sign bit of exactly one operand).
  function automatic logic [ROWS*WIDTH-1:0] live_rows();
    logic [ROWS*WIDTH-1:0] live;
    logic [WIDTH-1:0]      constant;
    int                    order;
    int                    span;
    int                    shift;
    int                    place;
    bit                    sign_row;
    live = (ROWS*WIDTH)'(0);
    constant = WIDTH'(1 << 14);
    for (int t = 0; t < PRODUCTS; t++) begin
      order = t % 3;
      span = order == 0 ? 12 : 16;
      shift = order == 0 ? 3 : order - 1;
      for (int j = 0; j < PAIR_ROWS; j++) begin
        sign_row = j == 13 || j == PAIR_ROWS - 1;
        for (int i = 0; i < span; i++) begin
          place = (j < 14 ? j : j - 14) + shift + i;
          if (place < WIDTH) begin
            live[(t*PAIR_ROWS+j)*WIDTH+place] = 1'b1;
            if ((i == span - 1) != sign_row) begin
              constant = constant - (WIDTH'(1) << place);
            end
          end
        end
      end
    end
    live[(ROWS-1)*WIDTH +: WIDTH] = constant;
    return live;
  endfunction

  logic [WIDTH-1:0] rows [ROWS];
  logic [WIDTH-1:0] correction [2*PRODUCTS];
  logic [WIDTH-1:0] correction_total [2*PRODUCTS+1];

  // Partial products
  for (genvar t = 0; t < PRODUCTS; t++) begin : g_product
    localparam int TAP = t / 3;
    localparam int ORDER = t % 3;
    localparam int BASE = t * PAIR_ROWS;

    if (ORDER == 0) begin : g_first
      pd_partial #(.A_WIDTH(12), .B_WIDTH(14), .SHIFT(3), .WIDTH(WIDTH)) u_a (
        .a         (b1_a[TAP]),
        .b         (coef_a[t]),
        .rows      (rows[BASE +: 14]),
        .correction(correction[2*t])
      );

      pd_partial #(.A_WIDTH(12), .B_WIDTH(COEF_B_WIDTH), .SHIFT(3), .WIDTH(WIDTH)) u_b (
        .a         (b1_b[TAP]),
        .b         (coef_b[t]),
        .rows      (rows[BASE+14 +: COEF_B_WIDTH]),
        .correction(correction[2*t+1])
      );
    end else begin : g_higher
      localparam int SHIFT = ORDER == 1 ? 0 : 1;

      pd_partial #(.A_WIDTH(16), .B_WIDTH(14), .SHIFT(SHIFT), .WIDTH(WIDTH)) u_a (
        .a         (ORDER == 1 ? b3_a[TAP] : b5_a[TAP]),
        .b         (coef_a[t]),
        .rows      (rows[BASE +: 14]),
        .correction(correction[2*t])
      );

      pd_partial #(.A_WIDTH(16), .B_WIDTH(COEF_B_WIDTH), .SHIFT(SHIFT), .WIDTH(WIDTH)) u_b (
        .a         (ORDER == 1 ? b3_b[TAP] : b5_b[TAP]),
        .b         (coef_b[t]),
        .rows      (rows[BASE+14 +: COEF_B_WIDTH]),
        .correction(correction[2*t+1])
      );
    end
  end

  // Constant row, folded at synthesis
  assign correction_total[0] = WIDTH'(1 << 14);

  for (genvar p = 0; p < 2 * PRODUCTS; p++) begin : g_correction
    assign correction_total[p+1] = correction_total[p] + correction[p];
  end

  assign rows[ROWS-1] = correction_total[2*PRODUCTS];

  // Reduction and adder
  logic [WIDTH-1:LOW] total;

  pd_sum #(
    .WIDTH         (WIDTH),
    .ROWS          (ROWS),
    .SEGMENTS      (3),
    .FINAL_REGISTER(1'b1),
    .LIVE          (live_rows()),
    .LOW           (LOW)
  ) u_sum (
    .clk (clk),
    .rows(rows),
    .sum (total)
  );

  always_ff @(posedge clk) begin
    sum <= total;
  end

endmodule
