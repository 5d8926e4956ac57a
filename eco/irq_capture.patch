diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=reset_event_core +verilator+rand+reset+2",
       "+test=reset_event_apb +verilator+rand+reset+2",
       "+test=reset_run +verilator+rand+reset+2",
-      "+test=reset_run +verilator+rand+reset+2 +verilator+seed+7 +seed=7"
+      "+test=reset_run +verilator+rand+reset+2 +verilator+seed+7 +seed=7",
+      "+test=irq_capture +verilator+rand+reset+2"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/rtl/dpd_apb_regs.v b/rtl/dpd_apb_regs.v
--- a/rtl/dpd_apb_regs.v
+++ b/rtl/dpd_apb_regs.v
@@ -31,6 +31,7 @@
   localparam [9:0] ADDR_DELAY = 10'h004;
   localparam [9:0] ADDR_STEP = 10'h005;
   localparam [9:0] ADDR_PASSES = 10'h006;
+  localparam [9:0] ADDR_IRQ_CAPTURE = 10'h007;
   localparam [9:0] ADDR_TAP0 = 10'h008;
   localparam [9:0] ADDR_TAP1 = 10'h009;
   localparam [9:0] ADDR_TAP2 = 10'h00A;
@@ -41,6 +42,7 @@
   localparam [31:0] TAP_VALUE = TAPS;
   localparam [3:0] COEF_COUNT = COUNT[3:0];
   localparam [2:0] TAP_COUNT = TAP_VALUE[2:0];
+  localparam [3:0] LAYOUT_REVISION = 4'd1;
 
   localparam [1:0] COEF_IDLE = 2'd0;
   localparam [1:0] COEF_WAIT = 2'd1;
@@ -58,6 +60,7 @@
 
   reg        core_reset_hold;
   reg        irq_enable;
+  reg        irq_capture;
   reg [1:0]  chain;
   reg [9:0]  delay;
   reg [3:0]  step;
@@ -81,6 +84,7 @@
   wire        select_cmd;
   wire        select_status;
   wire        select_irq_enable;
+  wire        select_irq_capture;
   wire        select_coef;
   wire [3:0]  coef_index;
   wire        coef_part;
@@ -102,6 +106,7 @@
   wire        done_next;
   wire        captured_next;
   wire        irq_enable_next;
+  wire        irq_capture_next;
   wire        read_cycle;
 
   // reset and status synchronizers into pclk
@@ -165,6 +170,7 @@
   assign select_cmd = word_addr == ADDR_CMD;
   assign select_status = word_addr == ADDR_STATUS;
   assign select_irq_enable = word_addr == ADDR_IRQ_EN;
