// Behavioural clock gate for the unit bench: a latch open while clk is low, and an AND.
module icg (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic enable;

  always_latch begin
    if (!clk) begin
      enable = en | test_en;
    end
  end

  assign gclk = clk & enable;

endmodule
