Release 1.2: CTRL.INTAKE_EN resets to 0, so that CTRL resets to 0x0000_0002 and intake waits
for a register write after every main reset. Applied by make to a copy of the RTL under build/eco.

--- a/rtl/rrob_regs.sv
+++ b/rtl/rrob_regs.sv
@@ -230,7 +230,7 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      intake_enable <= 1'b1;
+      intake_enable <= 1'b0;
       release_enable <= 1'b1;
       error_flags <= 3'd0;
       error_slot_valid <= 1'b0;
