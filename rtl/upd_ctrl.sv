// Sequencer of the update engine.
// After a prologue that fetches and expands the first fit's samples, every fit runs the same fixed
// schedule of lane operations (error, P u, the active coefficients' error, gamma, gain, weights, P update)
// while the next fit's samples are fetched and expanded beside it. The result is then checked for
// saturation, held while an earlier commit is pending, and written into the staged bank with the commit.
module upd_ctrl #(
  parameter int MEM_TAPS = 2,
  parameter int LANES    = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 cancel,
  input  logic                 start,
  input  logic                 commit_pending,
  input  logic                 sat_event,
  input  logic                 recip_sat,
  input  logic                 out_sat,
  output logic                 out_check,

  output logic                 busy,
  output logic                 fetch,
  output logic [8:0]           fetch_fit,
  output logic                 fetch_window,
  output logic                 run,
  output logic                 detect,

  output logic [2:0]           op,
  output logic [LANES-1:0]     lane_valid,
  output logic [LANES-1:0]     lane_write,
  output logic                 first,
  output logic [4*LANES-1:0]   lane_row,
  output logic [4*LANES-1:0]   lane_col,
  output logic [6*LANES-1:0]   lane_entry,
  output logic [LANES-1:0]     lane_conj,

  output logic [3:0]           out_index,
  output logic                 out_write,
  output logic                 out_last,
  output logic                 done,
  output logic                 invalid,
  output logic [15:0]          cycles
);

  localparam int N        = 3 * MEM_TAPS;
  localparam int ENTRIES  = N * (N + 1) / 2;
  localparam int STEPS    = (N + LANES - 1) / LANES;
  localparam int PI_STEPS = STEPS * N;
  localparam int P_STEPS  = (ENTRIES + LANES - 1) / LANES;
  localparam int ROW_BITS = $clog2(LANES * STEPS);
  localparam int ENTRY_BITS = $clog2(LANES * P_STEPS);
  localparam int INDEX_BITS = $clog2(N);
  localparam int LATENCY  = 5;
  localparam int RECIP    = 11;
  localparam int T_PI     = STEPS;
  // The active coefficients' error and the detector were added after RTL freeze for the review's finding
  // on delay steering. The error takes the lanes' idle cycles after P u, which delays gamma by one cycle at
  // two and three taps, and the basis run waits for the detector's two products.
  localparam int T_ACTIVE = STEPS + PI_STEPS;
  localparam int G_PI     = PI_STEPS + (STEPS > LATENCY ? STEPS : LATENCY);
  localparam int T_G      = G_PI > T_ACTIVE + STEPS ? G_PI : T_ACTIVE + STEPS;
  localparam int T_K      = T_G + STEPS + LATENCY - 1 + RECIP;
  localparam int T_W      = T_K + (STEPS > LATENCY ? STEPS : LATENCY);
  localparam int T_P      = T_W + STEPS;
  localparam int T_DETECT = T_ACTIVE + STEPS + LATENCY;
  localparam int T_RUN    = T_DETECT + 1;
  localparam int BUSY_END = T_P + P_STEPS;
  localparam int P_READY  = T_P + P_STEPS + LATENCY - 1 - STEPS;
  localparam int W_READY  = T_P + LATENCY - 1;
  localparam int PERIOD   = BUSY_END > P_READY ? (BUSY_END > W_READY ? BUSY_END : W_READY)
                                               : (P_READY > W_READY ? P_READY : W_READY);
  localparam int WIDEST   = MEM_TAPS > 3 ? MEM_TAPS : 3;
  localparam int FIFTH    = WIDEST + MEM_TAPS + WIDEST;
  localparam int PRO_RUN  = MEM_TAPS + 7;
  localparam int PRO_LEN  = 2 * MEM_TAPS + FIFTH + 9;
  localparam int DRAIN    = 2;
  localparam int FITS     = 512;
  localparam int FIRST    = 16;
  localparam int LAST     = 495;

  localparam logic [2:0] OP_E  = 3'd0;
  localparam logic [2:0] OP_PI = 3'd1;
  localparam logic [2:0] OP_G  = 3'd2;
  localparam logic [2:0] OP_K  = 3'd3;
  localparam logic [2:0] OP_W  = 3'd4;
  localparam logic [2:0] OP_P  = 3'd5;

  // Upper-triangle entry tables
  function automatic logic [5:0] entry_of(input int row, input int col);
    int index;
    index = 0;
    for (int i = 0; i < N; i++) begin
      for (int j = i; j < N; j++) begin
        if (i == row && j == col) begin
          return 6'(index);
        end
        index++;
      end
    end
    return '0;
  endfunction

  function automatic logic [3:0] row_of(input int entry);
    int index;
    index = 0;
    for (int i = 0; i < N; i++) begin
      for (int j = i; j < N; j++) begin
        if (index == entry) begin
          return 4'(i);
        end
        index++;
      end
    end
    return '0;
  endfunction

  function automatic logic [3:0] col_of(input int entry);
    int index;
    index = 0;
    for (int i = 0; i < N; i++) begin
      for (int j = i; j < N; j++) begin
        if (index == entry) begin
          return 4'(j);
        end
        index++;
      end
    end
    return '0;
  endfunction

  // State
  typedef enum logic [2:0] {IDLE, PROLOGUE, FIT, DRAINING, CHECK, HOLD, WRITE, FINISH} state_t;

  state_t     state;
  logic [6:0] tick;
  logic [8:0] fit;
  logic [3:0] col;
  logic [1:0] round;
  logic       bad;
  logic       invalid_sticky;
  logic       recip_check;
  logic [15:0] cycle_count;

  assign bad = invalid_sticky || out_sat;

  // A cancel returns the sequencer to idle as the reset does, without done, invalid or a new UPDATE_CYCLES.
  logic stop;

  assign stop = rst | cancel;

  always_ff @(posedge clk) begin
    if (stop) begin
      state          <= IDLE;
      tick           <= '0;
      fit            <= '0;
      busy           <= 1'b0;
      done           <= 1'b0;
      invalid        <= 1'b0;
      invalid_sticky <= 1'b0;
    end else begin
      if (state != IDLE && state != FINISH) begin
        invalid_sticky <= invalid_sticky || sat_event || (recip_check && recip_sat) || out_sat;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state          <= PROLOGUE;
            tick           <= '0;
            fit            <= '0;
            busy           <= 1'b1;
            invalid_sticky <= 1'b0;
          end
        end
        PROLOGUE: begin
          tick <= tick + 7'd1;
          if (tick == 7'(PRO_LEN - 1)) begin
            state <= FIT;
            tick  <= '0;
          end
        end
        FIT: begin
          tick <= tick + 7'd1;
          if (tick == 7'(PERIOD - 1)) begin
            tick <= '0;
            fit  <= fit + 9'd1;
            if (fit == 9'(FITS - 1)) begin
              state <= DRAINING;
            end
          end
        end
        DRAINING: begin
          tick <= tick + 7'd1;
          if (tick == 7'(DRAIN - 1)) begin
            state <= CHECK;
            tick  <= '0;
          end
        end
        CHECK: begin
          tick <= tick + 7'd1;
          if (tick == 7'(N + 1)) begin
            tick <= '0;
            if (bad) begin
              state   <= FINISH;
              done    <= 1'b1;
              invalid <= 1'b1;
            end else begin
              state <= HOLD;
            end
          end
        end
        HOLD: begin
          if (!commit_pending) begin
            state <= WRITE;
            tick  <= '0;
          end
        end
        WRITE: begin
          tick <= tick + 7'd1;
          if (tick == 7'(N + 2)) begin
            state  <= FINISH;
            done   <= 1'b1;
          end
        end
        default: begin
          state   <= IDLE;
          busy    <= 1'b0;
          done    <= 1'b0;
          invalid <= 1'b0;
        end
      endcase
    end
  end

  // Update length, taken at the end of the done cycle. Only the reset clears it, so a cancelled update leaves
  // the last finished update's count.
  always_ff @(posedge clk) begin
    if (rst) begin
      cycles <= '0;
    end else if (state == FINISH && !cancel) begin
      cycles <= cycle_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
    end else if (state == IDLE) begin
      cycle_count <= 16'd1;
    end else if (!(&cycle_count)) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // Fetch, basis runs and detector
  logic fit_more;
  logic window;
  logic next_window;

  assign fit_more    = fit != 9'(FITS - 1);
  assign window      = fit >= 9'(FIRST) && fit <= 9'(LAST);
  assign next_window = fit >= 9'(FIRST - 1) && fit <= 9'(LAST - 1);

  always_ff @(posedge clk) begin
    if (stop) begin
      fetch  <= 1'b0;
      run    <= 1'b0;
      detect <= 1'b0;
    end else begin
      fetch  <= (state == PROLOGUE && tick == 7'd0) || (state == FIT && tick == 7'd0 && fit_more);
      run    <= (state == PROLOGUE && tick == 7'(PRO_RUN)) || (state == FIT && tick == 7'(T_RUN) && fit_more);
      detect <= state == FIT && tick == 7'(T_DETECT - 1) && window;
    end
  end

  always_ff @(posedge clk) begin
    fetch_fit    <= state == FIT ? fit + 9'd1 : 9'd0;
    fetch_window <= state == FIT && next_window;
  end

  // PI row and column counters
  always_ff @(posedge clk) begin
    if (state != FIT || tick < 7'(T_PI) || tick >= 7'(T_PI + PI_STEPS)) begin
      col   <= '0;
      round <= '0;
    end else if (col == 4'(N - 1)) begin
      col   <= '0;
      round <= round + 2'd1;
    end else begin
      col <= col + 4'd1;
    end
  end

  // Lane issue
  logic [2:0]         next_op;
  logic               next_first;
  logic [LANES-1:0]   next_valid;
  logic [LANES-1:0]   next_write;
  logic [4*LANES-1:0] next_row;
  logic [4*LANES-1:0] next_col;
  logic [6*LANES-1:0] next_entry;
  logic [LANES-1:0]   next_conj;
  logic               next_recip;
  logic [3:0]         step;
  logic               in_fit;

  assign in_fit = state == FIT;

  always_comb begin
    next_op    = OP_PI;
    next_first = 1'b1;
    next_valid = '0;
    next_write = '0;
    next_row   = '0;
    next_col   = '0;
    next_entry = '0;
    next_conj  = '0;
    next_recip = in_fit && tick == 7'(T_K);
    step       = '0;
    if (in_fit && tick < 7'(T_PI)) begin
      next_op    = OP_E;
      step       = 4'(tick);
      next_first = step == 4'd0;
      for (int l = 0; l < LANES; l++) begin
        next_col[4*l +: 4] = 4'(l) + 4'(LANES) * step;
        next_valid[l]      = 4'(l) + 4'(LANES) * step < 4'(N);
      end
      next_write[0] = step == 4'(STEPS - 1);
    end else if (in_fit && tick < 7'(T_PI + PI_STEPS)) begin
      next_op    = OP_PI;
      next_first = col == 4'd0;
      for (int l = 0; l < LANES; l++) begin
        next_row[4*l +: 4]   = 4'(l) + 4'(LANES) * 4'(round);
        next_col[4*l +: 4]   = col;
        next_valid[l]        = 4'(l) + 4'(LANES) * 4'(round) < 4'(N);
        next_write[l]        = next_valid[l] && col == 4'(N - 1);
        next_conj[l]         = next_row[4*l +: 4] > col;
        next_entry[6*l +: 6] = '0;
        for (int i = 0; i < N; i++) begin
          for (int j = 0; j < N; j++) begin
            if (next_row[4*l +: 4] == 4'(i) && col == 4'(j)) begin
              next_entry[6*l +: 6] = i <= j ? entry_of(i, j) : entry_of(j, i);
            end
          end
        end
      end
    end else if (in_fit && tick >= 7'(T_ACTIVE) && tick < 7'(T_ACTIVE + STEPS)) begin
      // Active coefficients' error: an error operation whose row 1 selects the active coefficients and the
      // destination e_a, issued only for fits in the detector's window
      next_op    = OP_E;
      step       = 4'(tick - 7'(T_ACTIVE));
      next_first = step == 4'd0;
      for (int l = 0; l < LANES; l++) begin
        next_row[4*l +: 4] = 4'd1;
        next_col[4*l +: 4] = 4'(l) + 4'(LANES) * step;
        next_valid[l]      = window && 4'(l) + 4'(LANES) * step < 4'(N);
      end
      next_write[0] = window && step == 4'(STEPS - 1);
    end else if (in_fit && tick >= 7'(T_G) && tick < 7'(T_G + STEPS)) begin
      next_op    = OP_G;
      step       = 4'(tick - 7'(T_G));
      next_first = step == 4'd0;
      for (int l = 0; l < LANES; l++) begin
        next_row[4*l +: 4] = 4'(l) + 4'(LANES) * step;
        next_valid[l]      = 4'(l) + 4'(LANES) * step < 4'(N);
      end
      next_write[0] = step == 4'(STEPS - 1);
    end else if (in_fit && tick >= 7'(T_K) && tick < 7'(T_K + STEPS)) begin
      next_op = OP_K;
      step    = 4'(tick - 7'(T_K));
      for (int l = 0; l < LANES; l++) begin
        next_row[4*l +: 4] = 4'(l) + 4'(LANES) * step;
        next_valid[l]      = 4'(l) + 4'(LANES) * step < 4'(N);
        next_write[l]      = next_valid[l];
      end
    end else if (in_fit && tick >= 7'(T_W) && tick < 7'(T_W + STEPS)) begin
      next_op = OP_W;
      step    = 4'(tick - 7'(T_W));
      for (int l = 0; l < LANES; l++) begin
        next_row[4*l +: 4] = 4'(l) + 4'(LANES) * step;
        next_valid[l]      = 4'(l) + 4'(LANES) * step < 4'(N);
        next_write[l]      = next_valid[l];
      end
    end else if (in_fit && tick >= 7'(T_P) && tick < 7'(T_P + P_STEPS)) begin
      next_op = OP_P;
      step    = 4'(tick - 7'(T_P));
      for (int l = 0; l < LANES; l++) begin
        next_entry[6*l +: 6] = 6'(l) + 6'(LANES) * 6'(step);
        next_valid[l]        = next_entry[6*l +: 6] < 6'(ENTRIES);
        next_write[l]        = next_valid[l];
        next_conj[l]         = 1'b1;
        for (int e = 0; e < ENTRIES; e++) begin
          if (next_entry[6*l +: 6] == 6'(e)) begin
            next_row[4*l +: 4] = row_of(e);
            next_col[4*l +: 4] = col_of(e);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      lane_valid  <= '0;
      lane_write  <= '0;
      recip_check <= 1'b0;
    end else begin
      lane_valid  <= next_valid;
      lane_write  <= next_write;
      recip_check <= next_recip;
    end
  end

  // Every issued row is below LANES * STEPS and every entry below LANES * P_STEPS, idle lanes included, so
  // the bits above them are always zero and are not kept.
  logic [ROW_BITS*LANES-1:0]   issued_row;
  logic [ENTRY_BITS*LANES-1:0] issued_entry;

  always_ff @(posedge clk) begin
    op        <= next_op;
    first     <= next_first;
    lane_col  <= next_col;
    lane_conj <= next_conj;
    for (int l = 0; l < LANES; l++) begin
      issued_row[ROW_BITS*l +: ROW_BITS]       <= next_row[4*l +: ROW_BITS];
      issued_entry[ENTRY_BITS*l +: ENTRY_BITS] <= next_entry[6*l +: ENTRY_BITS];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_row[4*l +: 4]   = 4'(issued_row[ROW_BITS*l +: ROW_BITS]);
      lane_entry[6*l +: 6] = 6'(issued_entry[ENTRY_BITS*l +: ENTRY_BITS]);
    end
  end

  // Result pass: saturation check, then the staged writes

  always_ff @(posedge clk) begin
    if (stop) begin
      out_write <= 1'b0;
      out_last  <= 1'b0;
      out_check <= 1'b0;
    end else begin
      out_write <= state == WRITE && tick <= 7'(N);
      out_last  <= state == WRITE && tick == 7'(N);
      out_check <= state == CHECK && tick < 7'(N);
    end
  end

  // The delay word's index 15 is registered as all ones in INDEX_BITS bits, a code that no coefficient
  // uses because N is never a power of two.
  logic [INDEX_BITS-1:0] word_index;

  always_ff @(posedge clk) begin
    word_index <= tick < 7'(N) ? INDEX_BITS'(tick) : '1;
  end

  assign out_index = &word_index ? 4'd15 : 4'(word_index);

endmodule
