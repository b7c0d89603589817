// Sequential miter of upd_ctrl against its mutant copy
module upd_ctrl_miter #(
  parameter int MEM_TAPS = 1,
  parameter int LANES    = 2,
  parameter bit HELPERS  = 1
) (
  input logic clk,
  input logic rst,
  input logic cancel,
  input logic start,
  input logic commit_pending,
  input logic sat_event,
  input logic recip_sat,
  input logic out_sat
);

  // Every output of upd_ctrl, packed in port order
  localparam int WIDTH = 41 + 17 * LANES;

  logic [WIDTH-1:0] design_ports;
  logic [WIDTH-1:0] mutant_ports;

  upd_ctrl #(.MEM_TAPS(MEM_TAPS), .LANES(LANES)) u_design (
    .clk           (clk),
    .rst           (rst),
    .cancel        (cancel),
    .start         (start),
    .commit_pending(commit_pending),
    .sat_event     (sat_event),
    .recip_sat     (recip_sat),
    .out_sat       (out_sat),
    .out_check     (design_ports[0]),
    .busy          (design_ports[1]),
    .fetch         (design_ports[2]),
    .fetch_fit     (design_ports[11:3]),
    .run           (design_ports[12]),
    .op            (design_ports[15:13]),
    .lane_valid    (design_ports[16 +: LANES]),
    .lane_write    (design_ports[16 + LANES +: LANES]),
    .first         (design_ports[16 + 2 * LANES]),
    .lane_row      (design_ports[17 + 2 * LANES +: 4 * LANES]),
    .lane_col      (design_ports[17 + 6 * LANES +: 4 * LANES]),
    .lane_entry    (design_ports[17 + 10 * LANES +: 6 * LANES]),
    .lane_conj     (design_ports[17 + 16 * LANES +: LANES]),
    .out_index     (design_ports[17 + 17 * LANES +: 4]),
    .out_write     (design_ports[21 + 17 * LANES]),
    .out_last      (design_ports[22 + 17 * LANES]),
    .done          (design_ports[23 + 17 * LANES]),
    .invalid       (design_ports[24 + 17 * LANES]),
    .cycles        (design_ports[25 + 17 * LANES +: 16])
  );

  upd_ctrl_mutant #(.MEM_TAPS(MEM_TAPS), .LANES(LANES)) u_mutant (
    .clk           (clk),
    .rst           (rst),
    .cancel        (cancel),
    .start         (start),
    .commit_pending(commit_pending),
    .sat_event     (sat_event),
    .recip_sat     (recip_sat),
    .out_sat       (out_sat),
    .out_check     (mutant_ports[0]),
    .busy          (mutant_ports[1]),
    .fetch         (mutant_ports[2]),
    .fetch_fit     (mutant_ports[11:3]),
    .run           (mutant_ports[12]),
    .op            (mutant_ports[15:13]),
    .lane_valid    (mutant_ports[16 +: LANES]),
    .lane_write    (mutant_ports[16 + LANES +: LANES]),
    .first         (mutant_ports[16 + 2 * LANES]),
    .lane_row      (mutant_ports[17 + 2 * LANES +: 4 * LANES]),
    .lane_col      (mutant_ports[17 + 6 * LANES +: 4 * LANES]),
    .lane_entry    (mutant_ports[17 + 10 * LANES +: 6 * LANES]),
    .lane_conj     (mutant_ports[17 + 16 * LANES +: LANES]),
    .out_index     (mutant_ports[17 + 17 * LANES +: 4]),
    .out_write     (mutant_ports[21 + 17 * LANES]),
    .out_last      (mutant_ports[22 + 17 * LANES]),
    .done          (mutant_ports[23 + 17 * LANES]),
    .invalid       (mutant_ports[24 + 17 * LANES]),
    .cycles        (mutant_ports[25 + 17 * LANES +: 16])
  );

  // Both copies start from one common, otherwise arbitrary state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // IDLE and FINISH are the first and the last code of the state type
  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] FINISH = 3'd7;

  logic registers_equal;
  logic sticky_equal;

  assign registers_equal = u_design.state == u_mutant.state && u_design.tick == u_mutant.tick &&
                           u_design.fit == u_mutant.fit && u_design.col == u_mutant.col &&
                           u_design.round == u_mutant.round && u_design.cycle_count == u_mutant.cycle_count &&
                           u_design.recip_check == u_mutant.recip_check;
  assign sticky_equal    = u_design.invalid_sticky == u_mutant.invalid_sticky;

  // The claim is the equality of the ports. The helper assertions make it inductive: every register pairs
  // up, except that the flags may differ in IDLE and FINISH, where nothing reads them.
  always_comb begin
    if (!started) begin
      assume (registers_equal && sticky_equal && design_ports == mutant_ports);
    end
    assert (design_ports == mutant_ports);
    if (HELPERS) begin
      assert (registers_equal);
      assert (sticky_equal || u_design.state == IDLE || u_design.state == FINISH);
    end
  end

endmodule
