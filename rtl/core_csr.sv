// Core-side registers on core_clk, reached from axi_regs through the request handshake.
// A request is latched on its rising creq, decoded and executed in the next cycle, and answered with cack,
// which falls again once creq has fallen. Capture-window reads wait two more cycles for the capture port.
// The unit also keeps the sticky status, steps the feedback delay for the update engine and merges the
// engine's staged-bank writes with the firmware's.
module core_csr #(
  parameter int MEM_TAPS = 2
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         creq,
  input  logic         creq_we,
  input  logic [11:2]  creq_addr,
  input  logic [31:0]  creq_wdata,
  output logic         cack,
  output logic         cack_err,
  output logic [31:0]  cack_rdata,
  output logic [6:0]   sticky_status,

  input  logic         underrun,

  output logic         bank_we,
  output logic [3:0]   bank_addr,
  output logic [31:0]  bank_wdata,
  output logic         commit_set,
  input  logic         commit_pending,
  input  logic         swap_done,
  output logic [3:0]   bank_raddr,
  output logic         bank_sel,
  input  logic [31:0]  bank_rdata,
  input  logic         upd_bank_we,
  input  logic [3:0]   upd_bank_addr,
  input  logic [31:0]  upd_bank_wdata,
  input  logic         upd_commit_set,

  output logic         cap_start,
  output logic         cap_cancel,
  output logic         upd_cancel,
  input  logic         capturing,
  input  logic         cap_done,
  input  logic         cap_abort,
  output logic         fw_rd_en,
  output logic         fw_rd_stream,
  output logic [8:0]   fw_rd_word,
  input  logic [127:0] fw_rd_data,

  output logic [9:0]   fb_delay_d,
  output logic [5:0]   fb_delay_mu,

  output logic         upd_start,
  input  logic         updating,
  input  logic         upd_done,
  input  logic         upd_invalid,
  input  logic [15:0]  upd_cycles,
  input  logic         mu_step_valid,
  input  logic [1:0]   mu_step
);

  localparam logic [3:0] DELAYS_ENTRY = 4'd15;

  // Word addresses
  localparam logic [9:0] ADDR_CONTROL       = 10'h004;
  localparam logic [9:0] ADDR_STATUS        = 10'h005;
  localparam logic [9:0] ADDR_FB_DELAY      = 10'h007;
  localparam logic [9:0] ADDR_UPDATE_CYCLES = 10'h008;
  localparam logic [9:0] ADDR_CAPTURE_ADDR  = 10'h009;
  localparam logic [9:0] ADDR_STAGED_DELAYS = 10'h010;
  localparam logic [9:0] ADDR_ACTIVE_DELAYS = 10'h011;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    READ_ISSUE,
    READ_WAIT,
    READ_TAKE,
    ANSWER
  } state_t;

  state_t      state;
  logic        req_we;
  logic [11:2] req_addr;
  logic [29:16] req_wdata_high;
  logic [14:0] req_wdata_low;
  logic [31:0] req_wdata;

  logic        update_armed;
  logic [15:0] fb_delay;
  logic [8:0]  capture_word;
  logic        capture_stream;
  logic        fw_bank_we;
  logic        fw_commit;

  // Staged-bank interlock
  localparam int STAGED_WORDS = 3 * MEM_TAPS + 1;

  logic                    bank_by_engine;
  logic                    engine_write;
  logic                    update_wrote;
  logic                    stale_set;
  logic [STAGED_WORDS-1:0] staged_stale;
  logic [STAGED_WORDS-1:0] word_written;
  logic                    staged_partial;

  // Live state as firmware sees it
  logic update_due;
  logic busy_capturing;
  logic busy_updating;
  logic busy_commit;

  // capturing falls as cap_done rises, the engine starts two cycles later and the commit flag rises one
  // cycle after commit_set. Those cycles count as updating and as commit pending, so that no refused
  // request slips into the gap.
  assign update_due     = cap_done & update_armed;
  assign busy_capturing = capturing;
  assign busy_updating  = updating | upd_start | update_due;
  assign busy_commit    = commit_pending | commit_set;

  // Request latch
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      req_we         <= creq_we;
      req_addr       <= creq_addr;
      req_wdata_high <= creq_wdata[29:16];
      req_wdata_low  <= creq_wdata[14:0];
      bank_raddr     <= creq_addr[7] ? creq_addr[5:2] : DELAYS_ENTRY;
      bank_sel       <= creq_addr[7] ? creq_addr[6] : creq_addr[2];
    end
  end

  // No register field and no bank word uses bits 15, 30 and 31, so they are not kept.
  assign req_wdata = {2'b00, req_wdata_high, 1'b0, req_wdata_low};

  // Decode
  logic is_control;
  logic is_status;
  logic is_fb_delay;
  logic is_capture_addr;
  logic is_capture_data;
  logic is_staged;
  logic is_delays;
  logic is_coef;
  logic delays_equal;
  logic refused;
  logic do_write;
  logic do_capture_read;

  assign is_control      = (req_addr == ADDR_CONTROL);
  assign is_status       = (req_addr == ADDR_STATUS);
  assign is_fb_delay     = (req_addr == ADDR_FB_DELAY);
  assign is_capture_addr = (req_addr == ADDR_CAPTURE_ADDR);
  assign is_capture_data = (req_addr[11:4] == 8'h03);
  assign is_delays       = (req_addr == ADDR_STAGED_DELAYS) | (req_addr == ADDR_ACTIVE_DELAYS);
  assign is_coef         = req_addr[7];
  assign is_staged       = (req_addr == ADDR_STAGED_DELAYS) | (is_coef & ~req_addr[6]);

  always_comb begin
    case (MEM_TAPS)
      1:       delays_equal = 1'b0;
      2:       delays_equal = (req_wdata[3:0] == req_wdata[11:8]);
      default: delays_equal = (req_wdata[3:0] == req_wdata[11:8])
                            | (req_wdata[3:0] == req_wdata[19:16])
                            | (req_wdata[11:8] == req_wdata[19:16]);
    endcase
  end

  always_comb begin
    refused = 1'b0;
    if (req_we) begin
      // A write with CANCEL is never refused (functional ECO of release 1.2): the cancel acts first and leaves
      // no capture, no update and no pending swap, so its CAPTURE and COMMIT bits find nothing to refuse them.
      if (is_control)
        refused = ~req_wdata[3] & ((req_wdata[0] & (busy_capturing | busy_updating))
                                 | (req_wdata[2] & (busy_updating | busy_commit | staged_partial)));
      if (is_fb_delay)
        refused = busy_capturing | busy_updating;
      if (is_staged)
        refused = busy_updating | busy_commit | (is_delays & delays_equal);
    end else if (is_capture_data) begin
      refused = busy_capturing | busy_updating;
    end
  end

  assign do_write        = (state == EXECUTE) & req_we & ~refused;
  assign do_capture_read = (state == EXECUTE) & ~req_we & is_capture_data & ~refused;

  // Read data
  logic [31:0] read_data;
  logic [31:0] capture_lane;

  always_comb begin
    case (req_addr)
      ADDR_STATUS:        read_data = {17'd0, sticky_status, 3'd0, staged_partial, 1'b0, busy_commit, busy_updating,
                                       busy_capturing};
      ADDR_FB_DELAY:      read_data = {10'd0, fb_delay[5:0], 6'd0, fb_delay[15:6]};
      ADDR_UPDATE_CYCLES: read_data = {16'd0, upd_cycles};
      ADDR_CAPTURE_ADDR:  read_data = {19'd0, capture_stream, 3'd0, capture_word};
      default:            read_data = (is_delays | is_coef) ? bank_rdata : 32'd0;
    endcase
  end

  always_comb begin
    case (req_addr[3:2])
      2'd0:    capture_lane = fw_rd_data[31:0];
      2'd1:    capture_lane = fw_rd_data[63:32];
      2'd2:    capture_lane = fw_rd_data[95:64];
      default: capture_lane = fw_rd_data[127:96];
    endcase
  end

  // Request sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      cack  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (creq)
            state <= EXECUTE;
        end
        EXECUTE: begin
          state <= do_capture_read ? READ_ISSUE : ANSWER;
          cack  <= ~do_capture_read;
        end
        READ_ISSUE: begin
          state <= READ_WAIT;
        end
        READ_WAIT: begin
          state <= READ_TAKE;
        end
        READ_TAKE: begin
          state <= ANSWER;
          cack  <= 1'b1;
        end
        default: begin
          if (~creq) begin
            state <= IDLE;
            cack  <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      cack_err   <= refused;
      cack_rdata <= (refused | req_we) ? 32'd0 : read_data;
    end
    if (state == READ_TAKE)
      cack_rdata <= capture_lane;
  end

  always_ff @(posedge clk) begin
    if (rst)
      fw_rd_en <= 1'b0;
    else
      fw_rd_en <= do_capture_read;
  end

  assign fw_rd_stream = capture_stream;
  assign fw_rd_word   = capture_word;

  // Control actions
  logic start_capture;

  assign start_capture = do_write & is_control & req_wdata[0];
  assign fw_bank_we    = do_write & is_staged;
  assign fw_commit     = do_write & is_control & req_wdata[2] & ~(req_wdata[3] & (staged_partial | stale_set));

  // Cancel, added after RTL freeze for the review finding "a capture that never ends". It leaves in the
  // execute cycle, not through a register, so that it meets the capture in the state that decided its
  // refusal, and a CAPTURE in the same write starts the new capture one cycle later. Since the functional ECO
  // of release 1.2 the same pulse also stops the update engine, disarms the swap and drops the engine's
  // staged writes and commit still on their way here.
  assign cap_cancel = do_write & is_control & req_wdata[3];

  // The engine stops one cycle after the cancel, from a register, so that the cancel does not reach deep into its
  // sequencer. Whatever the engine delivers in that cycle (a staged write, the commit, done, the delay step) is
  // dropped here.
  always_ff @(posedge clk) begin
    if (rst)
      upd_cancel <= 1'b0;
    else
      upd_cancel <= cap_cancel;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_start    <= 1'b0;
      update_armed <= 1'b0;
      upd_start    <= 1'b0;
    end else begin
      cap_start <= start_capture;
      if (start_capture)
        update_armed <= req_wdata[1];
      upd_start <= update_due & ~cap_cancel;
    end
  end

  // Staged-bank port shared with the update engine, which writes only while firmware writes are refused
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_we    <= 1'b0;
      commit_set <= 1'b0;
    end else begin
      bank_we    <= fw_bank_we | (upd_bank_we & ~cap_cancel & ~upd_cancel);
      commit_set <= fw_commit | (upd_commit_set & ~cap_cancel & ~upd_cancel);
    end
  end

  always_ff @(posedge clk) begin
    bank_by_engine <= upd_bank_we;
  end

  // Staged-bank interlock. A cancel that stops an update after its first staged write marks every word stale,
  // and each later write of a word, by firmware or the engine, clears that word's flag. COMMIT is refused or
  // dropped while any flag is set. The engine's own commit comes with its last write, which clears the last
  // flag at the same edge, so it is not gated.
  assign engine_write = bank_we & bank_by_engine;
  assign stale_set    = cap_cancel & (update_wrote | engine_write) & ~upd_done;

  always_ff @(posedge clk) begin
    if (rst | cap_cancel | upd_done | upd_start)
      update_wrote <= 1'b0;
    else if (engine_write)
      update_wrote <= 1'b1;
  end

  always_comb begin
    for (int word = 0; word < STAGED_WORDS - 1; word++)
      word_written[word] = bank_we & (bank_addr == 4'(word));
    word_written[STAGED_WORDS - 1] = bank_we & (bank_addr == DELAYS_ENTRY);
  end

  always_ff @(posedge clk) begin
    if (rst)
      staged_stale <= '0;
    else if (stale_set)
      staged_stale <= '1;
    else
      staged_stale <= staged_stale & ~word_written;
  end

  assign staged_partial = |staged_stale;

  // The bank reads neither the gap between the coefficient halves nor the bits above them.
  logic [27:0] bank_word;

  always_ff @(posedge clk) begin
    if (upd_bank_we) begin
      bank_addr <= upd_bank_addr;
      bank_word <= {upd_bank_wdata[29:16], upd_bank_wdata[13:0]};
    end else begin
      bank_addr <= is_coef ? req_addr[5:2] : DELAYS_ENTRY;
      bank_word <= {req_wdata[29:16], req_wdata[13:0]};
    end
  end

  assign bank_wdata = {2'b00, bank_word[27:14], 2'b00, bank_word[13:0]};

  // Capture address
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_word   <= 9'd0;
      capture_stream <= 1'b0;
    end else if (do_write & is_capture_addr) begin
      capture_word   <= req_wdata[8:0];
      capture_stream <= req_wdata[12];
    end
  end

  // Feedback delay as D + MU/64, stepped by the engine with saturation at both ends
  logic [15:0] delay_up;
  logic [15:0] delay_down;
  logic        delay_at_max;
  logic        delay_at_zero;
  logic        step_up;
  logic        step_down;
  logic        delay_saturated;

  assign delay_up        = fb_delay + 16'd1;
  assign delay_down      = fb_delay - 16'd1;
  assign delay_at_max    = &fb_delay;
  assign delay_at_zero   = ~|fb_delay;
  assign step_up         = mu_step_valid & ~upd_cancel & ~mu_step[1] & mu_step[0];
  assign step_down       = mu_step_valid & ~upd_cancel & mu_step[1];
  assign delay_saturated = (step_up & delay_at_max) | (step_down & delay_at_zero);

  always_ff @(posedge clk) begin
    if (rst)
      fb_delay <= 16'd0;
    else if (do_write & is_fb_delay)
      fb_delay <= {req_wdata[9:0], req_wdata[21:16]};
    else if (step_up & ~delay_at_max)
      fb_delay <= delay_up;
    else if (step_down & ~delay_at_zero)
      fb_delay <= delay_down;
  end

  assign fb_delay_d  = fb_delay[15:6];
  assign fb_delay_mu = fb_delay[5:0];

  // Sticky status, where a set in the cycle of a clear wins
  logic [6:0] sticky_set;
  logic [6:0] sticky_clear;

  assign sticky_set   = {swap_done, underrun, delay_saturated, upd_invalid & ~upd_cancel, upd_done & ~upd_cancel,
                         cap_abort, cap_done};
  assign sticky_clear = (do_write & is_status) ? req_wdata[14:8] : 7'd0;

  always_ff @(posedge clk) begin
    if (rst)
      sticky_status <= 7'd0;
    else
      sticky_status <= (sticky_status & ~sticky_clear) | sticky_set;
  end

endmodule
