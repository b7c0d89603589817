// Staged and active coefficient banks of the predistorter, with the commit and the swap.
// The staged bank takes single-entry writes. A commit arms the swap, which copies the whole staged bank,
// coefficients and tap delays together, into the active bank in the first cycle in which idle is high.
module pd_bank #(
  parameter int MEM_TAPS = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     bank_we,
  input  logic [3:0]               bank_addr,
  input  logic [31:0]              bank_wdata,
  input  logic                     commit_set,
  input  logic                     cancel,
  input  logic                     idle,
  output logic                     commit_pending,
  output logic                     swap_done,
  input  logic [3:0]               bank_raddr,
  input  logic                     bank_sel,
  output logic [31:0]              bank_rdata,
  output logic [28*3*MEM_TAPS-1:0] active_coefs,
  output logic [4*MEM_TAPS-1:0]    active_delays
);

  localparam int COEFS = 3 * MEM_TAPS;
  localparam logic [3:0] DELAY_ADDRESS = 4'd15;

  function automatic logic [28*COEFS-1:0] identity_coefs();
    logic [28*COEFS-1:0] coefs;
    coefs = '0;
    coefs[13:0] = 14'd4096;
    return coefs;
  endfunction

  function automatic logic [4*MEM_TAPS-1:0] identity_delays();
    logic [4*MEM_TAPS-1:0] delays;
    for (int m = 0; m < MEM_TAPS; m++) begin
      delays[4*m +: 4] = 4'(m);
    end
    return delays;
  endfunction

  logic [28*COEFS-1:0]  staged_coefs;
  logic [4*MEM_TAPS-1:0] staged_delays;
  logic                  swap;

  // Staged bank
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_coefs <= identity_coefs();
      staged_delays <= identity_delays();
    end else if (bank_we) begin
      for (int i = 0; i < COEFS; i++) begin
        if (bank_addr == 4'(i)) begin
          staged_coefs[28*i +: 28] <= {bank_wdata[29:16], bank_wdata[13:0]};
        end
      end
      if (bank_addr == DELAY_ADDRESS) begin
        for (int m = 0; m < MEM_TAPS; m++) begin
          staged_delays[4*m +: 4] <= bank_wdata[8*m +: 4];
        end
      end
    end
  end

  // Commit and swap. A cancel (functional ECO of release 1.2) disarms the swap at its edge: a swap that would
  // happen at that edge does not, and a commit_set in the cancel's cycle arms nothing.
  assign swap = commit_pending && idle && !cancel;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_coefs <= identity_coefs();
      active_delays <= identity_delays();
      commit_pending <= 1'b0;
      swap_done <= 1'b0;
    end else begin
      if (swap) begin
        active_coefs <= staged_coefs;
        active_delays <= staged_delays;
      end
      commit_pending <= ((commit_pending && !swap) || commit_set) && !cancel;
      swap_done <= swap;
    end
  end

  // Read port
  logic [28*COEFS-1:0]  read_coefs;
  logic [4*MEM_TAPS-1:0] read_delays;

  assign read_coefs = bank_sel ? active_coefs : staged_coefs;
  assign read_delays = bank_sel ? active_delays : staged_delays;

  always_comb begin
    bank_rdata = '0;
    for (int i = 0; i < COEFS; i++) begin
      if (bank_raddr == 4'(i)) begin
        bank_rdata[29:16] = read_coefs[28*i+14 +: 14];
        bank_rdata[13:0] = read_coefs[28*i +: 14];
      end
    end
    if (bank_raddr == DELAY_ADDRESS) begin
      for (int m = 0; m < MEM_TAPS; m++) begin
        bank_rdata[8*m +: 4] = read_delays[4*m +: 4];
      end
    end
  end

endmodule
