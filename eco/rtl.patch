diff -ru a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -41,7 +41,7 @@
   input  logic        cack,
   input  logic        cack_err,
   input  logic [31:0] cack_rdata,
-  input  logic [6:0]  sticky_status
+  input  logic [7:0]  sticky_status
 );
 
   localparam int COEFS = 3 * MEM_TAPS;
@@ -51,7 +51,7 @@
   logic [3:0] metal_revision;
 
   always_ff @(posedge clk) begin
-    metal_revision <= 4'd0;
+    metal_revision <= 4'd1;
   end
 
   // Write fields of each register, so that every other data bit gets SLVERR
@@ -192,7 +192,7 @@
       end
       ADDR_STATUS: begin
         is_core = 1'b1;
-        fields  = 32'h0000_7F1F;
+        fields  = 32'h0000_FF1F;
       end
       ADDR_FB_DELAY: begin
         is_core = 1'b1;
@@ -350,7 +350,9 @@
     end
   end
 
-  // The core side uses no bit 15, 30 or 31 of a request, so they are not kept.
+  // The core side uses no bit 30 or 31 of a request, so they are not kept. Bit 15 (the W1C of COMMIT_DROPPED,
+  // added by the metal-only change of release 1.3.1) has no request register of its own: the write data register
+  // holds still from the write's acceptance until its response, so the core reads it there in the execute cycle.
   logic [29:16] creq_wdata_high;
   logic [14:0]  creq_wdata_low;
 
@@ -363,7 +365,7 @@
     end
   end
 
-  assign creq_wdata = {2'b00, creq_wdata_high, 1'b0, creq_wdata_low};
+  assign creq_wdata = {2'b00, creq_wdata_high, wdata_q[15], creq_wdata_low};
 
   // Configuration registers
   logic local_write;
@@ -390,12 +392,13 @@
     end
   end
 
-  // Interrupt
+  // Interrupt. COMMIT_DROPPED shares the enable of SWAPPED (release 1.3.1), which has no spare register for an
+  // enable of its own.
   always_ff @(posedge clk) begin
     if (rst)
       irq_q <= 1'b0;
     else
-      irq_q <= |(sticky_status & irq_enable_q);
+      irq_q <= |(sticky_status[6:0] & irq_enable_q) | (sticky_status[7] & irq_enable_q[6]);
   end
 
 endmodule
diff -ru a/rtl/core_csr.sv b/rtl/core_csr.sv
--- a/rtl/core_csr.sv
+++ b/rtl/core_csr.sv
@@ -16,7 +16,7 @@
   output logic         cack,
   output logic         cack_err,
   output logic [31:0]  cack_rdata,
-  output logic [6:0]   sticky_status,
+  output logic [7:0]   sticky_status,
 
   input  logic         underrun,
 
@@ -128,7 +128,8 @@
     end
   end
 
-  // No register field and no bank word uses bits 15, 30 and 31, so they are not kept.
+  // No register field and no bank word uses bits 30 and 31, so they are not kept. Bit 15 is only the W1C of
+  // COMMIT_DROPPED, which reads it from creq_wdata in the execute cycle (see axi_regs).
   assign req_wdata = {2'b00, req_wdata_high, 1'b0, req_wdata_low};
 
   // Decode
@@ -190,7 +191,7 @@
 
   always_comb begin
     case (req_addr)
-      ADDR_STATUS:        read_data = {17'd0, sticky_status, 3'd0, staged_partial, 1'b0, busy_commit, busy_updating,
+      ADDR_STATUS:        read_data = {16'd0, sticky_status, 3'd0, staged_partial, 1'b0, busy_commit, busy_updating,
                                        busy_capturing};
       ADDR_FB_DELAY:      read_data = {10'd0, fb_delay[5:0], 6'd0, fb_delay[15:6]};
       ADDR_UPDATE_CYCLES: read_data = {16'd0, upd_cycles};
@@ -402,17 +403,23 @@
   assign fb_delay_d  = fb_delay[15:6];
   assign fb_delay_mu = fb_delay[5:0];
 
+  // A COMMIT that the interlock drops beside a CANCEL (metal-only change of release 1.3.1): the write is answered
+  // with OKAY and arms no swap, so COMMIT_DROPPED tells firmware not to wait for SWAPPED from this commit.
+  logic commit_dropped;
+
+  assign commit_dropped = cap_cancel & req_wdata[2] & (staged_partial | stale_set);
+
   // Sticky status, where a set in the cycle of a clear wins
-  logic [6:0] sticky_set;
-  logic [6:0] sticky_clear;
+  logic [7:0] sticky_set;
+  logic [7:0] sticky_clear;
 
-  assign sticky_set   = {swap_done, underrun, delay_saturated, upd_invalid & ~upd_cancel, upd_done & ~upd_cancel,
-                         cap_abort, cap_done};
-  assign sticky_clear = (do_write & is_status) ? req_wdata[14:8] : 7'd0;
+  assign sticky_set   = {commit_dropped, swap_done, underrun, delay_saturated, upd_invalid & ~upd_cancel,
+                         upd_done & ~upd_cancel, cap_abort, cap_done};
+  assign sticky_clear = (do_write & is_status) ? {creq_wdata[15], req_wdata[14:8]} : 8'd0;
 
   always_ff @(posedge clk) begin
     if (rst)
-      sticky_status <= 7'd0;
+      sticky_status <= 8'd0;
     else
       sticky_status <= (sticky_status & ~sticky_clear) | sticky_set;
   end
diff -ru a/rtl/titmouse_dpd.sv b/rtl/titmouse_dpd.sv
--- a/rtl/titmouse_dpd.sv
+++ b/rtl/titmouse_dpd.sv
@@ -74,7 +74,7 @@
   logic        cack;
   logic        cack_err;
   logic [31:0] cack_rdata;
-  logic [6:0]  sticky_status;
+  logic [7:0]  sticky_status;
 
   axi_regs #(.MEM_TAPS(MEM_TAPS)) u_regs (
     .clk          (axi_clk),
