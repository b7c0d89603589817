// Single-port 256 x 128 SRAM wrapper with its clock gated by access
module sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;

  icg u_gate (
    .clk    (clk),
    .en     (ce | rst),
    .test_en(scan_en),
    .gclk   (macro_clk)
  );

  // Scan shift toggles the gated clock, so the macro is disabled there to keep its contents
  fakeram_256x128 u_macro (
    .rd_out (rdata),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wdata),
    .clk    (macro_clk),
    .ce_in  (ce & ~scan_en)
  );

endmodule
