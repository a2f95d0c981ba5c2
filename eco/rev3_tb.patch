Revision 3 of the testbench: the new ID, and tests of the STALLS clear in the csr run. The write to STALLS
while a pair waits keeps its random data and expects the clear that its bit 0 asks for.

--- a/tb/gemm_slice_tb.sv
+++ b/tb/gemm_slice_tb.sv
@@ -36,7 +36,7 @@
   localparam logic [11:0] A_STATUS = 12'h010;
   localparam logic [11:0] A_RESULTS = 12'h014;
   localparam logic [11:0] A_STALLS = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h5347_4d32;
+  localparam logic [31:0] ID_VALUE = 32'h5347_4d33;
   localparam logic [31:0] CONFIG_RESET = 32'h0000_0008;
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0200;
   localparam logic [1:0] OKAY = 2'd0;
@@ -2388,6 +2388,8 @@
     longint accepted;
     longint step;
     longint from;
+    longint counted_from;
+    logic [31:0] written;
     logic [15:0] frozen;
     logic [15:0] starved;
     logic [15:0] frozen_mid;
@@ -2402,11 +2404,23 @@
     bench::push_rt(bench::rt_word(t, 1'b1, e, 1'b0, 0, prod_pass));
     wait_streams();
     from = exp_queued_from[key];
-    csr_write(A_STALLS, bench::rnd());
+    written = bench::rnd();
+    csr_write(A_STALLS, written);
+    // a written bit 0 clears both fields, and STARVED counts again from the clear's last edge
+    counted_from = from;
+    if (written[0]) begin
+      frozen = 0;
+      starved = 0;
+      if (axi_write_core > counted_from)
+        counted_from = axi_write_core;
+      $display("  STALLS written 0x%08h, cleared up to edge %0d", written, axi_write_core);
+    end
     stalls_read(frozen_mid, starved_mid, accepted);
-    if (frozen_mid != frozen || !(starved_mid == starved + accepted - 1 - from || starved_mid == starved + accepted - from))
+    if (frozen_mid != frozen ||
+        !(starved_mid == starved + accepted - 1 - counted_from || starved_mid == starved + accepted - counted_from))
       bench::fail($sformatf("STALLS read at edge %0d while a pair waits from %0d: FROZEN %0d STARVED %0d, expected %0d and %0d or %0d",
-                            accepted, from, frozen_mid, starved_mid, frozen, starved + accepted - 1 - from, starved + accepted - from));
+                            accepted, counted_from, frozen_mid, starved_mid, frozen, starved + accepted - 1 - counted_from,
+                            starved + accepted - counted_from));
     if (wait_cycles > hang_limit)
       hang_limit = wait_cycles + 20000;
     while (edge_now < from + wait_cycles && !abort_run)
@@ -2417,13 +2431,134 @@
     wait_done(20000, "starved count");
     wait_quiet("starved count");
     $display("  STARVED with no tile sent for %0d cycles and its last beat at edge %0d: %0d cycles", wait_cycles, last_tile_edge,
-             step - from);
+             step - counted_from);
     hang_limit = 20000;
