Release 1.2 bench: the model's CTRL resets to 0x2, every test that sends traffic after a main reset
writes CTRL first, and the bring-up tests boot_main, boot_both, boot_midtraffic, boot_qmap and
boot_latency, each run alone or within the directed test. Applied by make to a copy under build/eco.

--- a/tb/rrob_ref.sv
+++ b/tb/rrob_ref.sv
@@ -153,7 +153,7 @@
         hist_accepted[h] = 0;
         hist_done[h] = 0;
       end
-      ctrl = 2'b11;
+      ctrl = 2'b10;
       error_bits = 0;
       error_maybe = 0;
       slot_valid = 0;
--- a/tb/rrob_tb.sv
+++ b/tb/rrob_tb.sv
@@ -289,6 +289,7 @@
 
   int        intake_state = ON;
   longint    intake_since = 0;
+  bit        ctrl_from_reset = 0;
   int        release_state = ON;
   longint    release_since = 0;
   int        release_quiet = 0;
@@ -296,6 +297,11 @@
   int        release_stall = 0;
   int        credit_hold = 0;
 
+  // first clk edge at which reg_ack was seen high, and axi_arready then
+  longint    ack_cycle = -1;
+  bit        ack_high = 0;
+  bit        arready_at_ack = 0;
+
   longint    main_resets = 0;
   longint    reg_resets = 0;
   longint    rst_fall_reg_edges = -100;
@@ -389,9 +395,10 @@
     cand_active = 0;
     unclean_upto = -1;
     cmd_last_transfer = -100;
-    intake_state = ON;
+    intake_state = model.ctrl[0] ? ON : OFF;
     intake_since = cyc;
-    release_state = ON;
+    ctrl_from_reset = 1;
+    release_state = model.ctrl[1] ? ON : OFF;
     release_since = cyc;
     release_quiet = 0;
     release_stall = 0;
@@ -428,6 +435,11 @@
 
     cyc++;
     presented_now = 0;
