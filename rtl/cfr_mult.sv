// Two-stage multiplier shared by the steps of the clipping gain. The first stage forms the products of a
// with the low and high halves of b, and the second adds them with a bias and a sample and shifts the sum
// right by 0, 8, 10 or 11 bits, keeping WIDTH bits. The bias and sample arrive one cycle after the operands.
module cfr_mult #(
  parameter int A_WIDTH = 14,
  parameter int WIDTH   = 25
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [14:0]        b,
  input  logic signed [29:0]        bias,
  input  logic signed [11:0]        sample,
  input  logic [1:0]                shift,
  output logic [WIDTH-1:0]          product
);

  // Half products
  logic signed [A_WIDTH+6:0] low;
  logic signed [A_WIDTH+7:0] high;

  always_ff @(posedge clk) begin
    low  <= a * $signed({1'b0, b[6:0]});
    high <= a * $signed(b[14:7]);
  end

  // Sum and shift
  logic signed [29:0] sum;

  assign sum = (30'(high) <<< 7) + 30'(low) + bias + 30'(sample);

  always_ff @(posedge clk) begin
    case (shift)
      2'd0:    product <= WIDTH'(sum);
      2'd1:    product <= WIDTH'(sum >>> 8);
      2'd2:    product <= WIDTH'(sum >>> 10);
      default: product <= WIDTH'(sum >>> 11);
    endcase
  end

endmodule
