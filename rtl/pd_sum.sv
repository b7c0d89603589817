// Pipelined carry-save sum of many rows.
// Rows are reduced by levels of 3:2 compressors, each level taking three rows to two, until two rows remain,
// which a carry-propagate adder joins. The levels are cut into SEGMENTS register stages. The last stage gets
// three levels, or two when it also holds the adder (no FINAL_REGISTER), and the earlier ones share the
// rest, the first getting any extra level. The sum is combinational and wraps modulo 2^WIDTH.
module pd_sum #(
  parameter int WIDTH          = 33,
  parameter int ROWS           = 16,
  parameter int SEGMENTS       = 2,
  parameter bit FINAL_REGISTER = 1'b0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int total_levels();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = total_levels();
  localparam int LAST_MOST = FINAL_REGISTER ? 3 : 2;
  localparam int LAST = LEVELS < LAST_MOST ? LEVELS : LAST_MOST;

  // Level after which a segment ends
  function automatic int segment_end(int segment);
    int rest;
    int end_level;
    rest = LEVELS - LAST;
    end_level = 0;
    for (int k = 0; k <= segment; k++) begin
      if (k == SEGMENTS - 1) begin
        end_level = LEVELS;
      end else begin
        end_level = end_level + rest / (SEGMENTS - 1) + ((k < rest % (SEGMENTS - 1)) ? 1 : 0);
      end
    end
    return end_level;
  endfunction

  function automatic bit registered(int level);
    bit found;
    found = 1'b0;
    for (int k = 0; k < SEGMENTS - 1; k++) begin
      if (segment_end(k) == level) begin
        found = 1'b1;
      end
    end
    if (FINAL_REGISTER && level == LEVELS) begin
      found = 1'b1;
    end
    return found;
  endfunction

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    logic [WIDTH-1:0] result  [COUNT];
    logic [WIDTH-1:0] operand [COUNT];

    if (l == 0) begin : g_input
      assign result = rows;
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(l - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-1:0] majority;

        assign x = g_level[l-1].operand[3*g];
        assign y = g_level[l-1].operand[3*g+1];
        assign z = g_level[l-1].operand[3*g+2];
        assign majority = (x & y) | (x & z) | (y & z);
        assign result[2*g] = x ^ y ^ z;
        assign result[2*g+1] = majority << 1;
      end

      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : g_pass
        assign result[2*GROUPS+r] = g_level[l-1].operand[3*GROUPS+r];
      end
    end

    if (registered(l)) begin : g_register
      always_ff @(posedge clk) begin
        operand <= result;
      end
    end else begin : g_wire
      assign operand = result;
    end
  end

  assign sum = g_level[LEVELS].operand[0] + g_level[LEVELS].operand[1];

endmodule