+    if (reg_ack === 1'b1 && !ack_high) begin
+      ack_cycle = cyc;
+      arready_at_ack = (axi_arready === 1'b1);
+    end
+    ack_high = (reg_ack === 1'b1);
 
     if (rst_n !== 1'b1) begin
       rst_low_strobes++;
@@ -460,6 +472,9 @@
                      axi_rvalid, cmd_valid));
     if (since_rst <= 3 && axi_arready !== 1'b0)
       fail($sformatf("axi_arready high at edge %0d after rst_n rose", since_rst));
+    if (intake_state == OFF && axi_arready !== 1'b0 && ctrl_from_reset)
+      fail($sformatf("axi_arready high at edge %0d after rst_n rose, with no CTRL write since (INTAKE_EN resets to 0)",
+                     since_rst));
     if (intake_state == OFF && axi_arready !== 1'b0)
       fail("axi_arready high while CTRL.INTAKE_EN is 0");
 
@@ -1021,9 +1036,11 @@
     ok_normal = 1;
     if (write) begin
       if (!crossed_reset && !raised_in_reset) begin
-        if (!(raised_after_reset && ok_aborted))
+        if (!(raised_after_reset && ok_aborted)) begin
           void'(model.write_apply(a, wdata, empty_at_request));
-        else if (expect_error)
+          if (a == 0)
+            ctrl_from_reset = 0;
+        end else if (expect_error)
           model.write_maybe(a, wdata);
       end
       if (error !== expect_error)
--- a/tb/rrob_tb_tests.svh
+++ b/tb/rrob_tb_tests.svh
@@ -36,6 +36,11 @@
     "directed": test_directed();
     "traces": test_traces();
     "stall": test_stall();
+    "boot_main": test_boot_main();
+    "boot_both": test_boot_both();
+    "boot_midtraffic": test_boot_midtraffic();
+    "boot_qmap": test_boot_qmap();
+    "boot_latency": test_boot_latency();
     default: fail({"unknown test ", name});
   endcase
 endtask
@@ -64,6 +69,7 @@
   longint start_beats;
   real    rate;
 
+  ctrl_write(2'b11);
   random_traffic(100, 100);
   ret_window = 16;
   ret_in_order = 75;
@@ -337,6 +343,7 @@
 endtask
 
 task automatic test_latency();
+  ctrl_write(2'b11);
   cmdready_mode = READY_ALWAYS;
   rready_mode = READY_ALWAYS;
   latency_heads(scaled(150));
@@ -353,6 +360,7 @@
 // backpressure on R and on the command port, with the enables toggled
 
 task automatic test_backpressure();
+  ctrl_write(2'b11);
   random_traffic(60, 85);
   ret_window = 24;
   ret_in_order = 60;
@@ -475,6 +483,7 @@
 endtask
 
 task automatic test_errors();
+  ctrl_write(2'b11);
   random_traffic(40, 70);
   ret_window = 24;
   ret_in_order = 50;
@@ -745,6 +754,7 @@
 
   offsets = '{0.05, 0.2, 0.35, 0.5, 0.65, 0.8, 0.92};
   junk_in_reset = 1;
+  ctrl_write(2'b11);
 
   // main reset alone in traffic, at offsets within a clk cycle
   for (int i = 0; i < 7; i++) begin
@@ -758,9 +768,9 @@
     first_cycle_accesses();
     fork
       reg_read(9'h000, value);
-    join_none
-    tick(rng_seq.range(40, 120));
-    wait_reg_idle();
+      tick(rng_seq.range(40, 120));
+    join
+    ctrl_write(2'b11);
   end
   cmdready_mode = READY_ALWAYS;
 
@@ -830,6 +840,7 @@
 
   // requests raised while rst_n is low
   for (int i = 0; i < scaled(4); i++) begin
+    ctrl_write(2'b11);
     random_traffic(50, 80);
     tick(rng_seq.range(50, 100));
     fork
@@ -845,6 +856,7 @@
 
   // both resets, either released first
   for (int i = 0; i < scaled(8); i++) begin
+    ctrl_write(2'b11);
     random_traffic(80, 90);
     tick(rng_seq.range(100, 200));
     fork
@@ -868,6 +880,7 @@
 
   // register state is kept by the register reset and cleared by the main reset
   junk_in_reset = 0;
+  ctrl_write(2'b11);
   drain(5000);
   ctrl_write(2'b10);
   tick(20);
@@ -1303,6 +1316,7 @@
 endtask
 
 task automatic test_ordering();
+  ctrl_write(2'b11);
   rready_mode = READY_ALWAYS;
   cmdready_mode = READY_ALWAYS;
   ordering_append_sweep();
@@ -1940,6 +1954,7 @@
 endtask
 
 task automatic test_traces();
+  ctrl_write(2'b11);
   rready_mode = READY_ALWAYS;
   cmdready_mode = READY_ALWAYS;
   ret_err_rate = 0;
@@ -2006,12 +2021,238 @@
 endtask
 
 task automatic test_stall();
+  ctrl_write(2'b11);
   ret_err_rate = 0;
   command_stalls();
   drain(3000);
 endtask
 
+// bring-up: intake stays off from a main reset until CTRL is written
+
+// With clk at 900 MHz the first AR, offered at every edge, is accepted this many cycles before
+// the first clk edge at which reg_ack of the CTRL write is high. Intake starts two edges after
+// the write is carried out, while the acknowledge is still crossing back to reg_clk.
+localparam int BOOT_LEAD_MIN = 22;
+localparam int BOOT_LEAD_MAX = 23;
+
+int boot_lead_low = 1 << 30;
+int boot_lead_high = -1 << 30;
+int boot_rounds = 0;
+
+task automatic boot_reset(input bit both);
+  if (both)
+    fork
+      main_reset(rng_seq.range(5, 90) / 100.0, real'(rng_seq.range(0, 80)) / 10.0);
+      reg_reset(rng_seq.range(5, 90) / 100.0, real'(rng_seq.range(0, 80)) / 10.0);
+    join
+  else
+    main_reset(rng_seq.range(5, 90) / 100.0, 0.0);
+endtask
+
+// ARs wait at every edge from the reset on, none is accepted before the CTRL write, and the
+// first is then timed against the write's reg_ack
+task automatic boot_intake(input string what, input int quiet);
+  logic [31:0] value;
+  int          lead;
+  int          waited;
+
+  for (int i = 0; i < quiet; i++) begin
+    @(posedge clk);
+    if (axi_arvalid !== 1'b1)
+      fail($sformatf("bench fault: %s: no AR offered %0d cycles after the reset", what, i));
+  end
+  reg_read(9'h000, value);
+  reg_read(9'h001, value);
+  for (int a = 5; a <= 7; a++)
+    reg_read(9'(a), value);
+  if (model.seq_next != 0 || axi_arvalid !== 1'b1)
+    fail($sformatf("%s: %0d ARs accepted before the CTRL write, AR waiting %b", what, model.seq_next,
+                   axi_arvalid));
+
+  ack_cycle = -1;
+  ctrl_write(2'b11);
+  waited = 0;
+  while (model.seq_next == 0) begin
+    @(posedge clk);
+    waited++;
+    if (waited > 100)
+      fail($sformatf("%s: no AR accepted 100 cycles after the CTRL write", what));
+  end
+  if (ack_cycle < 0)
+    fail($sformatf("bench fault: %s: reg_ack of the CTRL write was not seen", what));
+  lead = int'(ack_cycle - model.accept_cycle[0]);
+  $display("rrob_tb: %s: first AR accepted %0d cycles before reg_ack of the CTRL write", what, lead);
+
+  // the figures hold for clk at 900 MHz; at other rates only the order is checked
+  if (lead < 0 || (period_ps == 1111 && (lead < BOOT_LEAD_MIN || lead > BOOT_LEAD_MAX)))
+    fail($sformatf("%s: first AR accepted at edge %0d and reg_ack of the CTRL write first high at edge %0d, %0d cycles apart, expected %0d to %0d",
+                   what, model.accept_cycle[0], ack_cycle, lead, BOOT_LEAD_MIN, BOOT_LEAD_MAX));
+  if (lead < boot_lead_low)
+    boot_lead_low = lead;
+  if (lead > boot_lead_high)
+    boot_lead_high = lead;
+  boot_rounds++;
+endtask
+
+// kinds: 0 rst_n alone with the block idle, 1 both resets with the block idle, 2 rst_n alone in
+// traffic. In the idle cases the ARs start while rst_n is low.
+task automatic boot_round(input int kind, input int quiet);
+  string what;
+  what = (kind == 0) ? "rst_n alone" : (kind == 1) ? "both resets" : "rst_n in traffic";
+  if (kind < 2) begin
+    drain(3000);
+    fork
+      boot_reset(kind == 1);
+      begin
+        wait (rst_n === 1'b0);
+        random_traffic(100, 90);
+      end
+    join
+  end else begin
+    random_traffic(80, 90);
+    rready_mode = READY_TOGGLE;
+    cmdready_mode = READY_TOGGLE;
+    tick(rng_seq.range(200, 600));
+    ar_rate = 100;
+    boot_reset(0);
+  end
+  boot_intake(what, quiet);
+  rready_mode = READY_ALWAYS;
+  cmdready_mode = READY_ALWAYS;
+  tick(rng_seq.range(100, 300));
+endtask
+
+task automatic test_boot_main();
+  ctrl_write(2'b11);
+  for (int round = 0; round < 3; round++) begin
+    random_traffic(60, 90);
+    tick(rng_seq.range(100, 300));
+    boot_round(0, rng_seq.range(20, 300));
+  end
+  drain(3000);
+endtask
+
+task automatic test_boot_both();
+  ctrl_write(2'b11);
+  for (int round = 0; round < 3; round++) begin
+    random_traffic(60, 90);
+    tick(rng_seq.range(100, 300));
+    boot_round(1, rng_seq.range(20, 300));
+  end
+  drain(3000);
+endtask
+
+task automatic test_boot_midtraffic();
+  ctrl_write(2'b11);
+  for (int round = 0; round < 3; round++)
+    boot_round(2, rng_seq.range(20, 300));
+  drain(3000);
+endtask
+
+// QMAP written as the first access after the reset, with intake still off. Y joins the queue
+// of X, and V leaves the queue of U; the releases then show the new map in use.
+task automatic test_boot_qmap();
+  int          q;
+  int          id_x;
+  int          id_y;
+  int          id_u;
+  int          id_v;
+  int          seq_x;
+  int          seq_y;
+  int          seq_u;
+  int          seq_v;
+  logic [31:0] value;
+
+  for (int round = 0; round < 2; round++) begin
+    drain(3000);
+    ret_gen = 0;
+    boot_reset(round == 1);
+
+    // the first access whose outcome the main reset leaves defined, once the bench is sure
+    // that the block is empty, which takes longer with a slow clk
+    while (reg_edges - rst_rise_reg_edges < 3 || reg_rst_n !== 1'b1 || cyc - intake_since <= 8)
+      @(posedge reg_clk);
+    q = rng_seq.below(num_queues);
+    id_x = id_for_queue(q, 0);
+    id_y = id_for_queue((q + 1) % num_queues, 0);
+    id_u = id_for_queue((q + 2) % num_queues, 0);
+    id_v = id_for_queue((q + 2) % num_queues, 1);
+    reg_write_check(9'h100 + 9'(id_y), (rng_seq.next32() & 32'hFFFF_FFC0) | 32'(q));
+    reg_write_check(9'h100 + 9'(id_v), (rng_seq.next32() & 32'hFFFF_FFC0) | 32'((q + 3) % num_queues));
+    reg_read(9'h100 + 9'(id_y), value);
+    reg_read(9'h100 + 9'(id_v), value);
+    reg_error_access(1'b0, 9'h002, '0);
+    reg_read(9'h000, value);
+    ctrl_write(2'b11);
+
+    issue(id_x, rng_ar.below(8), seq_x);
+    issue(id_y, rng_ar.below(8), seq_y);
+    return_all(seq_y);
+    wait_scripts();
+    tick(40);
+    return_all(seq_x);
+    wait_scripts();
+    wait_released(seq_y, "ID moved into a queue after the reset");
+
+    issue(id_u, rng_ar.below(8), seq_u);
+    issue(id_v, rng_ar.below(8), seq_v);
+    return_all(seq_v);
+    wait_scripts();
+    wait_released(seq_v, "ID moved out of a queue after the reset");
+    return_all(seq_u);
+    wait_scripts();
+    wait_released(seq_u, "ID moved out of a queue after the reset");
+    ret_gen = 1;
+  end
+  drain(3000);
+endtask
+
+// The rounds span more than 11 us, in which the reg_clk edges drift once through the clk period,
+// so the CTRL writes meet clk at phases spread over it. A requester that waits for reg_ack has
+// its first AR accepted at once.
+task automatic test_boot_latency();
+  int offered;
+  int waited;
+
+  ctrl_write(2'b11);
+  for (int round = 0; round < 12; round++)
+    boot_round(round % 3, rng_seq.range(800, 1000));
+
+  drain(3000);
+  boot_reset(0);
+  tick(rng_seq.range(20, 300));
+  ack_cycle = -1;
+  ctrl_write(2'b11);
+  if (ack_cycle < 0 || !arready_at_ack)
+    fail("axi_arready low at the first clk edge at which reg_ack of the CTRL write was high");
+  @(posedge clk);
+  offered = int'(cyc) + 1;
+  ar_script.push_back(random_ar());
+  waited = 0;
+  while (model.seq_next == 0) begin
+    @(posedge clk);
+    waited++;
+    if (waited > 100)
+      fail("AR offered after reg_ack of the CTRL write not accepted in 100 cycles");
+  end
+  if (model.accept_cycle[0] != offered)
+    fail($sformatf("AR offered after reg_ack of the CTRL write waited %0d cycles",
+                   model.accept_cycle[0] - offered));
+  drain(3000);
+  $display("rrob_tb: first AR %0d to %0d cycles before reg_ack of the CTRL write, %0d main resets",
+           boot_lead_low, boot_lead_high, boot_rounds);
+endtask
+
+task automatic boot_tests();
+  test_boot_main();
+  test_boot_both();
+  test_boot_midtraffic();
+  test_boot_qmap();
+  test_boot_latency();
+endtask
+
 task automatic test_directed();
+  ctrl_write(2'b11);
   rready_mode = READY_ALWAYS;
   cmdready_mode = READY_ALWAYS;
   ret_err_rate = 0;
@@ -2034,6 +2275,7 @@
   one_beat_behind(0);
   one_beat_behind(1);
   command_stalls();
+  boot_tests();
   drain(3000);
   check_idle_registers();
   print_latency_figures();
