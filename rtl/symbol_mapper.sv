// Symbol mapper that unpacks bytes into Gray-coded QPSK or 16-QAM symbols and frames the packets.
// A free-running 256-cycle phase counter times one symbol slot a period (phase 1, strobe at phase 2), and
// a packet's first byte is taken only at phase 0 while idle, so the chain delay from that handshake is
// fixed. A holding register takes the next byte while the current one is sent. After the last byte come
// tagged tail symbols and untagged gap symbols, and the post-reset flush is a gap of 16 symbols.
module symbol_mapper (
  input  logic        clk,
  input  logic        rst,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [7:0]  sym_data,
  input  logic        sym_last,
  input  logic        cfg_mod16,
  output logic        out_stb,
  output logic [23:0] out_data,
  output logic        out_tag,
  output logic        underrun
);

  localparam logic signed [11:0] QPSK_LEVEL = 12'sd483;
  localparam logic signed [11:0] QAM_INNER  = 12'sd216;
  localparam logic signed [11:0] QAM_OUTER  = 12'sd648;

  // The flush counts a gap from 0, a packet's gap and tail from GUARD_START, both up to 15
  localparam logic [3:0] GUARD_START = 4'd12;

  typedef enum logic [1:0] {
    GAP  = 2'd0,
    IDLE = 2'd1,
    DATA = 2'd2,
    TAIL = 2'd3
  } mode_t;

  function automatic logic signed [11:0] qam_level(input logic [1:0] bits);
    case (bits)
      2'b00:   return -QAM_OUTER;
      2'b01:   return -QAM_INNER;
      2'b11:   return QAM_INNER;
      default: return QAM_OUTER;
    endcase
  endfunction

  // Control state
  logic [7:0] phase;
  mode_t      mode;
  logic [3:0] count;
  logic       mod16;
  logic       last_seen;
  logic       hold_full;
  logic [2:0] cur_left;
  logic       ready_q;

  // Byte registers
  logic [7:0] hold;
  logic [5:0] cur;

  // Next state
  mode_t       mode_n;
  logic [3:0]  count_n;
  logic        mod16_n;
  logic        last_seen_n;
  logic        hold_full_n;
  logic [2:0]  cur_left_n;
  logic        ready_n;
  logic        emit_data;
  logic        emit_tag;
  logic        missing;

  logic        handshake;
  logic        slot;
  logic        have_cur;
  logic [7:0]  source;
  logic [2:0]  per_byte;
  logic        last_symbol;
  logic [11:0] sym_i;
  logic [11:0] sym_q;

  assign sym_ready = ready_q & ~rst;
  assign handshake = sym_valid & sym_ready;
  assign slot      = (phase == 8'd1);
  assign have_cur  = (cur_left != 3'd0);
  assign source    = have_cur ? {2'd0, cur} : hold;
  assign per_byte  = mod16 ? 3'd2 : 3'd4;

  // The last symbol of a packet leaves the current byte while the holding register is empty
  assign last_symbol = have_cur & (cur_left == 3'd1) & last_seen & ~hold_full;

  always_comb begin
    mode_n      = mode;
    count_n     = count;
    mod16_n     = mod16;
    last_seen_n = last_seen;
    hold_full_n = hold_full;
    cur_left_n  = cur_left;
    emit_data   = 1'b0;
    emit_tag    = 1'b0;
    missing     = 1'b0;

    // Byte intake
    if (handshake) begin
      hold_full_n = 1'b1;
      last_seen_n = sym_last;
      if (mode == IDLE) begin
        mode_n  = DATA;
        mod16_n = cfg_mod16;
      end
    end

    // Symbol slot
    if (slot) begin
      case (mode)
        GAP: begin
          count_n = count + 4'd1;
          if (count == 4'd15) begin
            mode_n = IDLE;
          end
        end
        DATA: begin
          emit_tag = 1'b1;
          if (have_cur | hold_full) begin
            emit_data  = 1'b1;
            cur_left_n = (have_cur ? cur_left : per_byte) - 3'd1;
            if (!have_cur) begin
              hold_full_n = 1'b0;
            end
            if (last_symbol) begin
              mode_n  = TAIL;
              count_n = GUARD_START;
            end
          end else begin
            missing = 1'b1;
          end
        end
        TAIL: begin
          emit_tag = 1'b1;
          count_n  = count + 4'd1;
          if (count == 4'd15) begin
            mode_n  = GAP;
            count_n = GUARD_START;
          end
        end
        default: begin
        end
      endcase
    end

    // Ready for a first byte at phase 0 while idle, or for the next byte while the holding register is empty
    ready_n = ((mode_n == IDLE) & (phase == 8'd255))
            | ((mode_n == DATA) & ~last_seen_n & ~hold_full_n);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase     <= '0;
      mode      <= GAP;
      count     <= '0;
      mod16     <= 1'b0;
      last_seen <= 1'b0;
      hold_full <= 1'b0;
      cur_left  <= '0;
      ready_q   <= 1'b0;
      out_stb   <= 1'b0;
      out_tag   <= 1'b0;
      underrun  <= 1'b0;
    end else begin
      phase     <= phase + 8'd1;
      mode      <= mode_n;
      count     <= count_n;
      mod16     <= mod16_n;
      last_seen <= last_seen_n;
      hold_full <= hold_full_n;
      cur_left  <= cur_left_n;
      ready_q   <= ready_n;
      out_stb   <= slot;
      if (slot) begin
        out_tag <= emit_tag;
      end
      underrun  <= missing;
    end
  end

  // Gray mapping
  always_comb begin
    if (mod16) begin
      sym_i = qam_level(source[1:0]);
      sym_q = qam_level(source[3:2]);
    end else begin
      sym_i = source[0] ? QPSK_LEVEL : -QPSK_LEVEL;
      sym_q = source[1] ? QPSK_LEVEL : -QPSK_LEVEL;
    end
  end

  // Byte and symbol registers
  always_ff @(posedge clk) begin
    if (handshake) begin
      hold <= sym_data;
    end
    if (slot & emit_data) begin
      cur <= mod16 ? {2'd0, source[7:4]} : source[7:2];
    end
    if (slot) begin
      out_data <= emit_data ? {sym_q, sym_i} : 24'd0;
    end
  end

endmodule
