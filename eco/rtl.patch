--- a/rtl/core_csr.sv
+++ b/rtl/core_csr.sv
@@ -36,6 +36,7 @@
 
   output logic         cap_start,
   output logic         cap_cancel,
+  output logic         upd_cancel,
   input  logic         capturing,
   input  logic         cap_done,
   input  logic         cap_abort,
@@ -155,11 +156,11 @@
   always_comb begin
     refused = 1'b0;
     if (req_we) begin
-      // CANCEL with CAPTURE restarts a running capture
+      // A write with CANCEL is never refused (functional ECO of release 1.2): the cancel acts first and leaves
+      // no capture, no update and no pending swap, so its CAPTURE and COMMIT bits find nothing to refuse them.
       if (is_control)
-        refused = (req_wdata[0] & busy_capturing & ~req_wdata[3])
-                | ((req_wdata[0] | req_wdata[3]) & busy_updating)
-                | (req_wdata[2] & (busy_updating | busy_commit));
+        refused = ~req_wdata[3] & ((req_wdata[0] & (busy_capturing | busy_updating))
+                                 | (req_wdata[2] & (busy_updating | busy_commit)));
       if (is_fb_delay)
         refused = busy_capturing | busy_updating;
       if (is_staged)
@@ -258,9 +259,21 @@
 
   // Cancel, added after RTL freeze for the review finding "a capture that never ends". It leaves in the
   // execute cycle, not through a register, so that it meets the capture in the state that decided its
-  // refusal, and a CAPTURE in the same write starts the new capture one cycle later.
+  // refusal, and a CAPTURE in the same write starts the new capture one cycle later. Since the functional ECO
+  // of release 1.2 the same pulse also stops the update engine, disarms the swap and drops the engine's
+  // staged writes and commit still on their way here.
   assign cap_cancel = do_write & is_control & req_wdata[3];
 
+  // The engine stops one cycle after the cancel, from a register, so that the cancel does not reach deep into its
+  // sequencer. Whatever the engine delivers in that cycle (a staged write, the commit, done, the delay step) is
+  // dropped here.
+  always_ff @(posedge clk) begin
+    if (rst)
+      upd_cancel <= 1'b0;
+    else
+      upd_cancel <= cap_cancel;
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       cap_start    <= 1'b0;
@@ -270,7 +283,7 @@
       cap_start <= start_capture;
       if (start_capture)
         update_armed <= req_wdata[1];
-      upd_start <= update_due;
+      upd_start <= update_due & ~cap_cancel;
     end
   end
 
@@ -280,8 +293,8 @@
       bank_we    <= 1'b0;
       commit_set <= 1'b0;
     end else begin
-      bank_we    <= fw_bank_we | upd_bank_we;
-      commit_set <= fw_commit | upd_commit_set;
+      bank_we    <= fw_bank_we | (upd_bank_we & ~cap_cancel & ~upd_cancel);
+      commit_set <= fw_commit | (upd_commit_set & ~cap_cancel & ~upd_cancel);
     end
   end
 
@@ -324,8 +337,8 @@
   assign delay_down      = fb_delay - 16'd1;
   assign delay_at_max    = &fb_delay;
   assign delay_at_zero   = ~|fb_delay;
-  assign step_up         = mu_step_valid & ~mu_step[1] & mu_step[0];
-  assign step_down       = mu_step_valid & mu_step[1];
+  assign step_up         = mu_step_valid & ~upd_cancel & ~mu_step[1] & mu_step[0];
+  assign step_down       = mu_step_valid & ~upd_cancel & mu_step[1];
   assign delay_saturated = (step_up & delay_at_max) | (step_down & delay_at_zero);
 
   always_ff @(posedge clk) begin
@@ -346,7 +359,8 @@
   logic [6:0] sticky_set;
   logic [6:0] sticky_clear;
 
-  assign sticky_set   = {swap_done, underrun, delay_saturated, upd_invalid, upd_done, cap_abort, cap_done};
+  assign sticky_set   = {swap_done, underrun, delay_saturated, upd_invalid & ~upd_cancel, upd_done & ~upd_cancel,
+                         cap_abort, cap_done};
   assign sticky_clear = (do_write & is_status) ? req_wdata[14:8] : 7'd0;
 
   always_ff @(posedge clk) begin
--- a/rtl/pd_bank.sv
+++ b/rtl/pd_bank.sv
@@ -10,6 +10,7 @@
   input  logic [3:0]               bank_addr,
   input  logic [31:0]              bank_wdata,
   input  logic                     commit_set,
