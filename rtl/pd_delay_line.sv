// Basis delay line and tap multiplexers.
// The line shifts once per sample strobe, so entry d holds the basis of the sample d strobes back. Each tap
// registers the entry at its delay in the cycle after the sample enters the line.
module pd_delay_line #(
  parameter int MEM_TAPS = 2,
  parameter int WIDTH    = 88
) (
  input  logic                               clk,
  input  logic                               shift,
  input  logic [WIDTH-1:0]                   basis,
  input  logic [4*MEM_TAPS-1:0]              delays,
  output logic [MEM_TAPS-1:0][WIDTH-1:0]     taps
);

  logic [WIDTH-1:0] line [16];

  always_ff @(posedge clk) begin
    if (shift) begin
      line[0] <= basis;
      for (int j = 1; j < 16; j++) begin
        line[j] <= line[j-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MEM_TAPS; m++) begin
      taps[m] <= line[delays[4*m +: 4]];
    end
  end

endmodule
