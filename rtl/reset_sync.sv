// Two-flop reset synchronizer that asserts and releases on clk
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  // The scan flow excludes these two flops by name, so keep it stable
  logic [1:0] sync;

  always_ff @(posedge clk) begin
    sync <= {sync[0], ~rst_n_in};
  end

  assign rst = sync[1];

endmodule