+  input  logic                     cancel,
   input  logic                     idle,
   output logic                     commit_pending,
   output logic                     swap_done,
@@ -61,8 +62,9 @@
     end
   end
 
-  // Commit and swap
-  assign swap = commit_pending && idle;
+  // Commit and swap. A cancel (functional ECO of release 1.2) disarms the swap at its edge: a swap that would
+  // happen at that edge does not, and a commit_set in the cancel's cycle arms nothing.
+  assign swap = commit_pending && idle && !cancel;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -75,7 +77,7 @@
         active_coefs <= staged_coefs;
         active_delays <= staged_delays;
       end
-      commit_pending <= (commit_pending && !swap) || commit_set;
+      commit_pending <= ((commit_pending && !swap) || commit_set) && !cancel;
       swap_done <= swap;
     end
   end
--- a/rtl/predistorter.sv
+++ b/rtl/predistorter.sv
@@ -15,6 +15,7 @@
   input  logic [3:0]               bank_addr,
   input  logic [31:0]              bank_wdata,
   input  logic                     commit_set,
+  input  logic                     cancel,
   output logic                     commit_pending,
   output logic                     swap_done,
   input  logic [3:0]               bank_raddr,
@@ -79,6 +80,7 @@
     .bank_addr     (bank_addr),
     .bank_wdata    (bank_wdata),
     .commit_set    (commit_set),
+    .cancel        (cancel),
     .idle          (idle),
     .commit_pending(commit_pending),
     .swap_done     (swap_done),
--- a/rtl/titmouse_dpd.sv
+++ b/rtl/titmouse_dpd.sv
@@ -260,6 +260,8 @@
   logic [3:0]        bank_addr;
   logic [31:0]       bank_wdata;
   logic              commit_set;
+  logic              cap_cancel;
+  logic              upd_cancel;
   logic              commit_pending;
   logic              swap_done;
   logic [3:0]        bank_raddr;
@@ -281,6 +283,7 @@
     .bank_addr     (bank_addr),
     .bank_wdata    (bank_wdata),
     .commit_set    (commit_set),
+    .cancel        (cap_cancel),
     .commit_pending(commit_pending),
     .swap_done     (swap_done),
     .bank_raddr    (bank_raddr),
@@ -313,7 +316,6 @@
 
   // Capture and memories
   logic         cap_start;
-  logic         cap_cancel;
   logic         capturing;
   logic         cap_done;
   logic         cap_abort;
@@ -424,6 +426,7 @@
     .rst           (core_rst),
     .scan_en       (scan_en),
     .start         (upd_start),
+    .cancel        (upd_cancel),
     .cfg_k         (cfg_rls_k),
     .cfg_p0        (cfg_rls_p0),
     .active_coefs  (active_coefs),
@@ -473,6 +476,7 @@
     .upd_commit_set(upd_commit_set),
     .cap_start     (cap_start),
     .cap_cancel    (cap_cancel),
+    .upd_cancel    (upd_cancel),
     .capturing     (capturing),
     .cap_done      (cap_done),
     .cap_abort     (cap_abort),
--- a/rtl/upd_ctrl.sv
+++ b/rtl/upd_ctrl.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic                 clk,
   input  logic                 rst,
+  input  logic                 cancel,
   input  logic                 start,
   input  logic                 commit_pending,
   input  logic                 sat_event,
@@ -141,8 +142,13 @@
 
   assign bad = invalid_sticky || out_sat;
 
+  // A cancel returns the sequencer to idle as the reset does, without done, invalid or a new UPDATE_CYCLES.
+  logic stop;
+
+  assign stop = rst | cancel;
+
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (stop) begin
       state          <= IDLE;
       tick           <= '0;
       fit            <= '0;
@@ -150,7 +156,6 @@
       done           <= 1'b0;
       invalid        <= 1'b0;
       invalid_sticky <= 1'b0;
-      cycles         <= '0;
     end else begin
       if (state != IDLE && state != FINISH) begin
         invalid_sticky <= invalid_sticky || sat_event || (recip_check && recip_sat) || out_sat;
@@ -197,7 +202,6 @@
               state   <= FINISH;
               done    <= 1'b1;
               invalid <= 1'b1;
-              cycles  <= &cycle_count ? cycle_count : cycle_count + 16'd1;
             end else begin
               state <= HOLD;
             end
