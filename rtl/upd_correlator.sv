// Delay detector sums and decision of the update engine.
// Changed after RTL freeze for the review's finding on delay steering: C now sums the active coefficients'
// error against tx(n+64) - tx(n-64), E sums |tx(n)|^2 and F the tap-0 feedback power over the same fits.
// A positive C means that the feedback lags, so the step asks for a larger alignment (+1). No step is taken
// while |C| 2^DEAD_ZONE_SHIFT is at most E or F 2^FEEDBACK_SHIFT is below E.
module upd_correlator #(
  parameter int DEAD_ZONE_SHIFT = 11,
  parameter int FEEDBACK_SHIFT  = 19
) (
  input  logic               clk,
  input  logic               clear,
  input  logic               corr_valid,
  input  logic signed [35:0] corr_value,
  input  logic               energy_valid,
  input  logic [31:0]        energy_value,
  input  logic               feedback_valid,
  input  logic [17:0]        feedback_value,
  output logic [1:0]         step
);

  logic signed [44:0] corr;
  logic [39:0]        energy;
  logic [26:0]        feedback;

  always_ff @(posedge clk) begin
    if (clear) begin
      corr     <= '0;
      energy   <= '0;
      feedback <= '0;
    end else begin
      if (corr_valid) begin
        corr <= corr + 45'(corr_value);
      end
      if (energy_valid) begin
        energy <= energy + 40'(energy_value);
      end
      if (feedback_valid) begin
        feedback <= feedback + 27'(feedback_value);
      end
    end
  end

  // Decision
  logic [43:0] magnitude;
  logic        dead;
  logic        quiet;

  assign magnitude = corr[44] ? 44'(-corr) : 44'(corr);
  assign dead      = {magnitude, DEAD_ZONE_SHIFT'(0)} <= (44 + DEAD_ZONE_SHIFT)'(energy);
  assign quiet     = {feedback, FEEDBACK_SHIFT'(0)} < (27 + FEEDBACK_SHIFT)'(energy);

  always_ff @(posedge clk) begin
    if (dead || quiet) begin
      step <= 2'b00;
    end else if (corr[44]) begin
      step <= 2'b11;
    end else begin
      step <= 2'b01;
    end
  end

endmodule
