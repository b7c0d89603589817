// Pipelined carry-save sum of many rows.
// Levels of 3:2 compressors take the rows down to two, which a carry-propagate adder joins, and the sum wraps
// modulo 2^WIDTH. The levels are cut into SEGMENTS register stages. The last gets three levels, or two when it
// also holds the adder, and the earlier ones share the rest, the first taking any extra level. LIVE marks the
// input bits that can be non-zero (row r in bits [r*WIDTH +: WIDTH]), which for a constant row are its ones.
// A register stage holds only the bits that can still be non-zero there and can reach the sum, which leaves
// from bit LOW up.
module pd_sum #(
  parameter int                    WIDTH          = 33,
  parameter int                    ROWS           = 16,
  parameter int                    SEGMENTS       = 2,
  parameter bit                    FINAL_REGISTER = 1'b0,
  parameter logic [ROWS*WIDTH-1:0] LIVE           = '1,
  parameter int                    LOW            = 0
) (
  input  logic               clk,
  input  logic [WIDTH-1:0]   rows [ROWS],
  output logic [WIDTH-1:LOW] sum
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

  // Bits of a register stage that can reach the sum from bit LOW up. The bits below column k never carry into
  // column k when their largest possible total is below 2^k, so those columns are left out.
  function automatic logic [ROWS*WIDTH-1:0] reach_low(logic [ROWS*WIDTH-1:0] live);
    logic [ROWS*WIDTH-1:0] kept;
    int                    total;
    int                    dropped;
    total = 0;
    dropped = 0;
    for (int b = 0; b < LOW; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        total = total + (int'(live[r*WIDTH+b]) << b);
      end
      if (total < (1 << (b + 1))) begin
        dropped = b + 1;
      end
    end
    kept = live;
    for (int r = 0; r < ROWS; r++) begin
      for (int b = 0; b < dropped; b++) begin
        kept[r*WIDTH+b] = 1'b0;
      end
    end
    return kept;
  endfunction

  // Bits that can be non-zero after some levels: a sum bit where any input can be, a carry where two can, and
  // at a register stage only the bits that reach the sum
  function automatic logic [ROWS*WIDTH-1:0] live_after(int levels);
    logic [ROWS*WIDTH-1:0] current;
    logic [ROWS*WIDTH-1:0] next;
    logic                  x;
    logic                  y;
    logic                  z;
    int                    count;
    int                    groups;
    current = LIVE;
    count = ROWS;
    if (registered(0)) begin
      current = reach_low(current);
    end
    for (int l = 0; l < levels; l++) begin
      next = (ROWS*WIDTH)'(0);
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        for (int b = 0; b < WIDTH; b++) begin
          x = current[3*g*WIDTH+b];
          y = current[(3*g+1)*WIDTH+b];
          z = current[(3*g+2)*WIDTH+b];
          next[2*g*WIDTH+b] = x | y | z;
          if (b + 1 < WIDTH) begin
            next[(2*g+1)*WIDTH+b+1] = (x & y) | (x & z) | (y & z);
          end
        end
      end
      for (int r = 0; r < count % 3; r++) begin
        next[(2*groups+r)*WIDTH +: WIDTH] = current[(3*groups+r)*WIDTH +: WIDTH];
      end
      current = next;
      count = count - groups;
      if (registered(l + 1)) begin
        current = reach_low(current);
      end
    end
    return current;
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
      localparam logic [ROWS*WIDTH-1:0] HELD = live_after(l);

      for (genvar r = 0; r < COUNT; r++) begin : g_row
        for (genvar b = 0; b < WIDTH; b++) begin : g_bit
          if (HELD[r*WIDTH+b]) begin : g_flop
            logic held;

            always_ff @(posedge clk) begin
              held <= result[r][b];
            end

            assign operand[r][b] = held;
          end else begin : g_zero
            assign operand[r][b] = 1'b0;
          end
        end
      end
    end else begin : g_wire
      assign operand = result;
    end
  end

  logic [WIDTH-1:0] total;

  assign total = g_level[LEVELS].operand[0] + g_level[LEVELS].operand[1];
  assign sum   = total[WIDTH-1:LOW];

endmodule