@@ -214,7 +218,6 @@
           if (tick == 7'(N + 2)) begin
             state  <= FINISH;
             done   <= 1'b1;
-            cycles <= &cycle_count ? cycle_count : cycle_count + 16'd1;
           end
         end
         default: begin
@@ -227,7 +230,15 @@
     end
   end
 
-  // Update length
+  // Update length, taken at the end of the done cycle. Only the reset clears it, so a cancelled update leaves
+  // the last finished update's count.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cycles <= '0;
+    end else if (state == FINISH && !cancel) begin
+      cycles <= cycle_count;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -249,7 +260,7 @@
   assign next_window = fit >= 9'(FIRST - 1) && fit <= 9'(LAST - 1);
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (stop) begin
       fetch  <= 1'b0;
       run    <= 1'b0;
       detect <= 1'b0;
@@ -387,7 +398,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (stop) begin
       lane_valid  <= '0;
       lane_write  <= '0;
       recip_check <= 1'b0;
@@ -424,7 +435,7 @@
   // Result pass: saturation check, then the staged writes
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (stop) begin
       out_write <= 1'b0;
       out_last  <= 1'b0;
       out_check <= 1'b0;
--- a/rtl/update_engine.sv
+++ b/rtl/update_engine.sv
@@ -11,6 +11,7 @@
   input  logic                     rst,
   input  logic                     scan_en,
   input  logic                     start,
+  input  logic                     cancel,
   input  logic [3:0]               cfg_k,
   input  logic [3:0]               cfg_p0,
   input  logic [28*3*MEM_TAPS-1:0] active_coefs,
@@ -72,6 +73,15 @@
   logic gclk;
   logic busy;
 
+  // A cancel (functional ECO of release 1.2) stops the engine as the core reset does: the sequencer, the
+  // fetch and the result pipeline return to idle. It comes from a register in u_csr, one cycle after the
+  // cancel's execute cycle, and u_csr drops what the engine delivers in that cycle. The clock gate needs no
+  // term for it, since the engine is busy or starting whenever a cancel has anything to stop. UPDATE_CYCLES
+  // alone keeps its value (u_ctrl).
+  logic stop;
+
+  assign stop = rst | cancel;
+
   icg u_icg (
     .clk    (clk),
     .en     (busy | rst | start),
@@ -106,6 +116,7 @@
   upd_ctrl #(.MEM_TAPS(MEM_TAPS), .LANES(LANES)) u_ctrl (
     .clk           (gclk),
     .rst           (rst),
+    .cancel        (cancel),
     .start         (start),
     .commit_pending(commit_pending),
     .sat_event     (sat_event),
@@ -172,7 +183,7 @@
 
   upd_basis #(.MEM_TAPS(MEM_TAPS)) u_basis (
     .clk           (gclk),
-    .rst           (rst),
+    .rst           (stop),
     .delays        (delays),
     .fetch         (fetch),
     .fetch_fit     (fetch_fit),
@@ -210,7 +221,7 @@
   );
 
   always_ff @(posedge gclk) begin
-    if (rst) begin
+    if (stop) begin
       mu_step <= 2'b00;
     end else if (out_check) begin
       mu_step <= detect_bad ? 2'b00 : step;
@@ -447,7 +458,7 @@
     // Destination of each result, four cycles behind the issue. The lane's own pipeline carries the
     // operation, and the row and entry keep only the bits that the sequencer registers.
     always_ff @(posedge gclk) begin
-      if (rst) begin
+      if (stop) begin
         tag_write[l][0] <= 1'b0;
         tag_write[l][1] <= 1'b0;
         tag_write[l][2] <= 1'b0;
@@ -588,7 +599,7 @@
   logic gamma_load;
 
   always_ff @(posedge gclk) begin
-    if (rst) begin
+    if (stop) begin
       gamma_load <= 1'b0;
     end else begin
       gamma_load <= res_write[0] && res_op[0] == OP_G;
@@ -597,7 +608,7 @@
 
   upd_recip u_recip (
     .clk  (gclk),
-    .rst  (rst),
+    .rst  (stop),
     .load (gamma_load),
     .gamma(gamma),
     .recip(recip),
@@ -637,7 +648,7 @@
   end
 
   always_ff @(posedge gclk) begin
-    if (rst) begin
+    if (stop) begin
       bank_we    <= 1'b0;
       commit_set <= 1'b0;
       out_sat    <= 1'b0;
