diff -ru a/tests/unit/registers/Makefile b/tests/unit/registers/Makefile
--- a/tests/unit/registers/Makefile
+++ b/tests/unit/registers/Makefile
@@ -6,6 +6,7 @@
 BUILD     := obj_dir
 TAPS      := 1 2 3
 SOURCES   := $(ROOT)/rtl/axi_regs.sv $(ROOT)/rtl/core_csr.sv tb_registers.sv
+CASES     := $(ROOT)/tests/cases/registers
 BINARIES  := $(foreach taps,$(TAPS),$(BUILD)/taps$(taps)/Vtb_registers)
 
 # Splitting the bench's long initial block into several C++ functions loses a fork's state, so it stays whole
@@ -26,11 +27,11 @@
 	$(PYTHON) gen_vectors.py
 
 test: build
-	$(PYTHON) run.py --build $(BUILD)
+	$(PYTHON) run.py --build $(BUILD) --cases $(CASES)
 
 # One changed expected value must fail every run
 flip: build
-	$(PYTHON) run.py --build $(BUILD) --flip
+	$(PYTHON) run.py --build $(BUILD) --cases $(CASES) --flip
 
 clean:
 	rm -rf $(BUILD)
diff -ru a/tests/unit/registers/run.py b/tests/unit/registers/run.py
--- a/tests/unit/registers/run.py
+++ b/tests/unit/registers/run.py
@@ -16,15 +16,17 @@
     parser.add_argument("--build", default="obj_dir")
     parser.add_argument("--flip", action="store_true", help="change one expected value; every run must fail")
     parser.add_argument("--seeds", type=int, default=3)
+    parser.add_argument("--cases", default=str(CASES), help="folder of the vector files")
     args = parser.parse_args()
 
     starts = [["+verilator+rand+reset+0"]]
     starts += [["+verilator+rand+reset+2", f"+verilator+seed+{seed}"] for seed in range(1, args.seeds + 1)]
+    cases = pathlib.Path(args.cases).resolve()
     failures = 0
     runs = [(taps, start) for taps in TAPS for start in starts]
     for taps, start in runs:
         binary = HERE / args.build / f"taps{taps}" / "Vtb_registers"
-        command = [str(binary), f"+vectors={CASES / f'accesses_taps{taps}.hex'}"] + start
+        command = [str(binary), f"+vectors={cases / f'accesses_taps{taps}.hex'}"] + start
         if args.flip:
             command.append("+corrupt=1")
         try:
diff -ru a/tests/unit/registers/tb_registers.sv b/tests/unit/registers/tb_registers.sv
--- a/tests/unit/registers/tb_registers.sv
+++ b/tests/unit/registers/tb_registers.sv
@@ -13,6 +13,7 @@
   localparam logic [31:0] DELAYS_RESET = (MEM_TAPS == 1) ? 32'h0000_0000
                                        : (MEM_TAPS == 2) ? 32'h0000_0100 : 32'h0002_0100;
   localparam int VECTORS = 600;
+  localparam logic [3:0] METAL = 4'd1;
 
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -102,7 +103,7 @@
   logic        cack;
   logic        cack_err;
   logic [31:0] cack_rdata;
-  logic [6:0]  sticky_status;
+  logic [7:0]  sticky_status;
 
   logic         underrun;
   logic         bank_we;
@@ -464,6 +465,31 @@
       latch_seen = 1'b1;
   end
 
+  // A marked write reached the core, for the sweeps of release 1.3.1
+  logic [11:2] mark_address = '0;
+  logic [31:0] mark_data = '0;
+  bit          mark_seen = 1'b0;
+
+  always @(posedge core_clk) begin
+    if (~core_rst && u_csr.state == 3'd0 && creq && creq_we && creq_addr == mark_address && creq_wdata == mark_data)
+      mark_seen = 1'b1;
+  end
+
+  // irq in the first cycle of a write response and in the cycle before it
+  logic bvalid_previous = 1'b0;
+  logic irq_previous = 1'b0;
+  logic irq_at_bvalid = 1'b0;
+  logic irq_before_bvalid = 1'b0;
+
+  always @(negedge axi_clk) begin
+    if (bvalid && !bvalid_previous) begin
+      irq_at_bvalid = irq;
+      irq_before_bvalid = irq_previous;
+    end
+    bvalid_previous = bvalid;
+    irq_previous = irq;
+  end
+
   localparam logic [11:0] UNMAPPED_CORE = 12'h080 + 12'(4 * COEFS);
   logic [11:0] unmapped [11] = '{12'h02C, 12'h048, 12'h04C, 12'h07C, UNMAPPED_CORE, 12'h0BC,
                                  12'h0C0 + 12'(4 * COEFS), 12'h0FC, 12'h100, 12'h800, 12'hFFC};
