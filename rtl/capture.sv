// Capture of 2,048 transmit and 2,048 aligned feedback samples into the four SRAMs, and their read port.
// After cap_start the transmit window opens at the first tagged predistorter sample, and the feedback window
// opens cfg_delay_d cycles later. Both run for 2,048 consecutive cycles, and any untagged or invalid sample
// inside either window aborts the capture. Each stream packs four samples into a word and writes it every
// fourth cycle. Reads are served from the update engine while updating and from firmware otherwise.
module capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pd_stb,
  input  logic [23:0]  pd_data,
  input  logic         pd_tag,
  input  logic         fb_valid,
  input  logic [31:0]  fb_data,
  input  logic [9:0]   cfg_delay_d,
  input  logic         cap_start,
  input  logic         cap_cancel,
  input  logic         updating,
  output logic         capturing,
  output logic         cap_done,
  output logic         cap_abort,
  input  logic         fw_rd_en,
  input  logic         fw_rd_stream,
  input  logic [8:0]   fw_rd_word,
  output logic [127:0] fw_rd_data,
  input  logic         upd_rd_en,
  input  logic         upd_rd_stream,
  input  logic [8:0]   upd_rd_word,
  output logic [127:0] upd_rd_data,
  output logic [3:0]   ram_ce,
  output logic [3:0]   ram_we,
  output logic [7:0]   ram_addr  [4],
  output logic [127:0] ram_wdata [4],
  input  logic [127:0] ram_rdata [4]
);

  localparam int LAST_SAMPLE = 2047;

  // Clock gate, open for every request that reaches the registers below
  logic gclk;
  logic read_pending;
  logic gate_en;

  assign gate_en = rst | cap_start | capturing | cap_done | cap_abort | fw_rd_en | upd_rd_en | read_pending;

  icg u_gate (
    .clk    (clk),
    .en     (gate_en),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // Window control
  logic        armed;
  logic        tx_active;
  logic [10:0] tx_count;
  logic        fb_waiting;
  logic [9:0]  fb_lag;
  logic        fb_active;
  logic [10:0] fb_count;

  logic tx_ok;
  logic tx_running;
  logic tx_take;
  logic tx_gap;
  logic fb_open;
  logic fb_take;
  logic fb_gap;
  logic abort_now;
  logic done_now;
  logic stop_now;

  assign tx_ok      = pd_stb & pd_tag;
  assign tx_running = (armed & tx_ok) | tx_active;
  assign tx_take    = tx_running & tx_ok;
  assign tx_gap     = tx_active & ~tx_ok;
  assign fb_open    = (fb_waiting & tx_running & (fb_lag == 10'd0)) | fb_active;
  assign fb_take    = fb_open & fb_valid;
  assign fb_gap     = fb_open & ~fb_valid;
  assign abort_now  = tx_gap | fb_gap;
  assign done_now   = fb_take & (fb_count == 11'(LAST_SAMPLE)) & ~abort_now;

  // Cancel, added after RTL freeze for the review finding "a capture that never ends". It wins over a gap or
  // the last sample in its own cycle, so the capture ends with neither pulse and no write. It needs no gate
  // term because it acts only while capturing holds the gate open.
  assign stop_now   = abort_now | cap_cancel;

  always_ff @(posedge gclk) begin
    if (rst) begin
      capturing  <= 1'b0;
      armed      <= 1'b0;
      tx_active  <= 1'b0;
      tx_count   <= '0;
      fb_waiting <= 1'b0;
      fb_lag     <= '0;
      fb_active  <= 1'b0;
      fb_count   <= '0;
      cap_done   <= 1'b0;
      cap_abort  <= 1'b0;
    end else begin
      cap_done  <= done_now & ~cap_cancel;
      cap_abort <= abort_now & ~cap_cancel;
      if (!capturing) begin
        if (cap_start) begin
          capturing  <= 1'b1;
          armed      <= 1'b1;
          tx_count   <= '0;
          fb_waiting <= 1'b1;
          fb_lag     <= cfg_delay_d;
          fb_count   <= '0;
        end
      end else if (stop_now || done_now) begin
        capturing  <= 1'b0;
        armed      <= 1'b0;
        tx_active  <= 1'b0;
        fb_waiting <= 1'b0;
        fb_active  <= 1'b0;
      end else begin
        if (tx_take) begin
          armed     <= 1'b0;
          tx_count  <= tx_count + 11'd1;
          tx_active <= tx_count != 11'(LAST_SAMPLE);
        end
        if (fb_waiting && tx_running) begin
          if (fb_lag == 10'd0) begin
            fb_waiting <= 1'b0;
          end else begin
            fb_lag <= fb_lag - 10'd1;
          end
        end
        if (fb_take) begin
          fb_count  <= fb_count + 11'd1;
          fb_active <= 1'b1;
        end
      end
    end
  end

  // Word packing, sample k of a word in bits [32k+31:32k]
  logic [23:0]  tx_codes [4];
  logic [127:0] tx_word;
  logic [127:0] fb_word;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge gclk) begin
      if (tx_take && tx_count[1:0] == 2'(lane)) begin
        tx_codes[lane] <= pd_data;
      end
      if (fb_take && fb_count[1:0] == 2'(lane)) begin
        fb_word[32*lane +: 32] <= fb_data;
      end
    end

    // Transmit codes are stored in Q0.15 like the feedback
    assign tx_word[32*lane +: 32] = {tx_codes[lane][23:12], 4'h0, tx_codes[lane][11:0], 4'h0};
  end

  // Read requests, ordered against capture by state
  logic       read_request;
  logic       read_stream;
  logic [8:0] read_word;
  logic [1:0] read_ram;
  logic [1:0] read_ram_q1;
  logic [1:0] read_ram_q2;

  assign read_request = ~capturing & (updating ? upd_rd_en : fw_rd_en);
  assign read_stream  = updating ? upd_rd_stream : fw_rd_stream;
  assign read_word    = updating ? upd_rd_word : fw_rd_word;
  assign read_ram     = {read_stream, read_word[8]};

  // SRAM ports, one write every fourth sample of each stream
  logic       tx_write;
  logic       fb_write;
  logic       tx_we;
  logic       fb_we;
  logic [7:0] tx_addr;
  logic [7:0] fb_addr;

  assign tx_write = capturing & ~stop_now & tx_take & (tx_count[1:0] == 2'd3);
  assign fb_write = capturing & ~stop_now & fb_take & (fb_count[1:0] == 2'd3);

  always_ff @(posedge gclk) begin
    if (rst) begin
      ram_ce       <= '0;
      tx_we        <= 1'b0;
      fb_we        <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      ram_ce[0]    <= (tx_write & ~tx_count[10]) | (read_request & (read_ram == 2'd0));
      ram_ce[1]    <= (tx_write & tx_count[10]) | (read_request & (read_ram == 2'd1));
      ram_ce[2]    <= (fb_write & ~fb_count[10]) | (read_request & (read_ram == 2'd2));
      ram_ce[3]    <= (fb_write & fb_count[10]) | (read_request & (read_ram == 2'd3));
      tx_we        <= tx_write;
      fb_we        <= fb_write;
      read_pending <= read_request;
    end
  end

  always_ff @(posedge gclk) begin
    if (tx_write) begin
      tx_addr <= tx_count[9:2];
    end else if (read_request && !read_stream) begin
      tx_addr <= read_word[7:0];
    end
    if (fb_write) begin
      fb_addr <= fb_count[9:2];
    end else if (read_request && read_stream) begin
      fb_addr <= read_word[7:0];
    end
    read_ram_q1 <= read_ram;
    read_ram_q2 <= read_ram_q1;
  end

  assign ram_we       = {fb_we, fb_we, tx_we, tx_we};
  assign ram_addr[0]  = tx_addr;
  assign ram_addr[1]  = tx_addr;
  assign ram_addr[2]  = fb_addr;
  assign ram_addr[3]  = fb_addr;
  assign ram_wdata[0] = tx_word;
  assign ram_wdata[1] = tx_word;
  assign ram_wdata[2] = fb_word;
  assign ram_wdata[3] = fb_word;

  // Read data comes straight from the macro's output register, so the requester registers it in cycle t + 2
  logic [127:0] read_data;

  assign read_data   = ram_rdata[read_ram_q2];
  assign fw_rd_data  = read_data;
  assign upd_rd_data = read_data;

endmodule