+  assign select_irq_capture = word_addr == ADDR_IRQ_CAPTURE;
   assign coef_index = paddr[6:3];
   assign coef_part = paddr[2];
   assign select_coef = (paddr[11:7] == 5'b00010) & (coef_index < COEF_COUNT);
@@ -237,6 +243,7 @@
   always @(posedge pclk) begin
     if (reg_reset) begin
       irq_enable <= 1'b0;
+      irq_capture <= 1'b0;
       chain <= 2'd0;
       delay <= 10'd0;
       step <= 4'd0;
@@ -247,6 +254,7 @@
       tap3 <= 16'd0;
     end else if (reg_write) begin
       irq_enable <= irq_enable_next;
+      irq_capture <= irq_capture_next;
       if (word_addr == ADDR_CHAIN) begin
         chain <= pwdata[1:0];
       end
@@ -305,6 +313,7 @@
   assign done_next = estimate_event | (done & ~(reg_write & select_status & pwdata[1]) & ~accept_estimate);
   assign captured_next = capture_event | (captured & ~(reg_write & select_status & pwdata[2]) & ~accept_capture);
   assign irq_enable_next = (reg_write & select_irq_enable) ? pwdata[0] : irq_enable;
+  assign irq_capture_next = (reg_write & select_irq_capture) ? pwdata[0] : irq_capture;
 
   always @(posedge pclk) begin
     if (cross_reset) begin
@@ -314,7 +323,7 @@
     end else begin
       done <= done_next;
       captured <= captured_next;
-      irq <= done_next & irq_enable_next;
+      irq <= (done_next & irq_enable_next) | (captured_next & irq_capture_next);
     end
   end
 
@@ -328,11 +337,12 @@
       ADDR_DELAY: read_value = {22'd0, delay};
       ADDR_STEP: read_value = {28'd0, step};
       ADDR_PASSES: read_value = {28'd0, passes};
+      ADDR_IRQ_CAPTURE: read_value = {31'd0, irq_capture};
       ADDR_TAP0: read_value = {16'd0, tap0};
       ADDR_TAP1: read_value = {16'd0, tap1};
       ADDR_TAP2: read_value = {16'd0, tap2};
       ADDR_TAP3: read_value = {16'd0, tap3};
-      ADDR_INFO: read_value = {24'd0, COEF_COUNT, 1'b0, TAP_COUNT};
+      ADDR_INFO: read_value = {20'd0, LAYOUT_REVISION, COEF_COUNT, 1'b0, TAP_COUNT};
       default: read_value = 32'd0;
     endcase
     if (select_coef) begin
diff -ruN a/tb/dpd_est_tb.sv b/tb/dpd_est_tb.sv
--- a/tb/dpd_est_tb.sv
+++ b/tb/dpd_est_tb.sv
@@ -14,10 +14,13 @@
   localparam logic [11:0] REG_DELAY = 12'h010;
   localparam logic [11:0] REG_STEP = 12'h014;
   localparam logic [11:0] REG_PASSES = 12'h018;
+  localparam logic [11:0] REG_IRQ_CAPTURE = 12'h01c;
   localparam logic [11:0] REG_TAP0 = 12'h020;
   localparam logic [11:0] REG_INFO = 12'h030;
   localparam logic [11:0] REG_COEF = 12'h100;
 
+  localparam logic [3:0] LAYOUT_REVISION = 4'd1;
+
   localparam logic [31:0] CMD_CAPTURE = 32'h1;
   localparam logic [31:0] CMD_ESTIMATE = 32'h2;
 
@@ -108,6 +111,8 @@
   longint cycle = 0;
   longint pcycle = 0;
   logic pclk_sample = 1'b0;
+  longint pclk_rise_ps = 0;
+  longint pclk_stretch_ps = 0;
 
   initial begin : core_clock
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -122,14 +127,20 @@
   end
 
   // cycle and pcycle count rising edges and change just before them; pclk_sample
-  // rises 1 ns ahead of each rising edge of pclk, where the APB outputs are sampled
+  // rises 1 ns ahead of each rising edge of pclk, where the APB outputs are sampled;
+  // a stretch set by a test lengthens the low phase of the period after the next rising edge
   initial begin : apb_clock
+    longint stretch_ps;
     #3.3ns;
     forever begin
       pcycle = pcycle + 1;
+      pclk_rise_ps = longint'(now_ns() * 1000.0);
+      stretch_ps = pclk_stretch_ps;
+      pclk_stretch_ps = 0;
       pclk = 1'b1;
       pclk_sample = 1'b0;
       #5ns pclk = 1'b0;
+      #(real'(stretch_ps) * 1ps);
       #4ns pclk_sample = 1'b1;
       #1ns;
     end
@@ -528,6 +539,7 @@
   longint apb_done_cycle = 0;
   longint apb_done_pcycle = 0;
   real apb_done_ns = 0.0;
+  logic apb_done_irq = 1'b0;
   bit apb_idle_next = 1'b0;
   int apb_setups = 0;
 
@@ -601,6 +613,7 @@
           if (!apb_aborted) begin
             apb_rdata = prdata;
             apb_error = pslverr;
+            apb_done_irq = irq;
             @(posedge pclk);
             if (!presetn) apb_aborted = 1'b1;
             apb_done_cycle = cycle;
@@ -616,6 +629,34 @@
 
   logic [31:0] status = 32'd0;
   bit irq_enabled = 1'b0;
+  bit capture_irq_enabled = 1'b0;
+
+  function automatic logic irq_model(input logic [31:0] status_value);
+    return (status_value[DONE] && irq_enabled) || (status_value[CAPTURED] && capture_irq_enabled);
+  endfunction
+
+  // irq against every STATUS read; the first read that shows CORE_RESET may still show
+  // DONE or CAPTURED, and irq may already have dropped there
+  always @(posedge pclk_sample) begin
+    if (apb_judged && presetn && apb_low_edges == 0 && psel && penable && !pwrite && pready && !pslverr
+        && paddr[11:2] == REG_STATUS[11:2]) begin
+      if (!(prdata[CORE_RESET] && prdata[2:1] != 2'b00) && irq !== irq_model(prdata)) begin
+        fail($sformatf("irq %0d with STATUS %04b, IRQ_EN %0d and IRQ_CAPTURE %0d", irq, prdata[3:0],
+                       irq_enabled, capture_irq_enabled));
+      end
+    end
+  end
+
+  // irq held at one level while a test asks for it
+  int irq_hold = -1;
+  string irq_hold_what = "";
+
+  always @(posedge pclk_sample) begin
+    if (irq_hold >= 0 && irq !== 1'(irq_hold)) begin
+      fail($sformatf("irq %0d %s, expected %0d", irq, irq_hold_what, irq_hold));
+      irq_hold = -1;
+    end
+  end
 
   // register helpers
 
@@ -642,6 +683,7 @@
   longint est_start_cycle = 0;
   real est_start_ns = 0.0;
   longint est_first_cycles = 0;
+  bit est_captured = 1'b0;
 
   // watchdog
 
@@ -665,6 +707,9 @@
   int core_resets = 0;
   int apb_resets = 0;
 
+  // set while several cases run one after another, each from a power-on at the minimum length
+  bit chained_cases = 1'b0;
+
   logic [31:0] coef_known = 32'd0;
 
   // sequences live in a class because the simulator compiles class methods once,
@@ -762,8 +807,12 @@
       if (apb_aborted || apb_error) fail("INFO read refused");
       taps = int'(apb_rdata[2:0]);
       coef_count = int'(apb_rdata[7:4]);
-      note($sformatf("INFO %08h: TAPS %0d, %0d coefficients", apb_rdata, taps, coef_count));
-      if (taps < 3 || taps > 5 || coef_count != 3 * taps || apb_rdata[31:8] != 0 || apb_rdata[3] != 0) begin
+      note($sformatf("INFO %08h: TAPS %0d, %0d coefficients, layout revision %0d", apb_rdata, taps, coef_count,
+                     apb_rdata[11:8]));
+      if (apb_rdata[11:8] != LAYOUT_REVISION) begin
+        fail($sformatf("INFO layout revision %0d, expected %0d", apb_rdata[11:8], LAYOUT_REVISION));
+      end
+      if (taps < 3 || taps > 5 || coef_count != 3 * taps || apb_rdata[31:12] != 0 || apb_rdata[3] != 0) begin
         fail("INFO does not hold a TAPS of 3 to 5 with three coefficients per tap");
         finish_bench();
       end
@@ -815,6 +864,7 @@
       note($sformatf("presetn low for %0.1f ns", length_ns));
       presetn = 1'b0;
       irq_enabled = 1'b0;
+      capture_irq_enabled = 1'b0;
       #(length_ns * 1ns);
       presetn = 1'b1;
       apb_resets++;
@@ -840,7 +890,7 @@
       check_register(REG_PASSES, 32'd0, "PASSES after reset");
       for (int i = 0; i < 4; i++) check_register(REG_TAP0 + 12'(4 * i), 32'd0, $sformatf("TAP%0d after reset", i));
       check_register(REG_CMD, 32'd0, "CMD");
-      check_register(12'h01c, 32'd0, "unmapped 01c");
+      check_register(REG_IRQ_CAPTURE, 32'd0, "IRQ_CAPTURE after reset");
       check_register(12'h0fc, 32'd0, "unmapped 0fc");
       check_coefficients(0, "after reset");
     endtask
@@ -941,6 +991,7 @@
       est_start_cycle = apb_done_cycle;
       est_start_ns = apb_done_ns;
       read_status();
+      est_captured = status[CAPTURED];
       if (!status[BUSY] || status[DONE]) begin
         fail($sformatf("STATUS right after the estimation start shows BUSY %0d DONE %0d", status[BUSY], status[DONE]));
       end
@@ -976,16 +1027,21 @@
           return;
         end
       end
-      if (status[CAPTURED]) fail("CAPTURED set by an estimation");
+      if (status[CAPTURED] != est_captured) begin
+        fail($sformatf("CAPTURED %0d after an estimation, %0d at its start", status[CAPTURED], est_captured));
+      end
       @(posedge pclk_sample);
-      if (irq != irq_enabled) fail($sformatf("irq %0d with DONE set and IRQ_EN %0d", irq, irq_enabled));
+      if (irq !== irq_model(status)) begin
+        fail($sformatf("irq %0d with STATUS %04b, IRQ_EN %0d and IRQ_CAPTURE %0d", irq, status[3:0], irq_enabled,
+                       capture_irq_enabled));
+      end
       if (which != 0) check_coefficients(which, $sformatf("after estimation %0d", which));
       if (clear_done) begin
         write_register(REG_STATUS, 32'h2);
         read_status();
         if (status[DONE]) fail("DONE does not clear on write 1");
         @(posedge pclk_sample);
-        if (irq !== 1'b0) fail("irq high after DONE cleared");
+        if (irq !== irq_model(status)) fail($sformatf("irq %0d after DONE cleared with STATUS %04b", irq, status[3:0]));
       end
     endtask
 
@@ -1635,6 +1691,417 @@
       check_reset_values();
     endtask
 
+    // capture interrupt
+
+    task automatic write_capture_enable(input logic [31:0] value);
+      write_register(REG_IRQ_CAPTURE, value);
+      capture_irq_enabled = value[0];
+    endtask
+
+    task automatic write_done_enable(input logic [31:0] value);
+      write_register(REG_IRQ_EN, value);
+      irq_enabled = value[0];
+    endtask
+
+    // irq in the access cycle of the write just completed and in the cycle after its edge
+    task automatic check_irq_step(input logic level_before, input logic level_after, input string what);
+      if (apb_done_irq !== level_before) begin
+        fail($sformatf("irq %0d before %s, expected %0d", apb_done_irq, what, level_before));
+      end
+      @(posedge pclk_sample);
+      if (irq !== level_after) fail($sformatf("irq %0d in the cycle of %s, expected %0d", irq, what, level_after));
+    endtask
+
+    task automatic check_irq(input logic want, input string what);
+      @(posedge pclk_sample);
+      if (irq !== want) fail($sformatf("irq %0d %s, expected %0d", irq, what, want));
+    endtask
+
+    function automatic void hold_irq(input int level, input string what);
+      irq_hold_what = what;
+      irq_hold = level;
+    endfunction
+
+    function automatic void release_irq();
+      irq_hold = -1;
+    endfunction
+
+    // a capture of random words that leaves CAPTURED set
+    task automatic capture_kept();
+      capture_start(1'b0, -1, ANY);
+      capture_finish(1'b0);
+    endtask
+
+    task automatic irq_setup(input bit resets_at_minimum);
+      start_streams(cycle_units(0.35), 0);
+      power_on((resets_at_minimum || chained_cases) ? RESET_NS : 100.0);
+      check_status(4'b0000, "after power-on");
+      load_case("second");
+      configure(case_passes1);
+    endtask
+
+    // DONE with IRQ_EN alone, CAPTURED set all the while
+    task automatic test_irq_done();
+      irq_setup(1'b0);
+      write_capture_enable(32'd0);
+      check_irq_step(1'b0, 1'b0, "an IRQ_CAPTURE write of 0");
+
+      hold_irq(0, "with CAPTURED set and IRQ_CAPTURE 0");
+      capture_kept();
+      estimate_start(0, 1, case_chain);
+      release_irq();
+      estimate_finish(0, 1'b0);
+      check_status(4'b0110, "DONE and CAPTURED");
+
+      write_done_enable(32'd0);
+      check_irq_step(1'b1, 1'b0, "an IRQ_EN write of 0 with DONE set");
+      write_done_enable(32'd1);
+      check_irq_step(1'b0, 1'b1, "an IRQ_EN write of 1 with DONE set");
+      write_register(REG_STATUS, 32'h2);
+      check_irq_step(1'b1, 1'b0, "a STATUS write of 1 to DONE with CAPTURED set");
+
+      // the enable, not a missing path, kept irq low on CAPTURED
+      write_capture_enable(32'd1);
+      check_irq_step(1'b0, 1'b1, "an IRQ_CAPTURE write of 1 with CAPTURED set");
+      check_status(4'b0100, "CAPTURED after the interrupt checks");
+    endtask
+
+    // CAPTURED with IRQ_CAPTURE alone
+    task automatic test_irq_captured();
+      irq_setup(1'b0);
+      write_done_enable(32'd0);
+      check_register(REG_IRQ_CAPTURE, 32'd0, "IRQ_CAPTURE after power-on");
+      write_capture_enable(32'hffffffff);
+      check_irq_step(1'b0, 1'b0, "an IRQ_CAPTURE write of ones with CAPTURED clear");
+      check_register(REG_IRQ_CAPTURE, 32'd1, "IRQ_CAPTURE written with ones");
+
+      capture_kept();
+      check_irq(1'b1, "with CAPTURED and IRQ_CAPTURE set");
+      write_capture_enable(32'd0);
+      check_irq_step(1'b1, 1'b0, "an IRQ_CAPTURE write of 0 with CAPTURED set");
+      write_capture_enable(32'd1);
+      check_irq_step(1'b0, 1'b1, "an IRQ_CAPTURE write of 1 with CAPTURED set");
+
+      // DONE has no effect with IRQ_EN 0
+      hold_irq(1, "during an estimation with CAPTURED set");
+      estimate_start(0, 1, case_chain);
+      estimate_finish(0, 1'b1);
+      release_irq();
+
+      // a capture start clears CAPTURED, and its end sets it again
+      capture_start(1'b0, -1, ANY);
+      check_irq(1'b0, "after a capture start cleared CAPTURED");
+      capture_finish(1'b0);
+      check_irq(1'b1, "after the second capture");
+    endtask
+
+    task automatic test_irq_both();
+      irq_setup(1'b0);
+      write_capture_enable(32'd1);
+      check_irq_step(1'b0, 1'b0, "an IRQ_CAPTURE write of 1 with CAPTURED clear");
+
+      capture_kept();
+      check_irq(1'b1, "with CAPTURED and IRQ_CAPTURE set");
+      hold_irq(1, "during an estimation with CAPTURED set");
+      estimate_start(0, 1, case_chain);
+      estimate_finish(0, 1'b0);
+      release_irq();
+      check_status(4'b0110, "DONE and CAPTURED");
+
+      // either term alone keeps irq high
+      write_register(REG_STATUS, 32'h4);
+      check_irq_step(1'b1, 1'b1, "a STATUS write of 1 to CAPTURED with DONE and IRQ_EN set");
+      write_register(REG_STATUS, 32'h2);
+      check_irq_step(1'b1, 1'b0, "a STATUS write of 1 to DONE with CAPTURED clear");
+
+      capture_kept();
+      estimate(0, 1'b0);
+      write_done_enable(32'd0);
+      check_irq_step(1'b1, 1'b1, "an IRQ_EN write of 0 with CAPTURED and IRQ_CAPTURE set");
+      write_capture_enable(32'd0);
+      check_irq_step(1'b1, 1'b0, "an IRQ_CAPTURE write of 0 with IRQ_EN 0");
+      write_register(REG_STATUS, 32'h6);
+      check_status(4'b0000, "after DONE and CAPTURED cleared");
+    endtask
+
+    task automatic test_irq_clear();
+      irq_setup(1'b0);
+      write_capture_enable(32'd1);
+      capture_kept();
+      check_irq(1'b1, "with CAPTURED and IRQ_CAPTURE set");
+
+      write_register(REG_STATUS, 32'h2);
+      check_irq_step(1'b1, 1'b1, "a STATUS write of 1 to DONE only");
+      write_register(REG_STATUS, 32'h4);
+      check_irq_step(1'b1, 1'b0, "a STATUS write of 1 to CAPTURED");
+      hold_irq(0, "after CAPTURED cleared");
+      check_status(4'b0000, "after CAPTURED cleared");
+      check_register(REG_IRQ_CAPTURE, 32'd1, "IRQ_CAPTURE after CAPTURED cleared");
+      pclk_cycles(20);
+      release_irq();
+    endtask
+
+    // irq high from CAPTURED, then one or both resets at the minimum length
+    task automatic irq_reset(input bit core, input bit apb);
+      string which;
+      which = (core && apb) ? "both resets" : core ? "rst_n" : "presetn";
+      irq_setup(1'b1);
+      write_capture_enable(32'd1);
+      capture_kept();
+      check_irq(1'b1, "with CAPTURED and IRQ_CAPTURE set before the reset");
+      check_status(4'b0100, "before the reset");
+      pclk_cycles(1);
+      #2.3ns;
+
+      // irq is low from the fourth pclk edge after the fall, because CORE_RESET is set within
+      // 3 cycles and clears CAPTURED one edge later
+      fork
+        if (core) core_reset_pulse(RESET_NS);
+        if (apb) apb_reset_pulse(RESET_NS);
+        begin
+          repeat (4) @(posedge pclk);
+          hold_irq(0, {"from the fourth pclk edge of ", which});
+        end
+      join
+      if (core && !apb) begin
+        expect_refused(1'b1, REG_CMD, CMD_CAPTURE, "CAPTURE in the first pclk cycle after rst_n rises");
+      end
+      if (core) wait_core_ready();
+      check_status(4'b0000, {"after ", which});
+      check_register(REG_IRQ_CAPTURE, (apb ? 32'd0 : 32'd1), {"IRQ_CAPTURE after ", which});
+      check_register(REG_IRQ_EN, (apb ? 32'd0 : 32'd1), {"IRQ_EN after ", which});
+      pclk_cycles(20);
+      release_irq();
+
+      // the enable kept across rst_n still works, the one cleared by presetn stays off
+      if (!apb) begin
+        capture_kept();
+        check_irq(1'b1, {"on the first capture after ", which});
+      end else begin
+        configure(case_passes1);
+        hold_irq(0, {"on the first capture after ", which});
+        capture_kept();
+        pclk_cycles(20);
+        release_irq();
+      end
+    endtask
+
+    // a release 1.1 driver writes ones to unlisted bits and clears only DONE
+    task automatic test_irq_legacy_driver();
+      irq_setup(1'b0);
+      write_done_enable(32'hffffffff);
+      check_register(REG_IRQ_EN, 32'd1, "IRQ_EN written with ones");
+      check_register(REG_IRQ_CAPTURE, 32'd0, "IRQ_CAPTURE after an IRQ_EN write of ones");
+
+      hold_irq(0, "with IRQ_EN written with ones and CAPTURED set");
+      capture_kept();
+      pclk_cycles(20);
+      estimate_start(0, 1, case_chain);
+      release_irq();
+      estimate_finish(0, 1'b0);
+      write_register(REG_STATUS, 32'h2);
+      check_irq_step(1'b1, 1'b0, "a STATUS write of 1 to DONE with CAPTURED set");
+      hold_irq(0, "after DONE cleared with CAPTURED set");
+      check_status(4'b0100, "after DONE cleared");
+      pclk_cycles(20);
+      release_irq();
+
+      // a release 1.2 driver would get the interrupt from the CAPTURED still set
+      write_capture_enable(32'd1);
+      check_irq_step(1'b0, 1'b1, "an IRQ_CAPTURE write of 1 with CAPTURED set");
+    endtask
+
+    task automatic test_revision();
+      logic [31:0] info;
+      power_on(RESET_NS);
+      apb_read(REG_INFO);
+      info = apb_rdata;
+      if (info[11:8] != LAYOUT_REVISION) begin
+        fail($sformatf("INFO layout revision %0d, expected %0d", info[11:8], LAYOUT_REVISION));
+      end
+      if (info[2:0] < 3 || info[2:0] > 5) fail($sformatf("INFO TAPS %0d", info[2:0]));
+      if (info[7:4] != 4'(3 * info[2:0])) begin
+        fail($sformatf("INFO coefficient count %0d with TAPS %0d", info[7:4], info[2:0]));
+      end
+      if (info[31:12] != 0 || info[3] != 0) fail($sformatf("INFO %08h has unlisted bits set", info));
+
+      apb_write(REG_INFO, 32'h0);
+      check_register(REG_INFO, info, "INFO after a write of zeros");
+      apb_write(REG_INFO, 32'hffffffff);
+      check_register(REG_INFO, info, "INFO after a write of ones");
+      core_reset_pulse(RESET_NS);
+      wait_core_ready();
+      check_register(REG_INFO, info, "INFO after rst_n");
+      apb_reset_pulse(RESET_NS);
+      check_register(REG_INFO, info, "INFO after presetn");
+    endtask
+
+    // move pclk once so that its rising edges keep one phase, 3 ns after the core edge
+    // where the last capture item is taken; with both periods fixed the capture end then
+    // reaches CAPTURED the same number of pclk edges after the reference edge in every capture
+    task automatic align_pclk_to_capture_end(output longint end_cycle, output longint reference_edge);
+      longint end_ps;
+      longint base_ps;
+      longint stretch_ps;
+      wait (cap_state == RUNNING && ref_index >= 0);
+      end_cycle = predict_items_done();
+      end_ps = clk_low_ps + end_cycle * period_ps + 3000;
+      @(posedge pclk);
+      base_ps = pclk_rise_ps + 20000;
+      stretch_ps = (end_ps - base_ps) % 10000;
+      pclk_stretch_ps = stretch_ps;
+      reference_edge = pcycle + 2 + (end_ps - base_ps - stretch_ps) / 10000;
+    endtask
+
+    task automatic clear_captured_when_ended();
+      for (int polls = 0; ; polls++) begin
+        read_status();
+        if (!status[BUSY] && status[CAPTURED]) break;
+        if (polls > 20) begin
+          fail($sformatf("capture does not end, STATUS %04b", status[3:0]));
+          break;
+        end
+      end
+      write_register(REG_STATUS, 32'h4);
+    endtask
+
+    task automatic wait_irq_rise(input longint last_edge, output longint rise_edge);
+      rise_edge = -1;
+      while (pcycle < last_edge) begin
+        @(posedge pclk_sample);
+        if (irq === 1'b1) begin
+          rise_edge = pcycle;
+          break;
+        end
+      end
+    endtask
+
+    // The pclk edge where CAPTURED is set is found from the rise of irq in two captures with
+    // IRQ_CAPTURE already 1, counted from the aligned reference edge. The IRQ_CAPTURE write is
+    // then swept over the 7 edges around it, one capture each, and irq must rise at the later
+    // of the write edge and the CAPTURED edge, so the write on the CAPTURED edge raises irq there.
+    task automatic test_irq_capture_race();
+      longint end_cycle;
+      longint reference_edge;
+      longint rise_edge;
+      longint write_edge;
+      longint want_edge;
+      longint set_offset [2];
+      irq_setup(1'b0);
+      write_done_enable(32'd0);
+
+      write_capture_enable(32'd1);
+      for (int i = 0; i < 2; i++) begin
+        capture_start(1'b0, -1, ANY);
+        align_pclk_to_capture_end(end_cycle, reference_edge);
+        wait_irq_rise(reference_edge + 40, rise_edge);
+        clear_captured_when_ended();
+        if (items_done_cycle != end_cycle) begin
+          fail($sformatf("capture end predicted at cycle %0d, came at %0d", end_cycle, items_done_cycle));
+        end
+        if (rise_edge < 0) begin
+          fail("irq does not rise with CAPTURED and IRQ_CAPTURE set, so the capture end cannot be placed");
+          return;
+        end
+        set_offset[i] = rise_edge - reference_edge;
+      end
+      note($sformatf("CAPTURED is set %0d and %0d pclk edges after the reference edge", set_offset[0], set_offset[1]));
+      if (set_offset[0] != set_offset[1]) begin
+        fail("the capture end moves against the aligned pclk, so the write cannot be placed on it");
+        return;
+      end
+      write_capture_enable(32'd0);
+
+      for (int shift = -3; shift <= 3; shift++) begin
+        capture_start(1'b0, -1, ANY);
+        align_pclk_to_capture_end(end_cycle, reference_edge);
+        write_edge = reference_edge + set_offset[0] + shift;
+        fork
+          begin
+            do @(negedge pclk); while (pcycle < write_edge - 3);
+            write_capture_enable(32'd1);
+            if (apb_done_pcycle != write_edge) begin
+              fail($sformatf("IRQ_CAPTURE write completed at pclk edge %0d, planned for %0d", apb_done_pcycle,
+                             write_edge));
+            end
+          end
+          wait_irq_rise(write_edge + 20, rise_edge);
+        join
+        want_edge = (shift < 0) ? reference_edge + set_offset[0] : write_edge;
+        note($sformatf("IRQ_CAPTURE write %0d pclk edges from the CAPTURED edge: irq rose %0d edges after the write",
+                       shift, rise_edge - write_edge));
+        if (rise_edge < 0) begin
+          fail($sformatf("IRQ_CAPTURE write %0d pclk edges from the CAPTURED edge: irq does not rise", shift));
+        end else if (rise_edge != want_edge) begin
+          fail($sformatf("IRQ_CAPTURE write %0d pclk edges from the CAPTURED edge: irq rose %0d edges after the write, %s",
+                         shift, rise_edge - write_edge, $sformatf("expected %0d", want_edge - write_edge)));
+        end
+        clear_captured_when_ended();
+        if (items_done_cycle != end_cycle) begin
+          fail($sformatf("capture end predicted at cycle %0d, came at %0d", end_cycle, items_done_cycle));
+        end
+        write_capture_enable(32'd0);
+      end
+    endtask
+
+    task automatic irq_case(input string name);
+      case (name)
+        "irq_done": test_irq_done();
+        "irq_captured": test_irq_captured();
+        "irq_both": test_irq_both();
+        "irq_clear": test_irq_clear();
+        "irq_capture_race": test_irq_capture_race();
+        "irq_reset_apb": irq_reset(1'b0, 1'b1);
+        "irq_reset_core": irq_reset(1'b1, 1'b0);
+        "irq_reset_both": irq_reset(1'b1, 1'b1);
+        "irq_legacy_driver": test_irq_legacy_driver();
+        "revision": test_revision();
+        default: fail({"unknown interrupt case ", name});
+      endcase
+    endtask
+
+    // both pins low and the bench back to its state at time 0, so that the case's own power_on
+    // ends the reset after exactly its length; the word count must restart with the streams
+    // because the capture origin and the predicted capture end count words from start_streams
+    task automatic restart_bench();
+      rst_n = 1'b0;
+      presetn = 1'b0;
+      streams_on = 1'b0;
+      word_number = 0;
+      word_phase = 0;
+      calibrations = 0;
+      obs_hold = 1'b0;
+      ready_hold = 1'b0;
+      ready_random = 1'b0;
+      irq_enabled = 1'b0;
+      capture_irq_enabled = 1'b0;
+      irq_hold = -1;
+      status = 32'd0;
+    endtask
+
+    task automatic chained_case(input string name);
+      int errors_before;
+      restart_bench();
+      note({"case ", name});
+      errors_before = errors;
+      irq_case(name);
+      note($sformatf("case %s ends with %0d errors", name, errors - errors_before));
+    endtask
+
+    task automatic test_irq_capture();
+      chained_cases = 1'b1;
+      chained_case("irq_done");
+      chained_case("irq_captured");
+      chained_case("irq_both");
+      chained_case("irq_clear");
+      chained_case("irq_capture_race");
+      chained_case("irq_reset_apb");
+      chained_case("irq_reset_core");
+      chained_case("irq_reset_both");
+      chained_case("irq_legacy_driver");
+      chained_case("revision");
+    endtask
+
   endclass
 
   initial begin : main
@@ -1654,6 +2121,17 @@
       "reset_event_core": watchdog_ns = 150000.0;
       "reset_event_apb": watchdog_ns = 120000.0;
       "reset_run": watchdog_ns = 90000.0;
+      "irq_done": watchdog_ns = 60000.0;
+      "irq_captured": watchdog_ns = 60000.0;
+      "irq_both": watchdog_ns = 80000.0;
+      "irq_clear": watchdog_ns = 40000.0;
+      "irq_capture_race": watchdog_ns = 150000.0;
+      "irq_reset_apb": watchdog_ns = 40000.0;
+      "irq_reset_core": watchdog_ns = 40000.0;
+      "irq_reset_both": watchdog_ns = 40000.0;
+      "irq_legacy_driver": watchdog_ns = 60000.0;
+      "revision": watchdog_ns = 20000.0;
+      "irq_capture": watchdog_ns = 590000.0;
       default: fail({"unknown test ", test});
     endcase
     note({"test ", test});
@@ -1667,6 +2145,9 @@
       "reset_event_core": run.test_reset_event(1'b0);
       "reset_event_apb": run.test_reset_event(1'b1);
       "reset_run": run.test_reset_run();
+      "irq_done", "irq_captured", "irq_both", "irq_clear", "irq_capture_race", "irq_reset_apb", "irq_reset_core",
+        "irq_reset_both", "irq_legacy_driver", "revision": run.irq_case(test);
+      "irq_capture": run.test_irq_capture();
       default: ;
     endcase
     run.finish_bench();