@@ -676,7 +702,7 @@
     expect_read(FB_DELAY, 32'h0);
     expect_read(UPDATE_CYCLES, 32'h0);
     expect_read(CAPTURE_ADDR, 32'h0);
-    expect_read(REVISION, {8'd1, 8'd3, 6'd0, 2'(MEM_TAPS), 8'd0});
+    expect_read(REVISION, {8'd1, 8'd3, 6'd0, 2'(MEM_TAPS), 4'd0, METAL});
     expect_read(STAGED_DELAYS, DELAYS_RESET);
     expect_read(ACTIVE_DELAYS, DELAYS_RESET);
     for (int i = 0; i < COEFS; i++) begin
@@ -749,7 +775,7 @@
   logic [11:0] writable [10] = '{CONFIG, CFR_LEVEL, RLS_CONFIG, IRQ_ENABLE, CONTROL, STATUS, FB_DELAY,
                                  CAPTURE_ADDR, STAGED_DELAYS, STAGED_COEF};
   logic [31:0] fields_of [10] = '{32'h0000_0001, 32'h0000_0FFF, 32'h0000_0F0F, 32'h0000_7F00, 32'h0000_000F,
-                                  32'h0000_7F1F, 32'h003F_03FF, 32'h0000_11FF, DELAY_FIELDS, 32'h3FFF_3FFF};
+                                  32'h0000_FF1F, 32'h003F_03FF, 32'h0000_11FF, DELAY_FIELDS, 32'h3FFF_3FFF};
 
   // Decode errors and out-of-range settings, each without effect
   task automatic test_decode_errors;
@@ -771,7 +797,7 @@
     end
     expect_write(ID, 32'h0, SLVERR);
     expect_write(REVISION, 32'h0, SLVERR);
-    expect_read(REVISION, {8'd1, 8'd3, 6'd0, 2'(MEM_TAPS), 8'd0});
+    expect_read(REVISION, {8'd1, 8'd3, 6'd0, 2'(MEM_TAPS), 4'd0, METAL});
     expect_write(UPDATE_CYCLES, 32'h0, SLVERR);
     expect_write(ACTIVE_DELAYS, 32'h0, SLVERR);
     expect_write(ACTIVE_COEF, 32'h0, SLVERR);
@@ -1294,6 +1320,8 @@
       // Refused alone, dropped beside CANCEL, and taken once every word is written again, the last one varied
       expect_write(CONTROL, 32'h0000_0004, SLVERR);
       expect_write(CONTROL, 32'h0000_000C, OKAY);
+      expect_read(STATUS, 32'h0000_8010);
+      expect_write(STATUS, 32'h0000_8000, OKAY);
       expect_read(STATUS, 32'h0000_0010);
       last_word = lead % (COEFS + 1);
       for (int i = 0; i <= COEFS; i++) begin
@@ -1510,6 +1538,336 @@
     end
   endtask
 
+  // COMMIT_DROPPED of release 1.3.1. The flags are preset by a cancel in the engine's write phase of an update
+  // with base 0x300, and the offset of that cancel from the first staged write is returned.
+  localparam int PRESET_LEAD = 10;
+
+  task automatic preset_flags(output int offset);
+    logic [1:0] resp;
+    reset_core();
+    force_state(1'b0, 1'b1, 1'b0);
+    fork
+      begin
+        repeat (PRESET_LEAD) @(posedge core_clk);
+        end_update(1'b0, 2'b00, 16'd5, 32'h0000_0300);
+      end
+      begin
+        repeat (6) @(posedge core_clk);
+        axi_write(CONTROL, 32'h0000_0008, resp);
+      end
+    join
+    repeat (4) @(posedge core_clk);
+    offset = execute_cycle - engine_first_cycle;
+    check(resp == OKAY && offset >= 0 && offset < COEFS, $sformatf("cancel at offset %0d presets the flags", offset));
+    expect_read(STATUS, 32'h0000_0010);
+  endtask
+
+  // Refused and dropped commits, the W1C of bit 15 and the shared interrupt enable
+  task automatic test_commit_dropped;
+    logic [1:0] resp;
+    int offset;
+    int starts;
+    preset_flags(offset);
+    expect_write(IRQ_ENABLE, 32'h0000_4000, OKAY);
+    starts = cap_starts;
+
+    // COMMIT without CANCEL is refused and sets nothing
+    expect_write(CONTROL, 32'h0000_0004, SLVERR);
+    expect_write(CONTROL, 32'h0000_0005, SLVERR);
+    expect_write(CONTROL, 32'h0000_0007, SLVERR);
+    expect_write(CONTROL, 32'h0000_800C, SLVERR);
+    check(cap_starts == starts, "no capture from a refused COMMIT");
+    expect_read(STATUS, 32'h0000_0010);
+    repeat (3) @(negedge axi_clk);
+    check(irq == 1'b0, "no irq from a refused COMMIT");
+
+    // Dropped beside CANCEL while nothing runs, with irq rising in the cycle of the response
+    axi_write(CONTROL, 32'h0000_000C, resp);
+    check(resp == OKAY, "CANCEL with COMMIT while STAGED_PARTIAL is set");
+    check(!irq_before_bvalid && irq_at_bvalid, "irq rises with the response of a dropped COMMIT");
+    expect_read(STATUS, 32'h0000_8010);
+    packet_gap();
+    expect_read(STATUS, 32'h0000_8010);
+    expect_read(ACTIVE_COEF, 32'h0000_1000);
+
+    // Fixed masks without bit 15 leave irq high, bit 15 takes it low by its response
+    expect_write(STATUS, 32'h0000_4000, OKAY);
+    check(irq == 1'b1, "irq stays after a W1C of 0x4000");
+    expect_write(STATUS, 32'h0000_7F00, OKAY);
+    check(irq == 1'b1, "irq stays after a W1C of 0x7F00");
+    expect_read(STATUS, 32'h0000_8010);
+    axi_write(STATUS, 32'h0000_8000, resp);
+    check(resp == OKAY, "W1C of bit 15");
+    check(!irq_at_bvalid, "irq low by the response of the W1C of bit 15");
+    expect_read(STATUS, 32'h0000_0010);
+    expect_write(STATUS, 32'h0000_8000, OKAY);
+    expect_read(STATUS, 32'h0000_0010);
+
+    // The enable reaches irq one cycle after its response, and only through bit 14
+    expect_write(IRQ_ENABLE, 32'h0000_0000, OKAY);
+    expect_write(CONTROL, 32'h0000_000C, OKAY);
+    repeat (3) @(negedge axi_clk);
+    check(irq == 1'b0, "irq with IRQ_ENABLE clear");
+    expect_write(IRQ_ENABLE, 32'h0000_3F00, OKAY);
+    repeat (3) @(negedge axi_clk);
+    check(irq == 1'b0, "irq with every enable but bit 14");
+    axi_write(IRQ_ENABLE, 32'h0000_4000, resp);
+    check(resp == OKAY && !irq_at_bvalid && irq, "irq one cycle after the response of the enabling write");
+    expect_write(IRQ_ENABLE, 32'h0000_C000, SLVERR);
+    expect_write(IRQ_ENABLE, 32'h0000_8000, SLVERR);
+    expect_read(IRQ_ENABLE, 32'h0000_4000);
+
+    // W1C with other sticky bits, a write-back of the value read, and an event in the cycle of the W1C
+    pulse_underrun();
+    repeat (3) @(negedge axi_clk);
+    expect_read(STATUS, 32'h0000_A010);
+    expect_write(STATUS, 32'h0000_2000, OKAY);
+    expect_read(STATUS, 32'h0000_8010);
+    check(irq == 1'b1, "irq stays after a W1C of another bit");
+    pulse_underrun();
+    expect_write(STATUS, 32'h0000_A000, OKAY);
+    expect_read(STATUS, 32'h0000_0010);
+    check(irq == 1'b0, "irq low after a W1C of 0xA000");
+    expect_write(CONTROL, 32'h0000_000C, OKAY);
+    pulse_underrun();
+    expect_read(STATUS, 32'h0000_A010);
+    expect_write(STATUS, 32'h0000_A010, OKAY);
+    expect_read(STATUS, 32'h0000_0010);
+    expect_write(CONTROL, 32'h0000_000C, OKAY);
+    underrun_at_execute = 1'b1;
+    expect_write(STATUS, 32'h0000_8000, OKAY);
+    underrun_at_execute = 1'b0;
+    expect_read(STATUS, 32'h0000_2010);
+    expect_write(STATUS, 32'h0000_2000, OKAY);
+
+    // Bit 15 in a write to another register is refused, and the reads after it are not
+    expect_write(CONTROL, 32'h0000_8000, SLVERR);
+    expect_read(STATUS, 32'h0000_0010);
+    expect_write(FB_DELAY, 32'h0000_8001, SLVERR);
+    expect_read(FB_DELAY, 32'h0);
+    expect_write(STAGED_COEF, 32'h0000_8001, SLVERR);
+    expect_read(STAGED_COEF, 32'h0000_0300);
+    expect_write(CONFIG, 32'h0000_8000, SLVERR);
+    expect_read(CONFIG, 32'h0);
+    expect_read(IRQ_ENABLE, 32'h0000_4000);
+
+    // CANCEL, CAPTURE and COMMIT: the capture starts and the COMMIT is dropped
+    expect_write(CONTROL, 32'h0000_000D, OKAY);
+    check(cap_starts == starts + 1, "CANCEL with CAPTURE starts a capture while the COMMIT is dropped");
+    expect_read(STATUS, 32'h0000_8011);
+    expect_write(CONTROL, 32'h0000_0008, OKAY);
+    expect_write(STATUS, 32'h0000_8000, OKAY);
+    expect_read(STATUS, 32'h0000_0010);
+    check(irq == 1'b0, "irq low at the end");
+    expect_write(IRQ_ENABLE, 32'h0, OKAY);
+  endtask
+
+  // CANCEL with COMMIT moved across the engine's staged writes, with the flags clear and preset from an
+  // earlier cancel. At the engine's last write with done the COMMIT is still dropped on preset flags, although
+  // that write leaves STAGED_PARTIAL clear.
+  task automatic test_commit_dropped_sweep;
+    logic [1:0]  resp;
+    logic [31:0] old_words [16];
+    logic [31:0] staged_words [16];
+    int offsets_seen [int];
+    int preset_offset;
+    int offset;
+    bit dropped;
+    bit partial;
+    for (int preset = 0; preset < 2; preset++) begin
+      offsets_seen.delete();
+      for (int lead = 0; lead < 16; lead++) begin
+        preset_offset = -1;
+        if (preset != 0)
+          preset_flags(preset_offset);
+        else
+          reset_core();
+        for (int i = 0; i < COEFS; i++)
+          old_words[i] = (i <= preset_offset) ? 32'h0000_0300 + 32'(i) : (i == 0 ? 32'h0000_1000 : 32'h0);
+        force_state(1'b0, 1'b1, 1'b0);
+        fork
+          begin
+            repeat (lead) @(posedge core_clk);
+            end_update(1'b0, 2'b00, 16'd5, 32'h0000_0500);
+          end
+          begin
+            repeat (6) @(posedge core_clk);
+            axi_write(CONTROL, 32'h0000_000C, resp);
+          end
+        join
+        repeat (4) @(posedge core_clk);
+        offset = execute_cycle - engine_first_cycle;
+        offsets_seen[offset] = 1;
+        dropped = (preset != 0) ? offset <= COEFS : (offset >= 0 && offset < COEFS);
+        partial = (preset != 0) ? offset < COEFS : dropped;
+        check(resp == OKAY, $sformatf("CANCEL with COMMIT across the staged writes (flags %0d, offset %0d)", preset,
+                                      offset));
+        expect_read(STATUS, (dropped ? 32'h0000_8000 : 32'h0000_0004) | (offset >= COEFS ? 32'h0000_0400 : 32'h0)
+                            | (partial ? 32'h0000_0010 : 32'h0));
+        for (int i = 0; i < COEFS; i++) begin
+          staged_words[i] = (offset >= i) ? 32'h0000_0500 + 32'(i) : old_words[i];
+          expect_read(STAGED_COEF + 12'(4 * i), staged_words[i]);
+        end
+        expect_read(STAGED_DELAYS, (offset >= COEFS) ? 32'h0004_0301 & DELAY_FIELDS : DELAYS_RESET);
+
+        // A dropped COMMIT arms nothing, a kept one swaps at the next gap
+        packet_gap();
+        expect_read(STATUS, (dropped ? 32'h0000_8000 : 32'h0000_4000) | (offset >= COEFS ? 32'h0000_0400 : 32'h0)
+                            | (partial ? 32'h0000_0010 : 32'h0));
+        for (int i = 0; i < COEFS; i++)
+          expect_read(ACTIVE_COEF + 12'(4 * i), dropped ? (i == 0 ? 32'h0000_1000 : 32'h0) : staged_words[i]);
+
+        // At the last write the bank is whole after the drop, so COMMIT alone is taken
+        if (dropped && !partial) begin
+          expect_write(STATUS, 32'h0000_8400, OKAY);
+          expect_write(CONTROL, 32'h0000_0004, OKAY);
+          expect_read(STATUS, 32'h0000_0004);
+          packet_gap();
+          expect_read(STATUS, 32'h0000_4000);
+          expect_read(ACTIVE_COEF, 32'h0000_0500);
+        end
+      end
+      for (int offset = -2; offset <= COEFS + 1; offset++)
+        check(offsets_seen.exists(offset), $sformatf("CANCEL with COMMIT at offset %0d (flags %0d) was covered",
+                                                     offset, preset));
+    end
+  endtask
+
+  // A core reset in each cycle of a STATUS W1C of bit 15 and of a CANCEL with COMMIT on preset flags
+  task automatic test_core_reset_sweep_dropped(input int length);
+    logic [1:0]  resp;
+    int offset;
+    int answered;
+    int refused;
+    bit after;
+    expect_write(IRQ_ENABLE, 32'h0000_4000, OKAY);
+    for (int kind = 0; kind < 2; kind++) begin
+      answered = 0;
+      refused = 0;
+      for (int lead = 0; lead < 16; lead++) begin
+        preset_flags(offset);
+        if (kind == 0) begin
+          expect_write(CONTROL, 32'h0000_000C, OKAY);
+          expect_read(STATUS, 32'h0000_8010);
+        end
+        fork
+          axi_write(kind == 0 ? STATUS : CONTROL, kind == 0 ? 32'h0000_8000 : 32'h0000_000C, resp);
+          begin
+            repeat (lead) @(posedge core_clk);
+            reset_core(length);
+          end
+        join
+        repeat (2) @(posedge core_clk);
+        after = execute_cycle > reset_last_cycle;
+        if (resp == OKAY) begin
+          answered++;
+        end else begin
+          check(!after, "a refused access did not execute");
+          refused++;
+        end
+        // The reset clears the bit and the flags, so a CANCEL with COMMIT after it arms the identity bank
+        expect_read(STATUS, (kind == 1 && after) ? 32'h0000_0004 : 32'h0);
+        check(irq == 1'b0, "irq after the core reset");
+      end
+      check(answered > 0 && refused > 0, $sformatf("access kind %0d of release 1.3.1 met the core reset on both sides",
+                                                  kind));
+    end
+    expect_write(IRQ_ENABLE, 32'h0, OKAY);
+  endtask
+
+  // An axi reset in each cycle of a STATUS W1C of bit 15 and of a CANCEL with COMMIT on preset flags, then a
+  // STATUS write with bit 15 clear or a STATUS read in the first cycle after it
+  task automatic test_axi_reset_sweep_dropped(input int length);
+    logic [1:0]  resp;
+    logic [31:0] data;
+    int          offset;
+    bit          response_seen;
+    bit          reached;
+    bit          set_after;
+    preset_flags(offset);
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int lead = 0; lead < 10; lead++) begin
+        expect_write(IRQ_ENABLE, 32'h0000_4000, OKAY);
+        if (kind == 0) begin
+          expect_write(CONTROL, 32'h0000_000C, OKAY);
+          expect_read(STATUS, 32'h0000_8010);
+        end else begin
+          expect_write(STATUS, 32'h0000_8000, OKAY);
+          expect_read(STATUS, 32'h0000_0010);
+        end
+        mark_address = (kind == 0) ? STATUS[11:2] : CONTROL[11:2];
+        mark_data = (kind == 0) ? 32'h0000_8000 : 32'h0000_000C;
+        mark_seen = 1'b0;
+        response_seen = 1'b0;
+        @(negedge axi_clk);
+        fork
+          begin
+            repeat (lead) @(negedge axi_clk);
+            axi_rst_n = 1'b0;
+            repeat (length) @(negedge axi_clk);
+            axi_rst_n = 1'b1;
+          end
+          begin
+            repeat (2) @(negedge axi_clk);
+            awvalid = 1'b1;
+            awaddr = (kind == 0) ? STATUS : CONTROL;
+            wvalid = 1'b1;
+            wdata = mark_data;
+            wstrb = 4'hF;
+            bready = 1'b1;
+            @(negedge axi_clk);
+            awvalid = 1'b0;
+            wvalid = 1'b0;
+            for (int n = 0; n < 20 && !axi_rst; n++) begin
+              if (bvalid) begin
+                response_seen = 1'b1;
+                check(bresp == OKAY, "response before the axi reset");
+              end
+              @(negedge axi_clk);
+            end
+          end
+        join
+        bready = 1'b0;
+        repeat (2) @(posedge core_clk);
+        reached = mark_seen;
+        check(reached == (lead >= 2), $sformatf("access kind %0d reached the core iff the reset came later (lead %0d)",
+                                                kind, lead));
+        check(!response_seen || reached, "a response implies the access reached the core");
+        set_after = (kind == 0) ? !reached : reached;
+
+        // First cycle out of reset
+        while (axi_rst)
+          @(negedge axi_clk);
+        if (kind == 0) begin
+          awvalid = 1'b1;
+          awaddr = STATUS;
+          wvalid = 1'b1;
+          wdata = 32'h0000_0000;
+          wstrb = 4'hF;
+          check(awready && wready, "write accepted in the first cycle after the axi reset");
+          @(negedge axi_clk);
+          awvalid = 1'b0;
+          wvalid = 1'b0;
+          take_write_response(resp, 0);
+          check(resp == OKAY, "first write after the axi reset");
+        end else begin
+          arvalid = 1'b1;
+          araddr = STATUS;
+          check(arready, "arready in the first cycle after the axi reset");
+          @(negedge axi_clk);
+          arvalid = 1'b0;
+          take_read_response(data, resp, 0);
+          check(resp == OKAY, "first read after the axi reset");
+          check_value(data, set_after ? 32'h0000_8010 : 32'h0000_0010, "STATUS in the first cycle after the axi reset");
+        end
+        expect_read(STATUS, set_after ? 32'h0000_8010 : 32'h0000_0010);
+        expect_read(IRQ_ENABLE, 32'h0);
+        check(irq == 1'b0, "irq low after the axi reset");
+      end
+    end
+    expect_write(STATUS, 32'h0000_8000, OKAY);
+  endtask
+
   // Random accesses against the register model
   logic [159:0] vectors [VECTORS];
 
@@ -1539,6 +1897,9 @@
        expected_irq} = vectors[n][159:24];
       if (n == 137 && corrupt != 0)
         expected_data = expected_data ^ 32'h1;
+      // The vectors come from the register model of release 1.3, which reads METAL 0
+      if (op == 4'd0 && address == REVISION && expected_resp == 4'd0)
+        expected_data[3:0] = METAL;
       case (op)
         4'd0, 4'd1: begin
           force_state(flags[0], flags[1], flags[2]);
@@ -1620,6 +1981,16 @@
     $display("axi reset sweep");
     test_axi_reset_sweep(8);
     test_axi_reset_sweep(1);
+    $display("commit dropped");
+    test_commit_dropped();
+    $display("commit dropped across the staged writes");
+    test_commit_dropped_sweep();
+    $display("core reset sweep of release 1.3.1");
+    test_core_reset_sweep_dropped(16);
+    test_core_reset_sweep_dropped(2);
+    $display("axi reset sweep of release 1.3.1");
+    test_axi_reset_sweep_dropped(8);
+    test_axi_reset_sweep_dropped(1);
     $display("model vectors");
     test_vectors();
     $display("%0d checks, %0d errors", checks, errors);
