// Partial-product rows of one product for a carry-save tree.
// Each bit of b selects a shifted copy of a. The bits that carry a negative weight (the sign bit of exactly
// one signed operand) are inverted, and their offset comes back in the constant correction row, so that no
// row needs sign extension.
module pd_partial #(
  parameter int A_WIDTH  = 16,
  parameter int B_WIDTH  = 14,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1,
  parameter int SHIFT    = 0,
  parameter int WIDTH    = 33
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]   rows [B_WIDTH],
  output logic [WIDTH-1:0]   correction
);

  function automatic bit negative(int i, int j);
    return (A_SIGNED && i == A_WIDTH - 1) != (B_SIGNED && j == B_WIDTH - 1);
  endfunction

  function automatic logic [WIDTH-1:0] inverted_weight();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < B_WIDTH; j++) begin
      for (int i = 0; i < A_WIDTH; i++) begin
        if (negative(i, j) && i + j + SHIFT < WIDTH) begin
          total = total - (WIDTH'(1) << (i + j + SHIFT));
        end
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = inverted_weight();

  assign correction = CORRECTION;

  for (genvar j = 0; j < B_WIDTH; j++) begin : g_row
    logic [A_WIDTH-1:0] bits;
    logic [A_WIDTH+B_WIDTH+SHIFT-1:0] placed;

    for (genvar i = 0; i < A_WIDTH; i++) begin : g_bit
      if (negative(i, j)) begin : g_inverted
        assign bits[i] = ~(a[i] & b[j]);
      end else begin : g_plain
        assign bits[i] = a[i] & b[j];
      end
    end

    assign placed = (A_WIDTH+B_WIDTH+SHIFT)'(bits) << (j + SHIFT);
    assign rows[j] = WIDTH'(placed);
  end

endmodule
