// Update engine: exponentially weighted RLS fit of a postdistorter from the captured feedback to the
// transmitted samples, with a delay detector for the fractional feedback delay.
// The state (weights, upper triangle of P, P u, gain, error, gamma) sits in registers around one, two or four
// complex MAC lanes that a fixed schedule drives, so every fit takes the same number of cycles. A valid
// result is rounded to the coefficient format, held while an earlier commit is pending, written into the
// staged bank with the latched tap delays and committed. An invalid one is only reported.
module update_engine #(
  parameter int MEM_TAPS = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic                     cancel,
  input  logic [3:0]               cfg_k,
  input  logic [3:0]               cfg_p0,
  input  logic [28*3*MEM_TAPS-1:0] active_coefs,
  input  logic [4*MEM_TAPS-1:0]    active_delays,
  input  logic                     commit_pending,

  output logic                     rd_en,
  output logic                     rd_stream,
  output logic [8:0]               rd_word,
  input  logic [127:0]             rd_data,

  output logic                     bank_we,
  output logic [3:0]               bank_addr,
  output logic [31:0]              bank_wdata,
  output logic                     commit_set,

  output logic                     updating,
  output logic                     done,
  output logic                     invalid,
  output logic [15:0]              cycles,
  output logic                     mu_step_valid,
  output logic [1:0]               mu_step
);

  localparam int N       = 3 * MEM_TAPS;
  localparam int ENTRIES = N * (N + 1) / 2;
  localparam int LANES   = MEM_TAPS == 3 ? 4 : MEM_TAPS == 2 ? 2 : 1;
  localparam int WIDE    = 27;
  localparam int NARROW  = 18;
  localparam int ACC     = 52;
  localparam int RES     = 29;
  localparam int ROW_BITS   = $clog2(LANES * ((N + LANES - 1) / LANES));
  localparam int ENTRY_BITS = $clog2(LANES * ((ENTRIES + LANES - 1) / LANES));
  localparam int TAG        = ROW_BITS + ENTRY_BITS;
  localparam int INDEX_BITS = $clog2(N);

  localparam logic [2:0] OP_E  = 3'd0;
  localparam logic [2:0] OP_PI = 3'd1;
  localparam logic [2:0] OP_G  = 3'd2;
  localparam logic [2:0] OP_K  = 3'd3;
  localparam logic [2:0] OP_W  = 3'd4;
  localparam logic [2:0] OP_P  = 3'd5;

  function automatic logic is_diagonal(input int entry);
    int index;
    index = 0;
    for (int i = 0; i < N; i++) begin
      for (int j = i; j < N; j++) begin
        if (index == entry) begin
          return i == j;
        end
        index++;
      end
    end
    return 1'b0;
  endfunction

  // Clock gate
  logic gclk;
  logic busy;

  // A cancel (functional ECO of release 1.2) stops the engine as the core reset does: the sequencer, the
  // fetch and the result pipeline return to idle. It comes from a register in u_csr, one cycle after the
  // cancel's execute cycle, and u_csr drops what the engine delivers in that cycle. The clock gate needs no
  // term for it, since the engine is busy or starting whenever a cancel has anything to stop. UPDATE_CYCLES
  // alone keeps its value (u_ctrl).
  logic stop;

  assign stop = rst | cancel;

  icg u_icg (
    .clk    (clk),
    .en     (busy | rst | start),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  assign updating = busy;

  // Sequencer
  logic               fetch;
  logic [8:0]         fetch_fit;
  logic               fetch_window;
  logic               run;
  logic               detect;
  logic [2:0]         op;
  logic [LANES-1:0]   lane_valid;
  logic [LANES-1:0]   lane_write;
  logic               first;
  logic [4*LANES-1:0] lane_row;
  logic [4*LANES-1:0] lane_col;
  logic [6*LANES-1:0] lane_entry;
  logic [LANES-1:0]   lane_conj;
  logic [3:0]         out_index;
  logic               out_write;
  logic               out_last;
  logic               out_check;
  logic               out_sat;
  logic               sat_event;
  logic               recip_sat;

  upd_ctrl #(.MEM_TAPS(MEM_TAPS), .LANES(LANES)) u_ctrl (
    .clk           (gclk),
    .rst           (rst),
    .cancel        (cancel),
    .start         (start),
    .commit_pending(commit_pending),
    .sat_event     (sat_event),
    .recip_sat     (recip_sat),
    .out_sat       (out_sat),
    .out_check     (out_check),
    .busy          (busy),
    .fetch         (fetch),
    .fetch_fit     (fetch_fit),
    .fetch_window  (fetch_window),
    .run           (run),
    .detect        (detect),
    .op            (op),
    .lane_valid    (lane_valid),
    .lane_write    (lane_write),
    .first         (first),
    .lane_row      (lane_row),
    .lane_col      (lane_col),
    .lane_entry    (lane_entry),
    .lane_conj     (lane_conj),
    .out_index     (out_index),
    .out_write     (out_write),
    .out_last      (out_last),
    .done          (done),
    .invalid       (invalid),
    .cycles        (cycles)
  );

  assign mu_step_valid = done;

  // Settings latched at the start
  logic                  load;
  logic [3:0]            k_shift;
  logic [4*MEM_TAPS-1:0] delays;

  assign load = start && !busy;

  always_ff @(posedge gclk) begin
    if (load) begin
      k_shift <= cfg_k;
      delays  <= active_delays;
    end
  end

  // Samples, basis and delay detector
  // The detector replaced the early-late correlator after RTL freeze, for the review's finding on delay
  // steering. It works on e_a, the error of the active coefficients latched at the start, and its step does
  // not depend on the fit. A saturated e_a suppresses the step.
  logic [36*N-1:0]        u_flat;
  logic signed [15:0]     d_re;
  logic signed [15:0]     d_im;
  // The detector rounds e_a by 8 bits with half added at bit 7, so bits 6:0 never reach it and are not kept.
  logic signed [WIDE-1:7] e_a_re;
  logic signed [WIDE-1:7] e_a_im;
  logic                   detect_sat;
  logic                   detect_bad;
  logic                   corr_valid;
  logic signed [35:0]     corr_value;
  logic                   energy_valid;
  logic [31:0]            energy_value;
  logic                   feedback_valid;
  logic [17:0]            feedback_value;
  logic [1:0]             step;

  upd_basis #(.MEM_TAPS(MEM_TAPS)) u_basis (
    .clk           (gclk),
    .rst           (stop),
    .delays        (delays),
    .fetch         (fetch),
    .fetch_fit     (fetch_fit),
    .fetch_window  (fetch_window),
    .rd_en         (rd_en),
    .rd_stream     (rd_stream),
    .rd_word       (rd_word),
    .rd_data       (rd_data),
    .run           (run),
    .u_flat        (u_flat),
    .d_re          (d_re),
    .d_im          (d_im),
    .detect        (detect),
    .e_a_re        ({e_a_re, 7'd0}),
    .e_a_im        ({e_a_im, 7'd0}),
    .detect_sat    (detect_sat),
    .corr_valid    (corr_valid),
    .corr_value    (corr_value),
    .energy_valid  (energy_valid),
    .energy_value  (energy_value),
    .feedback_valid(feedback_valid),
    .feedback_value(feedback_value)
  );

  upd_correlator u_corr (
    .clk           (gclk),
    .clear         (load),
    .corr_valid    (corr_valid),
    .corr_value    (corr_value),
    .energy_valid  (energy_valid),
    .energy_value  (energy_value),
    .feedback_valid(feedback_valid),
    .feedback_value(feedback_value),
    .step          (step)
  );

  always_ff @(posedge gclk) begin
    if (stop) begin
      mu_step <= 2'b00;
    end else if (out_check) begin
      mu_step <= detect_bad ? 2'b00 : step;
    end
  end

  logic signed [NARROW-1:0] u_re [N];
  logic signed [NARROW-1:0] u_im [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      u_re[i] = u_flat[36*i +: 18];
      u_im[i] = u_flat[36*i + 18 +: 18];
    end
  end

  // Engine state
  logic signed [WIDE-1:0]   w_re  [N];
  logic signed [WIDE-1:0]   w_im  [N];
  logic signed [WIDE-1:0]   pi_re [N];
  logic signed [WIDE-1:0]   pi_im [N];
  logic signed [NARROW-1:0] k_re  [N];
  logic signed [NARROW-1:0] k_im  [N];
  logic signed [WIDE-1:0]   p_re  [ENTRIES];
  logic signed [WIDE-1:0]   p_im  [ENTRIES];
  logic signed [WIDE-1:0]   e_re;
  logic signed [WIDE-1:0]   e_im;
  logic signed [13:0]       act_re [N];
  logic signed [13:0]       act_im [N];
  logic [RES-1:2]           gamma;
  logic signed [NARROW-1:0] recip;

  // Lanes
  logic signed [ACC-1:0]  acc_re   [LANES];
  logic signed [ACC-1:0]  acc_im   [LANES];
  logic signed [RES-1:0]  res_re   [LANES];
  logic signed [RES-1:0]  res_im   [LANES];
  logic                   res_sat_re [LANES];
  logic                   res_sat_im [LANES];
  logic [2:0]             res_op     [LANES];
  logic                   tag_write [LANES][4];
  logic [TAG-1:0]         tag       [LANES][4];
  logic signed [ACC-1:0]  other_re;
  logic signed [ACC-1:0]  other_im;
  logic signed [WIDE-1:0] lambda;

  assign lambda = WIDE'(1 << 20) - (WIDE'(1 << 20) >>> k_shift);

  always_comb begin
    other_re = '0;
    other_im = '0;
    for (int l = 1; l < LANES; l++) begin
      other_re = other_re + acc_re[l];
      other_im = other_im + acc_im[l];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0]               row;
    logic [3:0]               col;
    logic [5:0]               entry;
    logic signed [WIDE-1:0]   a_re;
    logic signed [WIDE-1:0]   a_im;
    logic signed [NARROW-1:0] b_re;
    logic signed [NARROW-1:0] b_im;
    logic signed [WIDE-1:0]   pre_re;
    logic signed [WIDE-1:0]   pre_im;
    logic                     conj_a;
    logic                     conj_b;
    logic signed [NARROW-1:0] u_re_col;
    logic signed [NARROW-1:0] u_im_col;
    logic signed [NARROW-1:0] u_re_row;
    logic signed [NARROW-1:0] u_im_row;
    logic signed [WIDE-1:0]   w_re_col;
    logic signed [WIDE-1:0]   w_im_col;
    logic signed [13:0]       act_re_col;
    logic signed [13:0]       act_im_col;
    logic signed [WIDE-1:0]   w_re_row;
    logic signed [WIDE-1:0]   w_im_row;
    logic signed [WIDE-1:0]   pi_re_col;
    logic signed [WIDE-1:0]   pi_im_col;
    logic signed [WIDE-1:0]   pi_re_row;
    logic signed [WIDE-1:0]   pi_im_row;
    logic signed [NARROW-1:0] k_re_row;
    logic signed [NARROW-1:0] k_im_row;
    logic signed [WIDE-1:0]   p_re_entry;
    logic signed [WIDE-1:0]   p_im_entry;

    assign row   = lane_row[4*l +: 4];
    assign col   = lane_col[4*l +: 4];
    assign entry = lane_entry[6*l +: 6];

    // Vector and matrix reads
    // Indices run past the arrays in idle slots, so each read selects entry 0 there instead of an unknown.
    always_comb begin
      u_re_col   = u_re[0];
      u_im_col   = u_im[0];
      u_re_row   = u_re[0];
      u_im_row   = u_im[0];
      w_re_col   = w_re[0];
      w_im_col   = w_im[0];
      act_re_col = act_re[0];
      act_im_col = act_im[0];
      w_re_row   = w_re[0];
      w_im_row   = w_im[0];
      pi_re_col  = pi_re[0];
      pi_im_col  = pi_im[0];
      pi_re_row  = pi_re[0];
      pi_im_row  = pi_im[0];
      k_re_row   = k_re[0];
      k_im_row   = k_im[0];
      for (int i = 1; i < N; i++) begin
        if (col == 4'(i)) begin
          u_re_col  = u_re[i];
          u_im_col  = u_im[i];
          w_re_col  = w_re[i];
          w_im_col  = w_im[i];
          act_re_col = act_re[i];
          act_im_col = act_im[i];
          pi_re_col = pi_re[i];
          pi_im_col = pi_im[i];
        end
        if (row == 4'(i)) begin
          u_re_row  = u_re[i];
          u_im_row  = u_im[i];
          w_re_row  = w_re[i];
          w_im_row  = w_im[i];
          pi_re_row = pi_re[i];
          pi_im_row = pi_im[i];
          k_re_row  = k_re[i];
          k_im_row  = k_im[i];
        end
      end
      p_re_entry = p_re[0];
      p_im_entry = p_im[0];
      for (int i = 1; i < ENTRIES; i++) begin
        if (entry == 6'(i)) begin
          p_re_entry = p_re[i];
          p_im_entry = p_im[i];
        end
      end
    end

    // Operand select
    always_comb begin
      a_re   = '0;
      a_im   = '0;
      b_re   = u_re_col;
      b_im   = u_im_col;
      pre_re = '0;
      pre_im = '0;
      conj_a = 1'b0;
      conj_b = 1'b0;
      case (op)
        OP_E: begin
          // Row 1 marks the active coefficients' error
          a_re   = row[0] ? WIDE'(act_re_col) <<< 12 : w_re_col;
          a_im   = row[0] ? WIDE'(act_im_col) <<< 12 : w_im_col;
          pre_re = WIDE'(d_re);
          pre_im = WIDE'(d_im);
        end
        OP_PI: begin
          a_re   = p_re_entry;
          a_im   = p_im_entry;
          conj_a = lane_conj[l];
          conj_b = 1'b1;
        end
        OP_G: begin
          a_re   = pi_re_row;
          a_im   = pi_im_row;
          b_re   = u_re_row;
          b_im   = u_im_row;
          pre_re = lambda;
        end
        OP_K: begin
          a_re = pi_re_row;
          a_im = pi_im_row;
          b_re = recip;
          b_im = '0;
        end
        OP_W: begin
          a_re   = e_re;
          a_im   = e_im;
          b_re   = k_re_row;
          b_im   = k_im_row;
          pre_re = w_re_row;
          pre_im = w_im_row;
        end
        OP_P: begin
          a_re   = pi_re_col;
          a_im   = pi_im_col;
          conj_a = 1'b1;
          b_re   = k_re_row;
          b_im   = k_im_row;
          pre_re = p_re_entry;
          pre_im = p_im_entry;
        end
        default: begin
        end
      endcase
      // Idle lanes multiply zeros, so an index past the end reaches no accumulator.
      if (!lane_valid[l]) begin
        a_re = '0;
        a_im = '0;
        b_re = '0;
        b_im = '0;
      end
    end

    upd_cmac #(.WIDE(WIDE), .NARROW(NARROW), .ACC(ACC), .RES(RES)) u_cmac (
      .clk       (gclk),
      .cfg_k     (k_shift),
      .in_op     (op),
      .in_first  (first),
      .in_conj_a (conj_a),
      .in_conj_b (conj_b),
      .in_a_re   (a_re),
      .in_a_im   (a_im),
      .in_b_re   (b_re),
      .in_b_im   (b_im),
      .in_pre_re (pre_re),
      .in_pre_im (pre_im),
      .other_re  (l == 0 ? other_re : ACC'(0)),
      .other_im  (l == 0 ? other_im : ACC'(0)),
      .acc_re    (acc_re[l]),
      .acc_im    (acc_im[l]),
      .res_re    (res_re[l]),
      .res_im    (res_im[l]),
      .res_sat_re(res_sat_re[l]),
      .res_sat_im(res_sat_im[l]),
      .res_op    (res_op[l])
    );

    // Destination of each result, four cycles behind the issue. The lane's own pipeline carries the
    // operation, and the row and entry keep only the bits that the sequencer registers.
    always_ff @(posedge gclk) begin
      if (stop) begin
        tag_write[l][0] <= 1'b0;
        tag_write[l][1] <= 1'b0;
        tag_write[l][2] <= 1'b0;
        tag_write[l][3] <= 1'b0;
      end else begin
        tag_write[l][0] <= lane_write[l];
        tag_write[l][1] <= tag_write[l][0];
        tag_write[l][2] <= tag_write[l][1];
        tag_write[l][3] <= tag_write[l][2];
      end
    end

    always_ff @(posedge gclk) begin
      tag[l][0] <= {row[ROW_BITS-1:0], entry[ENTRY_BITS-1:0]};
      tag[l][1] <= tag[l][0];
      tag[l][2] <= tag[l][1];
      tag[l][3] <= tag[l][2];
    end
  end

  // Result tags
  logic       res_write [LANES];
  logic [3:0] res_row   [LANES];
  logic [5:0] res_entry [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      res_write[l] = tag_write[l][3];
      res_row[l]   = 4'(tag[l][3][TAG-1 -: ROW_BITS]);
      res_entry[l] = 6'(tag[l][3][ENTRY_BITS-1:0]);
    end
  end

  // Saturation of any written result but e_a, whose saturation only suppresses the step
  logic active_write;

  assign active_write = res_write[0] && res_op[0] == OP_E && res_row[0] == 4'd1;

  always_comb begin
    sat_event = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (res_write[l] && !(l == 0 && active_write)) begin
        if (res_op[l] == OP_G || (res_op[l] == OP_P && is_diagonal(int'(res_entry[l])))) begin
          sat_event = sat_event || res_sat_re[l];
        end else begin
          sat_event = sat_event || res_sat_re[l] || res_sat_im[l];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (load) begin
      detect_bad <= 1'b0;
    end else if ((active_write && (res_sat_re[0] || res_sat_im[0])) || detect_sat) begin
      detect_bad <= 1'b1;
    end
  end

  // Start values and results
  always_ff @(posedge gclk) begin
    if (res_write[0] && res_op[0] == OP_E && res_row[0] == 4'd0) begin
      e_re <= WIDE'(res_re[0]);
      e_im <= WIDE'(res_im[0]);
    end
    if (active_write) begin
      e_a_re <= res_re[0][WIDE-1:7];
      e_a_im <= res_im[0][WIDE-1:7];
    end
    if (res_write[0] && res_op[0] == OP_G) begin
      gamma <= res_re[0][RES-1:2];
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_vector
    localparam int L = i % LANES;

    always_ff @(posedge gclk) begin
      if (load) begin
        act_re[i] <= active_coefs[28*i +: 14];
        act_im[i] <= active_coefs[28*i + 14 +: 14];
      end
    end

    always_ff @(posedge gclk) begin
      if (load) begin
        w_re[i] <= WIDE'(signed'(active_coefs[28*i +: 14])) <<< 12;
        w_im[i] <= WIDE'(signed'(active_coefs[28*i + 14 +: 14])) <<< 12;
      end else if (res_write[L] && res_op[L] == OP_W && res_row[L] == 4'(i)) begin
        w_re[i] <= WIDE'(res_re[L]);
        w_im[i] <= WIDE'(res_im[L]);
      end
      if (res_write[L] && res_op[L] == OP_PI && res_row[L] == 4'(i)) begin
        pi_re[i] <= WIDE'(res_re[L]);
        pi_im[i] <= WIDE'(res_im[L]);
      end
      if (res_write[L] && res_op[L] == OP_K && res_row[L] == 4'(i)) begin
        k_re[i] <= NARROW'(res_re[L]);
        k_im[i] <= NARROW'(res_im[L]);
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int L = e % LANES;
    localparam bit DIAGONAL = is_diagonal(e);

    logic write;

    assign write = res_write[L] && res_op[L] == OP_P && res_entry[L] == 6'(e);

    always_ff @(posedge gclk) begin
      if (load) begin
        p_re[e] <= DIAGONAL ? WIDE'(1) <<< (12 + cfg_p0) : '0;
      end else if (write) begin
        p_re[e] <= WIDE'(res_re[L]);
      end
    end

    if (DIAGONAL) begin : g_real
      assign p_im[e] = '0;
    end else begin : g_complex
      logic signed [WIDE-1:0] im;

      always_ff @(posedge gclk) begin
        if (load) begin
          im <= '0;
        end else if (write) begin
          im <= WIDE'(res_im[L]);
        end
      end

      assign p_im[e] = im;
    end
  end

  // Reciprocal of gamma, which reads gamma from bit 2 up and starts in the cycle after gamma's write
  logic gamma_load;

  always_ff @(posedge gclk) begin
    if (stop) begin
      gamma_load <= 1'b0;
    end else begin
      gamma_load <= res_write[0] && res_op[0] == OP_G;
    end
  end

  upd_recip u_recip (
    .clk  (gclk),
    .rst  (stop),
    .load (gamma_load),
    .gamma(gamma),
    .recip(recip),
    .sat  (recip_sat)
  );

  // Rounding of the weights to the coefficient format
  logic signed [WIDE-1:0] out_re;
  logic signed [WIDE-1:0] out_im;
  logic signed [15:0]     coef_re;
  logic signed [15:0]     coef_im;
  logic                   coef_sat;
  logic [31:0]            word;

  always_comb begin
    out_re = '0;
    out_im = '0;
    for (int i = 0; i < N; i++) begin
      if (out_index == 4'(i)) begin
        out_re = w_re[i];
        out_im = w_im[i];
      end
    end
    coef_re  = 16'(((WIDE+1)'(out_re) + (WIDE+1)'(1 << 11)) >>> 12);
    coef_im  = 16'(((WIDE+1)'(out_im) + (WIDE+1)'(1 << 11)) >>> 12);
    coef_sat = 1'b0;
    if (coef_re > 16'sd8191 || coef_re < -16'sd8192 || coef_im > 16'sd8191 || coef_im < -16'sd8192) begin
      coef_sat = 1'b1;
    end
    word = {2'b00, coef_im[13:0], 2'b00, coef_re[13:0]};
    if (out_index == 4'd15) begin
      word = '0;
      for (int m = 0; m < MEM_TAPS; m++) begin
        word[8*m +: 4] = delays[4*m +: 4];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (stop) begin
      bank_we    <= 1'b0;
      commit_set <= 1'b0;
      out_sat    <= 1'b0;
    end else begin
      bank_we    <= out_write;
      commit_set <= out_last;
      out_sat    <= out_check && coef_sat;
    end
  end

  // Bits 14, 15, 30 and 31 of every word are zero, so they are not kept.
  logic [27:0] bank_word;

  // The address keeps the sequencer's code, in which all ones in INDEX_BITS bits stands for the delay
  // word at 15.
  logic [INDEX_BITS-1:0] bank_index;

  always_ff @(posedge gclk) begin
    bank_index <= out_index[INDEX_BITS-1:0];
    bank_word  <= {word[29:16], word[13:0]};
  end

  assign bank_addr = &bank_index ? 4'd15 : 4'(bank_index);

  assign bank_wdata = {2'b00, bank_word[27:14], 2'b00, bank_word[13:0]};

endmodule
