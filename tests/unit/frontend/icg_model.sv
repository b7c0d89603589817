// Behavioural clock gate for the unit benches, with the wrapper's ports
module icg (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic open_q;

  always_latch begin
    if (!clk) begin
      open_q = en | test_en;
    end
  end

  assign gclk = clk & open_q;

endmodule