-    stalls_expect(frozen, saturated(starved + step - from), frozen, saturated(starved + step - from),
+    stalls_expect(frozen, saturated(starved + step - counted_from), frozen, saturated(starved + step - counted_from),
                   "STALLS after a pair waited for its tile");
     prod_tiles_run = 1'b1;
   endtask
 
+  // Writes to STALLS with FROZEN saturated and nothing queued, so that neither field moves. Only a
+  // write of 1 to bit 0 with byte 0 strobed clears. A read raced against the clear returns the old
+  // counts when it is accepted at the edge that accepts the write, and 0 at any later edge.
+  task automatic stall_clear_saturated();
+    logic [15:0] frozen;
+    logic [15:0] starved;
+    longint accepted;
+    logic [31:0] old;
+    logic [31:0] data;
+    logic [1:0] resp;
+    logic [1:0] read_resp;
+    bit done;
+    bit read_done;
+    longint write_edge;
+    stalls_read(frozen, starved, accepted);
+    if (frozen != 16'hffff)
+      bench::fail($sformatf("bench fault: FROZEN %0d before the clear, not saturated", frozen));
+    csr_write_full(A_STALLS, 32'hffff_fffe, 4'hf, 0, 0, 0);
+    stalls_expect(frozen, starved, frozen, starved, "STALLS after a write with csr_wdata[0] at 0");
+    csr_write_full(A_STALLS, 32'h0000_0001, 4'he, 0, 0, 0);
+    stalls_expect(frozen, starved, frozen, starved, "STALLS after a write of 1 with csr_wstrb[0] at 0");
+    csr_write(A_RESULTS, 32'hffff_ffff);
+    csr_write(12'h01c, 32'hffff_ffff);
+    csr_write(12'h418, 32'hffff_ffff);
+    stalls_expect(frozen, starved, frozen, starved, "STALLS after writes of 1 to other words");
+
+    old = {starved, frozen};
+    stalls_reading = 1'b1;
+    fork
+      axi_write(A_STALLS, 32'h0000_0001, 4'h1, 0, 0, 0, resp, done);
+      axi_read(A_STALLS, 0, 0, data, read_resp, read_done);
+    join
+    stalls_reading = 1'b0;
+    if (resp !== OKAY || read_resp !== OKAY)
+      bench::fail($sformatf("STALLS clear answered %b and its read %b, not OKAY", resp, read_resp));
+    write_edge = axi_aw_edge > axi_w_edge ? axi_aw_edge : axi_w_edge;
+    if (axi_ar_edge <= write_edge && data !== old)
+      bench::fail($sformatf("STALLS read in the cycle of its clear gave 0x%08h, expected the old 0x%08h", data, old));
+    if (axi_ar_edge > write_edge && data !== 32'h0)
+      bench::fail($sformatf("STALLS read %0d control cycles after its clear was accepted gave 0x%08h, expected 0",
+                            axi_ar_edge - write_edge, data));
+    $display("  STALLS 0x%08h cleared, with a read accepted %0d control cycles after the clear", old, axi_ar_edge - write_edge);
+    stalls_expect(0, 0, 0, 0, "STALLS after a clear while FROZEN was saturated");
+  endtask
+
+  // A pair waits for its tile, so STARVED counts in every cycle, also in those of each clear. The
+  // last clear's last edge is where the count starts again, exactly, once the group has started.
+  task automatic stall_clear_case();
+    int t;
+    int e;
+    int key;
+    longint from;
+    longint cleared_at;
+    longint accepted;
+    longint step;
+    longint write_edge;
+    longint late;
+    logic [15:0] frozen;
+    logic [15:0] starved;
+    logic [31:0] data;
+    logic [1:0] resp;
+    logic [1:0] read_resp;
+    bit done;
+    bit read_done;
+    prod_tiles_run = 1'b0;
+    e = bench::rnd_range(0, 7);
+    t = bench::pick_slot();
+    key = bench::pair_key(t, e, prod_pass);
+    send_row(t, ROW_BEATS);
+    wait_streams();
+    bench::push_rt(bench::rt_word(t, 1'b1, e, 1'b0, 0, prod_pass));
+    wait_streams();
+    from = exp_queued_from[key];
+    while (edge_now < from + 20 && !abort_run)
+      @(core_sample_ev);
+
+    csr_write_full(A_STALLS, 32'h0000_0001, 4'h1, 0, 0, 0);
+    cleared_at = axi_write_core;
+    stalls_read(frozen, starved, accepted);
+    if (frozen != 0 || !(starved == accepted - 1 - cleared_at || starved == accepted - cleared_at))
+      bench::fail($sformatf("STALLS read at edge %0d after a clear mid-count up to edge %0d: FROZEN %0d STARVED %0d, expected 0 and %0d or %0d",
+                            accepted, cleared_at, frozen, starved, accepted - 1 - cleared_at, accepted - cleared_at));
+
+    // a read presented a control cycle after the clear, so that it lands after the clear's edge
+    stalls_reading = 1'b1;
+    fork
+      axi_write(A_STALLS, 32'hffff_ffff, 4'hf, 0, 0, 0, resp, done);
+      axi_read(A_STALLS, 1, 0, data, read_resp, read_done);
+    join
+    stalls_reading = 1'b0;
+    cleared_at = axi_write_core;
+    write_edge = axi_aw_edge > axi_w_edge ? axi_aw_edge : axi_w_edge;
+    late = axi_ar_core - 1 - cleared_at;
+    if (late < 0)
+      late = 0;
+    if (resp !== OKAY || read_resp !== OKAY)
+      bench::fail($sformatf("STALLS clear answered %b and its read %b, not OKAY", resp, read_resp));
+    if (axi_ar_edge > write_edge && !(data == {16'(late), 16'd0} || data == {16'(axi_ar_core - cleared_at), 16'd0}))
+      bench::fail($sformatf("STALLS read %0d control cycles after its clear up to edge %0d, at edge %0d, gave 0x%08h, expected STARVED %0d or %0d",
+                            axi_ar_edge - write_edge, cleared_at, axi_ar_core, data, late, axi_ar_core - cleared_at));
+    $display("  STALLS cleared while STARVED counts, with a read accepted %0d control cycles after the clear: 0x%08h",
+             axi_ar_edge - write_edge, data);
+
+    csr_write_full(A_STALLS, 32'h0000_0003, 4'h1, 0, 0, 0);
+    cleared_at = axi_write_core;
+    stalls_read(frozen, starved, accepted);
+    if (frozen != 0 || !(starved == accepted - 1 - cleared_at || starved == accepted - cleared_at))
+      bench::fail($sformatf("STALLS read at edge %0d after back-to-back clears, the second up to edge %0d: FROZEN %0d STARVED %0d, expected 0 and %0d or %0d",
+                            accepted, cleared_at, frozen, starved, accepted - 1 - cleared_at, accepted - cleared_at));
+
+    bench::push_tile(e, prod_pass, 0, TILE_BEATS, 1'b0, 1'b0);
+    wait_streams();
+    step = first_step(from, chk_row_done[t], last_tile_edge);
+    wait_done(20000, "clear mid-count");
+    wait_quiet("clear mid-count");
+    $display("  STARVED from a clear up to edge %0d, with the pair queued from %0d, to the first step at %0d: %0d cycles", cleared_at,
+             from, step, step - cleared_at);
+    stalls_expect(0, step - cleared_at, 0, step - cleared_at, "STALLS after a clear in the cycle of a count, once the group started");
+    prod_tiles_run = 1'b1;
+  endtask
+
   // Each reset alone while one field counts, with a read presented as soon as the reset ends.
   // A core reset clears both fields and nothing counts until a pair is queued again. After a
   // control reset the field counts again from the core edge that the control edge leaving
@@ -3396,6 +3531,10 @@
     stall_frozen_case(3, 700, 1'b0);
     prod_tiles_run = 1'b1;
 
+    // clearing STALLS, saturated and while STARVED counts
+    stall_clear_saturated();
+    stall_clear_case();
+
     // error flags, write-one-to-clear and the interrupt
     run_tokens(10, "csr, traffic");
     wait_quiet("csr, traffic");
