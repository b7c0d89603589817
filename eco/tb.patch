--- a/tb/titmouse_dpd_tb.sv
+++ b/tb/titmouse_dpd_tb.sv
@@ -58,6 +58,7 @@
   localparam int OP_IRQ_LEVEL    = 'h0F;
   localparam int OP_CAPFIND      = 'h10;
   localparam int OP_ALIGN        = 'h11;
+  localparam int OP_WRITE_RESET  = 'h12;
 
   // Clocks
   real    period_ns;
@@ -202,13 +203,15 @@
 
   localparam logic [31:0] PAR_MAGIC = 32'h7D0D_0001;
 
-  int packets;
-  int tx_latency;
-  int mem_taps;
+  int    packets;
+  int    tx_latency;
+  int    mem_taps;
+  string cases_dir = "eco/cases/top/";
 
   task automatic load_vectors();
     string base;
-    base = {"tests/cases/top/", test_name};
+    void'($value$plusargs("cases=%s", cases_dir));
+    base = {cases_dir, test_name};
     par[0] = '0;
     $readmemh({base, "_par.hex"}, par);
     if (par[0] !== PAR_MAGIC) begin
@@ -841,6 +844,44 @@
     read_check(ADDR_ID, 32'h5444_5044, 32'hFFFF_FFFF, OKAY);
   endtask
 
+  // A core-side write with core_rst_n falling offset cycles after the write is presented, held low for length
+  // cycles. At an offset of 2 the synchronized reset is high in the write's execute cycle.
+  task automatic write_reset(input logic [11:0] address, input logic [31:0] value, input int offset,
+                             input int length);
+    logic [1:0] response;
+    bit         completed;
+    longint     presented;
+    axi_edge();
+    presented = cycle;
+    fork
+      axi_write(address, value, 4'hF, response, completed, 1'b1);
+      begin
+        while (cycle < presented + offset) begin
+          @(negedge core_clk);
+        end
+        core_rst_n = 1'b0;
+        core_fall = cycle;
+      end
+    join
+    if (!completed) begin
+      fail($sformatf("write %03h <= %08h not answered across the core reset", address, value));
+    end else begin
+      note($sformatf("write %03h <= %08h with the core reset %0d cycles after it: %s", address, value, offset,
+                     resp_name(response)));
+    end
+    while (cycle < core_fall + length) begin
+      @(negedge core_clk);
+    end
+    axi_edge();
+    core_rst_n = 1'b1;
+    core_rise = cycle;
+    first_hs_after_reset = 1;
+    tx_pkt = -1;
+    for (int g = 0; g < fb_gaps; g++) begin
+      fb_gap_end[g] = 0;
+    end
+  endtask
+
   // Resets asserted in every cycle of a transfer.
   //   kind 0: core reset during a write to a core-side register
   //   kind 1: axi reset during a write to a core-side register
@@ -1084,7 +1125,8 @@
           end
         end
         OP_WRITE: begin
-          axi_write(a[11:0], b, d[3:0], response, completed);
+          // d[4] presents the write at once, back to back with the access before
+          axi_write(a[11:0], b, d[3:0], response, completed, d[4]);
           if (!completed) begin
             fail($sformatf("write %03h <= %08h did not complete", a[11:0], b));
           end else if (!c[31] && response !== c[1:0]) begin
@@ -1093,7 +1135,7 @@
           end
         end
         OP_READ: begin
-          axi_read(a[11:0], data, response, completed);
+          axi_read(a[11:0], data, response, completed, d[4]);
           if (!completed) begin
             fail($sformatf("read %03h did not complete", a[11:0]));
           end else if (response !== d[1:0]) begin
@@ -1200,6 +1242,9 @@
                            pc - 1));
           end
         end
+        OP_WRITE_RESET: begin
+          write_reset(a[11:0], b, int'(c), int'(d));
+        end
         default: begin
           fail($sformatf("unknown script operation %0h at line %0d", op, pc - 1));
           return;
@@ -1208,6 +1253,57 @@
     end
   endtask
 
+  // Bench state of a new script. The resets are low meanwhile, so the source and the checkers are idle.
+  task automatic restart_for(input string name);
+    axi_edge();
+    core_rst_n = 1'b0;
+    axi_rst_n = 1'b0;
+    core_fall = cycle;
+    axi_fall = cycle;
+    src_limit = 0;
+    src_next = 0;
+    src_pkt = -1;
+    src_byte = 0;
+    src_end = 0;
+    src_first = 1'b0;
+    last_hs = -1;
+    first_hs_after_reset = 0;
+    tx_pkt = -1;
+    tx_next = 0;
+    tx_index = 0;
+    tx_bad = 0;
+    for (int p = 0; p < MAX_PACKETS; p++) begin
+      pkt_hs[p] = -1;
+      pkt_cut[p] = 1'b0;
+      pkt_out[p] = 1'b0;
+      tx_end[p] = -1;
+    end
+    for (int i = 0; i < PA_LINE; i++) begin
+      pa_line[i] = '0;
+    end
+    fb_gaps = 0;
+    load_vectors();
+    pa_delay = int'(par[4]);
+    pa_linear = par[6][0];
+    pa_frac = int'(par[7]);
+    pa_gain = par[6][0] ? int'($signed(par[8])) : PA_GAIN;
+    pa_turn = par[9][0];
+    pa_cos = par[9][0] ? int'($signed(par[10])) : 4096;
+    pa_sin = par[9][0] ? int'($signed(par[11])) : 0;
+    watchdog_cycles = cycle + longint'(par[5]);
+    $display("test %s: %0d packets, MEM_TAPS %0d, TX_LATENCY %0d, PA delay %0d, after a power-up reset at cycle %0d",
+             name, packets, mem_taps, tx_latency, pa_delay, cycle);
+    repeat (CORE_RESET_CYCLES) begin
+      @(negedge core_clk);
+    end
+    axi_edge();
+    core_rst_n = 1'b1;
+    axi_rst_n = 1'b1;
+    core_rise = cycle;
+    axi_rise = cycle;
+    first_hs_after_reset = 1;
+  endtask
+
   // Main sequence
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -1256,6 +1352,13 @@
 
     run_script();
 
+    // +then=NAME runs a second script after a power-up reset of both domains, within the same run. The
+    // sign-off takes twelve runs at most, so the ECO's cancel case follows the register run this way.
+    if ($value$plusargs("then=%s", test_name)) begin
+      restart_for(test_name);
+      run_script();
+    end
+
     if (span_cycles > 0) begin
       $display("FIGURE tx_samples_per_cycle %0.4f", real'(span_samples) / real'(span_cycles));
       if (span_samples != span_cycles) begin
