Release 1.2: the four-state reset check with CTRL resetting to 0x0000_0002. After every main
reset axi_arready must be a known 0 until CTRL is written, and traffic starts after a CTRL write.
Applied by make to a copy of the check under build/eco.

--- a/tests/xcheck/rrob_xcheck_tb.sv
+++ b/tests/xcheck/rrob_xcheck_tb.sv
@@ -158,6 +158,29 @@
     end
   endtask
 
+  task automatic register_write(logic [8:0] address, logic [31:0] data);
+    int wait_cycles = 0;
+    @(negedge reg_clk);
+    reg_addr = address;
+    reg_wdata = data;
+    reg_write = 1'b1;
+    reg_req = 1'b1;
+    while (reg_ack !== 1'b1 && wait_cycles < ACK_LIMIT) begin
+      @(negedge reg_clk);
+      wait_cycles++;
+    end
+    if (reg_ack !== 1'b1 || reg_error !== 1'b0) begin
+      fail($sformatf("the write of 0x%08h to 0x%03h was not acknowledged without error", data, address));
+    end
+    reg_req = 1'b0;
+    reg_write = 1'b0;
+    wait_cycles = 0;
+    while (reg_ack !== 1'b0 && wait_cycles < ACK_LIMIT) begin
+      @(negedge reg_clk);
+      wait_cycles++;
+    end
+  endtask
+
   // every register, and the first and last entry of each gated group of the queue map
   task automatic register_probe();
     for (int address = 0; address <= 8; address++) begin
@@ -239,11 +262,20 @@
     ret_err = 1'b0;
   endtask
 
-  task automatic after_reset(string name, bit registers = 1'b1, bit traffic = 1'b1);
+  // CTRL resets to 0x2, so after a main reset axi_arready must be a known 0 until CTRL
+  // is written, and traffic needs the register port to turn intake on
+  task automatic after_reset(string name, bit registers = 1'b1, bit traffic = 1'b1, bit main_reset = 1'b1);
     phase = name;
     checking = 1'b1;
-    repeat (IDLE_CYCLES) @(negedge clk);
+    repeat (IDLE_CYCLES) begin
+      @(negedge clk);
+      if (main_reset && axi_arready !== 1'b0) begin
+        fail($sformatf("axi_arready is %b after the main reset, before CTRL is written", axi_arready));
+        break;
+      end
+    end
     if (registers) register_probe();
+    if (traffic && registers) register_write(9'h000, 32'h3);
     if (traffic) traffic_probe();
     repeat (IDLE_CYCLES) @(negedge clk);
     resets++;
@@ -272,7 +304,7 @@
     rst_n = 1'b1;
     reg_rst_n = 1'b1;
     after_reset($sformatf("%s from power-up", start == "both" ? "both resets" : {start, " reset alone"}),
-                start == "both", start != "register");
+                start == "both", start == "both", start != "register");
 
     if (start != "both") begin
       reset_pulse(1'b1, 1'b1, 0);
@@ -286,7 +318,7 @@
     after_reset("main reset alone");
 
     reset_pulse(1'b0, 1'b1, 0);
-    after_reset("register reset alone");
+    after_reset("register reset alone", 1'b1, 1'b1, 1'b0);
 
     reset_pulse(1'b1, 1'b1, 2);
     after_reset("both resets, main released first");
