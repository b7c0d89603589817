// Halfband interpolator by two with both polyphase branches built in parallel.
// The even output is a symmetric FIR over the input history in shift-and-add form, and the odd output is
// the center tap itself. The FIR pipeline runs on every clock and its result is taken while the history
// holds still, so only the history loads on in_stb. STAGE 5 selects the 11-tap set, STAGE 6 the 7-tap set.
module halfband_parallel #(
  parameter int IN_PERIOD = 4,
  parameter int STAGE     = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_stb,
  input  logic [23:0] in_data,
  input  logic        in_tag,
  output logic        out_stb,
  output logic [23:0] out_data,
  output logic        out_tag
);

  localparam int HALF       = (STAGE == 5) ? 3 : 2;
  localparam int TAPS       = 2 * HALF;
  localparam int FIR_STAGES = (STAGE == 5) ? 3 : 2;
  localparam int LATENCY    = FIR_STAGES + 2;
  localparam int GAP        = IN_PERIOD / 2;
  localparam int STROBES    = LATENCY - 1 + GAP;

  // History positions read at the two output slots. The history moves on between the input strobe and
  // the later slot, so each position counts the strobes that came in the meantime.
  localparam int CENTER     = HALF - 1 + (LATENCY - 2 + GAP) / IN_PERIOD;
  localparam int TAG_FIR    = HALF + (LATENCY - 2) / IN_PERIOD;
  localparam int TAG_DEPTH  = ((TAG_FIR > CENTER) ? TAG_FIR : CENTER) + 1;

  function automatic logic signed [11:0] saturate(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'sd2047;
    end else if (value < -13'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // Output slots
  logic [STROBES:1] stb_delay;
  logic             fir_slot;
  logic             center_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      stb_delay <= '0;
    end else begin
      stb_delay <= {stb_delay[STROBES-1:1], in_stb};
    end
  end

  assign fir_slot    = stb_delay[LATENCY-1];
  assign center_slot = stb_delay[STROBES];

  // Input history
  logic [23:0]          history [TAPS];
  logic [TAG_DEPTH-1:0] tag_history;

  always_ff @(posedge clk) begin
    if (in_stb) begin
      history[0] <= in_data;
      for (int k = 1; k < TAPS; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_history <= '0;
    end else if (in_stb) begin
      tag_history <= {tag_history[TAG_DEPTH-2:0], in_tag};
    end
  end

  // Strobe and tag
  always_ff @(posedge clk) begin
    if (rst) begin
      out_stb <= 1'b0;
      out_tag <= 1'b0;
    end else begin
      out_stb <= fir_slot | center_slot;
      if (fir_slot) begin
        out_tag <= tag_history[TAG_FIR];
      end else if (center_slot) begin
        out_tag <= tag_history[CENTER];
      end
    end
  end

  // Filter for I and Q
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [11:0] tap [TAPS];
    logic signed [11:0] fir;

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      assign tap[k] = history[k][12*part +: 12];
    end

    if (STAGE == 5) begin : g_long
      // (3 a - 25 b + 150 c) / 256 with a, b, c the outer, middle and inner tap pairs
      logic signed [12:0] pair_outer;
      logic signed [12:0] pair_middle;
      logic signed [12:0] pair_inner;
      logic signed [17:0] outer_sum;
      logic signed [17:1] part_outer;
      logic signed [20:1] part_inner;
      logic signed [12:0] total;

      always_ff @(posedge clk) begin
        pair_outer  <= 13'(tap[0]) + 13'(tap[5]);
        pair_middle <= 13'(tap[1]) + 13'(tap[4]);
        pair_inner  <= 13'(tap[2]) + 13'(tap[3]);
      end

      // Rounding half goes in with the outer part. 150 c is even, so bit 0 of the outer part never carries into
      // the result, and both registers keep their bits from 1 up (75 c = 64 c + 8 c + 2 c + c).
      assign outer_sum = (18'(pair_outer) <<< 2) - 18'(pair_outer)
                         - (18'(pair_middle) <<< 4) - (18'(pair_middle) <<< 3) - 18'(pair_middle)
                         + 18'sd128;

      always_ff @(posedge clk) begin
        part_outer <= 17'(outer_sum >>> 1);
        part_inner <= (20'(pair_inner) <<< 6) + (20'(pair_inner) <<< 3)
                      + (20'(pair_inner) <<< 1) + 20'(pair_inner);
      end

      always_ff @(posedge clk) begin
        total <= 13'((21'(part_outer) + 21'(part_inner)) >>> 7);
      end

      assign fir = saturate(total);
    end else begin : g_short
      // (9 b - a) / 16 with a and b the outer and inner tap pairs
      logic signed [12:0] pair_outer;
      logic signed [12:0] pair_inner;
      logic signed [12:0] total;

      always_ff @(posedge clk) begin
        pair_outer <= 13'(tap[0]) + 13'(tap[3]);
        pair_inner <= 13'(tap[1]) + 13'(tap[2]);
      end

      always_ff @(posedge clk) begin
        total <= 13'(((17'(pair_inner) <<< 3) + 17'(pair_inner) - 17'(pair_outer) + 17'sd8) >>> 4);
      end

      assign fir = saturate(total);
    end

    // Output register
    always_ff @(posedge clk) begin
      out_data[12*part +: 12] <= fir_slot ? fir : tap[CENTER];
    end
  end

endmodule
