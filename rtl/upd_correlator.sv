// Early-late correlator of the update engine.
// C sums Re{conj(z(n-4)) y(n) - conj(z(n)) y(n-4)} over the fits, two products a fit, and E sums |z(n)|^2.
// C is zero at zero delay error for any window. A negative C means that the feedback window is early, so
// the step asks for later feedback (+1), and no step is taken while |C| 2^DEAD_ZONE_SHIFT is at most E.
module upd_correlator #(
  parameter int DEAD_ZONE_SHIFT = 16
) (
  input  logic               clk,
  input  logic               clear,
  input  logic               corr_valid,
  input  logic signed [33:0] corr_value,
  input  logic               energy_valid,
  input  logic [31:0]        energy_value,
  output logic [1:0]         step
);

  logic signed [43:0] corr;
  logic [40:0]        energy;

  always_ff @(posedge clk) begin
    if (clear) begin
      corr   <= '0;
      energy <= '0;
    end else begin
      if (corr_valid) begin
        corr <= corr + 44'(corr_value);
      end
      if (energy_valid) begin
        energy <= energy + 41'(energy_value);
      end
    end
  end

  // Decision
  logic [42:0] magnitude;
  logic        dead;

  assign magnitude = corr[43] ? 43'(-corr) : 43'(corr);
  assign dead    = {magnitude, DEAD_ZONE_SHIFT'(0)} <= (43 + DEAD_ZONE_SHIFT)'(energy);

  always_ff @(posedge clk) begin
    if (dead) begin
      step <= 2'b00;
    end else if (corr[43]) begin
      step <= 2'b01;
    end else begin
      step <= 2'b11;
    end
  end

endmodule
