Revision 2 of the testbench: the new ID, STALLS at 0x018, and tests of both stall counts in existing runs.

--- a/tb/gemm_slice_tb.sv
+++ b/tb/gemm_slice_tb.sv
@@ -35,7 +35,8 @@
   localparam logic [11:0] A_IRQ_EN = 12'h00c;
   localparam logic [11:0] A_STATUS = 12'h010;
   localparam logic [11:0] A_RESULTS = 12'h014;
-  localparam logic [31:0] ID_VALUE = 32'h5347_4d31;
+  localparam logic [11:0] A_STALLS = 12'h018;
+  localparam logic [31:0] ID_VALUE = 32'h5347_4d32;
   localparam logic [31:0] CONFIG_RESET = 32'h0000_0008;
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0200;
   localparam logic [1:0] OKAY = 2'd0;
@@ -47,6 +48,14 @@
   localparam int FLAG_EARLY = 2;
   localparam int FLAG_LATE = 9;
   localparam int OVERDUE_MARGIN = `OVERDUE_MARGIN;
+  localparam int DECIDE_GAP = 2;
+  localparam int QUEUED_AFTER = 4;
+  localparam int FIRST_STEP_AFTER_DECISION = 8;
+  localparam int FIRST_STEP_AFTER_ROW = 7;
+  localparam int FIRST_STEP_AFTER_TILE = 3;
+  localparam int RESULT_AFTER_START = 265;
+  localparam int TAIL_TO_FREEZE = 7;
+  localparam int DRAIN_TO_THAW = 0;
 
   localparam int R_ROW = 0;
   localparam int R_TILE = 1;
@@ -223,6 +232,12 @@
   longint last_progress_cycle = 0;
   longint edge_now = 0;
   longint chk_row_done[SLOTS];
+  longint chk_row_first[SLOTS];
+  longint chk_rt_edges[$];
+  longint chk_decided = -1000;
+  longint exp_queued_from[2048];
+  longint res_queued_from[$];
+  longint last_tile_edge = -1;
   longint row_result_min = 1000000;
   longint route_result_min = 1000000;
   longint exp_routed_at[2048];
@@ -263,6 +278,10 @@
   logic [1:0] held_bresp;
   logic [1:0] held_rresp;
   logic [31:0] held_rdata;
+  bit b_resp_known = 1'b0;
+  logic [1:0] b_resp_last;
+  bit r_resp_known = 1'b0;
+  logic [33:0] r_resp_last;
 
   // producer: the cluster's side of the streams
   bit prod_run = 1'b0;
@@ -309,6 +328,10 @@
   // random numbers
   // the bench draws from its own generator so that a seed gives the same traffic in every simulator
   longint unsigned rng = 64'h9e37_79b9_7f4a_7c15;
+  // STALLS reads draw from a generator of their own, so that the traffic of a seed is the released bench's
+  longint unsigned stalls_rng = 64'h9e37_79b9_7f4a_7c15;
+  bit stalls_reading = 1'b0;
+  bit rd_own_draws = 1'b0;
 
   // loop events
   event core_drive_ev;
@@ -416,6 +439,13 @@
       return rng[63:32];
     endfunction
 
+    static function int unsigned stalls_rnd();
+      stalls_rng = stalls_rng ^ (stalls_rng << 13);
+      stalls_rng = stalls_rng ^ (stalls_rng >> 7);
+      stalls_rng = stalls_rng ^ (stalls_rng << 17);
+      return stalls_rng[63:32];
+    endfunction
+
     static function int rnd_range(int lo, int hi);
       int unsigned span;
       span = hi - lo + 1;
@@ -826,6 +856,7 @@
       exp_wchg[key] = chk_w_changes[e][p];
       exp_since[key] = core_cycle;
       exp_routed_at[key] = edge_now;
+      exp_queued_from[key] = chk_decided + QUEUED_AFTER;
       chk_out[e][p]++;
       chk_out_total++;
       chk_slot_pairs[t]++;
@@ -865,11 +896,18 @@
     // a routing word is handled in arrival order once its slot holds a row
     static function void chk_rt_process();
       logic [15:0] word;
+      longint decided;
       while (chk_rt_fifo.size() > 0) begin
         word = chk_rt_fifo[0];
         if (chk_slot_state[word[5:0]] == SLOT_EMPTY)
           break;
         void'(chk_rt_fifo.pop_front());
+        decided = chk_rt_edges.pop_front();
+        if (chk_row_first[word[5:0]] + DECIDE_GAP > decided)
+          decided = chk_row_first[word[5:0]] + DECIDE_GAP;
+        if (chk_decided + DECIDE_GAP > decided)
+          decided = chk_decided + DECIDE_GAP;
+        chk_decided = decided;
         chk_route(word);
       end
     endfunction
@@ -881,6 +919,7 @@
         chk_discard[RT] = 1'b0;
       end
       chk_rt_fifo.push_back(b.data[15:0]);
+      chk_rt_edges.push_back(edge_now);
       chk_rt_process();
     endfunction
 
@@ -908,6 +947,7 @@
           chk_slot_routed[t] = 1'b0;
           chk_slot_undefined[t] = 1'b0;
           chk_slot_pairs[t] = 0;
+          chk_row_first[t] = edge_now;
           chk_row[t][0] = b.data;
           chk_act_slot = t;
           chk_act_count = 1;
@@ -961,6 +1001,7 @@
         end
         chk_w_valid[e][p] = 1'b1;
         chk_wgt_active = 1'b0;
+        last_tile_edge = edge_now;
       end
     endfunction
 
@@ -988,6 +1029,7 @@
       key = pair_key(t, e, p);
       results_total++;
       res_cycles.push_back(core_cycle + 1);
+      res_queued_from.push_back(exp_valid[key] ? exp_queued_from[key] : -1);
       if (first_result_cycle < 0)
         first_result_cycle = core_cycle + 1;
       last_result_cycle = core_cycle + 1;
@@ -1059,6 +1101,8 @@
       end
       prod_busy = 0;
       chk_rt_fifo.delete();
+      chk_rt_edges.delete();
+      chk_decided = -1000;
       chk_act_mode = ROW_IDLE;
       chk_wgt_active = 1'b0;
       for (int s = 0; s < 3; s++)
@@ -1208,6 +1252,10 @@
       end
       axi_writes_open = 0;
       axi_reads_open = 0;
+      b_resp_known = 1'b1;
+      b_resp_last = OKAY;
+      r_resp_known = 1'b1;
+      r_resp_last = {OKAY, 32'h0};
     endfunction
 
     static function void ctl_sample();
@@ -1240,8 +1288,20 @@
             fail("read data or response unknown");
           if (csr_bvalid === 1'b1 && $isunknown(csr_bresp))
             fail("write response unknown");
+          if (csr_bvalid !== 1'b1 && b_resp_known && csr_bresp !== b_resp_last)
+            fail($sformatf("csr_bresp changed to %b while bvalid was low, after %b", csr_bresp, b_resp_last));
+          if (csr_rvalid !== 1'b1 && r_resp_known && {csr_rresp, csr_rdata} !== r_resp_last)
+            fail("csr_rresp or csr_rdata changed while rvalid was low");
         end
       end
+      if (ctl_seen_reset && !in_reset && csr_bvalid === 1'b1) begin
+        b_resp_known = 1'b1;
+        b_resp_last = csr_bresp;
+      end
+      if (ctl_seen_reset && !in_reset && csr_rvalid === 1'b1) begin
+        r_resp_known = 1'b1;
+        r_resp_last = {csr_rresp, csr_rdata};
+      end
       b_hold = ctl_seen_reset && !in_reset && csr_bvalid === 1'b1 && csr_bready !== 1'b1;
       r_hold = ctl_seen_reset && !in_reset && csr_rvalid === 1'b1 && csr_rready !== 1'b1;
       held_bresp = csr_bresp;
@@ -1455,7 +1515,7 @@
     endfunction
 
     static function bit mapped(logic [11:0] addr);
-      return addr[11:2] <= 10'd5;
+      return addr[11:2] <= 10'd6;
     endfunction
 
     static function longint count_results_after(longint at_edge);
@@ -1749,7 +1809,7 @@
         break;
       if (ar_done) begin
         csr_arvalid = 1'b0;
-        csr_araddr = 12'(bench::rnd());
+        csr_araddr = 12'(rd_own_draws ? bench::stalls_rnd() : bench::rnd());
       end
     end
     waited = 0;
@@ -1813,6 +1873,7 @@
     while (axi_rd_busy)
       @(ctl_sample_ev);
     axi_rd_busy = 1'b1;
+    rd_own_draws = stalls_reading;
     rd_addr = addr;
     rd_ar_delay = ar_delay;
     rd_r_delay = r_delay;
@@ -2069,12 +2130,501 @@
     m_err_maybe = '0;
   endtask
 
+  // stall counts
+  // A read sees the counts as registered at the core edge before the one that its control edge
+  // follows. The zero-delay simulation may show the later edge, so each expectation is a
+  // function of the last counted cycle, and either of the two is accepted.
+  task automatic stalls_read(output logic [15:0] frozen, output logic [15:0] starved, output longint accepted);
+    logic [31:0] got;
+    stalls_reading = 1'b1;
+    csr_read(A_STALLS, got);
+    stalls_reading = 1'b0;
+    frozen = got[15:0];
+    starved = got[31:16];
+    accepted = axi_ar_core;
+  endtask
+
+  task automatic stalls_expect(input longint frozen_early, input longint starved_early, input longint frozen_late,
+                               input longint starved_late, input string what);
+    logic [15:0] frozen;
+    logic [15:0] starved;
+    longint accepted;
+    stalls_read(frozen, starved, accepted);
+    if (!((frozen == frozen_early && starved == starved_early) || (frozen == frozen_late && starved == starved_late)))
+      bench::fail($sformatf("%s: STALLS read FROZEN %0d STARVED %0d, expected %0d and %0d (or %0d and %0d one edge later)", what,
+                            frozen, starved, frozen_early, starved_early, frozen_late, starved_late));
+  endtask
+
+  function automatic longint saturated(input longint count);
+    return count > 32'hffff ? 32'hffff : count;
+  endfunction
+
+  task automatic wait_accepted(input int s, input longint earlier);
+    while (drv_accepted[s] == earlier && !abort_run)
+      @(core_sample_ev);
+  endtask
+
+  // the first step of a start-up group, from the decision, row and tile edges of its pairs
+  function automatic longint first_step(input longint queued_from, input longint row_done, input longint tile_done);
+    longint step;
+    step = queued_from - QUEUED_AFTER + FIRST_STEP_AFTER_DECISION;
+    if (row_done + FIRST_STEP_AFTER_ROW > step)
+      step = row_done + FIRST_STEP_AFTER_ROW;
+    if (tile_done + FIRST_STEP_AFTER_TILE > step)
+      step = tile_done + FIRST_STEP_AFTER_TILE;
+    return step;
+  endfunction
+
+  // One pair per start-up with res_ready high. With its row complete, the tile's last beat is
+  // held until the fourth edge after the routing word, the earliest edge at which the tile is
+  // kept, so the tile is resident before the group could start. With the row still loading,
+  // the tile is resident before the row's last beat.
+  task automatic stall_startup_case(input int rounds);
+    int t;
+    int e;
+    int key;
+    int p;
+    longint accepted;
+    longint step;
+    longint count;
+    longint first_result;
+    logic [15:0] frozen;
+    logic [15:0] starved;
+    longint total;
+    p = prod_pass;
+    prod_tiles_run = 1'b0;
+    stalls_read(frozen, starved, accepted);
+    total = starved;
+    for (int i = 0; i < rounds && !abort_run; i++) begin
+      e = bench::rnd_range(0, 7);
+      t = bench::pick_slot();
+      key = bench::pair_key(t, e, p);
+      if (i % 2 == 0) begin
+        send_row(t, ROW_BEATS);
+        bench::push_tile(e, p, 0, TILE_BEATS - 1, 1'b0, 1'b0);
+        wait_streams();
+        accepted = drv_accepted[RT];
+        bench::push_rt(bench::rt_word(t, 1'b1, e, 1'b0, 0, p));
+        wait_accepted(RT, accepted);
+        core_wait(3);
+        bench::push_tile(e, p, TILE_BEATS - 1, TILE_BEATS, 1'b0, 1'b0);
+        wait_streams();
+        if (last_tile_edge < exp_queued_from[key])
+          bench::fail($sformatf("bench fault: tile's last beat at edge %0d, before the pair is queued at %0d", last_tile_edge,
+                                exp_queued_from[key]));
+      end else begin
+        bench::new_row(t, 1'b0);
+        bench::push_row(t, 0, 8, 1'b0);
+        bench::push_rt(bench::rt_word(t, 1'b1, e, 1'b0, 0, p));
+        wait_streams();
+        bench::push_tile(e, p, 0, TILE_BEATS, 1'b0, 1'b0);
+        wait_streams();
+        core_wait(20);
+        bench::push_row(t, 8, ROW_BEATS, 1'b0);
+      end
+      wait_streams();
+      step = first_step(exp_queued_from[key], chk_row_done[t], last_tile_edge);
+      count = step - exp_queued_from[key];
+      first_result = res_cycles.size();
+      wait_done(20000, "start-up count");
+      if (res_cycles[first_result] != step + RESULT_AFTER_START)
+        bench::fail($sformatf("start-up %0d: result at edge %0d, expected %0d from a first step at %0d", i,
+                              res_cycles[first_result], step + RESULT_AFTER_START, step));
+      wait_quiet("start-up count");
+      total += count;
+      if (i % 2 == 0)
+        $display("  start-up %0d, row complete: STARVED adds %0d", i, count);
+      else
+        $display("  start-up %0d, row loading: STARVED adds %0d", i, count);
+      stalls_expect(frozen, total, frozen, total, $sformatf("STARVED after start-up %0d", i));
+    end
+  endtask
+
+  // Pairs of one expert in banks 0 to pairs-1, and a second pair in bank 0 that makes a group
+  // of its own right after. res_ready is held low from before the first group's results until a
+  // known edge, so those results stand in the port and the drain when the second group ends.
+  task automatic stall_freeze_setup(input int pairs, input int e, output int keys[$], output int second_key);
+    int t;
+    int p;
+    p = prod_pass;
+    keys.delete();
+    for (int b = 0; b < pairs; b++) begin
+      t = bench::pick_slot_in_bank(b);
+      send_row(t, ROW_BEATS);
+      bench::push_rt(bench::rt_word(t, 1'b1, e, 1'b0, 0, p));
+      keys.push_back(bench::pair_key(t, e, p));
+    end
+    t = bench::pick_slot_in_bank(0);
+    send_row(t, ROW_BEATS);
+    bench::push_rt(bench::rt_word(t, 1'b1, e, 1'b0, 0, p));
+    second_key = bench::pair_key(t, e, p);
+    wait_streams();
+  endtask
+
+  // the first step of the first group, once its tile is complete
+  function automatic longint group_step(input int keys[$], input longint tile_done);
+    longint step;
+    longint at;
+    step = 0;
+    foreach (keys[i]) begin
+      at = first_step(exp_queued_from[keys[i]], chk_row_done[keys[i] & 63], tile_done);
+      if (at > step)
+        step = at;
+    end
+    return step;
+  endfunction
+
+  // frozen cycles behind a first group of pairs, a second group DEPTH cycles after it, and the
+  // first result transfer after res_ready rises at port_edge
+  function automatic longint frozen_expected(input int pairs, input longint first_step_edge, input longint port_edge,
+                                             output longint first_frozen, output longint last_frozen);
+    longint last_step;
+    int left;
+    last_step = first_step_edge + 2 * DEPTH - 1;
+    left = pairs > 2 ? pairs - 2 : 0;
+    first_frozen = last_step + TAIL_TO_FREEZE;
+    last_frozen = port_edge + left + DRAIN_TO_THAW;
+    if (left == 0 || last_frozen < first_frozen)
+      return 0;
+    return last_frozen - first_frozen + 1;
+  endfunction
+
+  function automatic longint first_result_from(input longint from);
+    foreach (res_cycles[i])
+      if (res_cycles[i] >= from)
+        return res_cycles[i];
+    return -1;
+  endfunction
+
+  // With other set, a pair of a second expert waits through the freeze: its tile's last beat
+  // arrives in the first frozen cycle, and its group may start only once the request is low.
+  task automatic stall_frozen_case(input int pairs, input int hold, input bit other);
+    int keys[$];
+    int second;
+    int e;
+    int e2;
+    int t2;
+    int key2;
+    longint step2;
+    longint starved_expected;
+    longint step;
+    longint release_edge;
+    longint port_edge;
+    longint expected;
+    longint first_frozen;
+    longint last_frozen;
+    longint accepted;
+    longint queued_from;
+    logic [15:0] frozen;
+    logic [15:0] starved;
+    prod_tiles_run = 1'b0;
+    e = bench::rnd_range(0, 7);
+    stalls_read(frozen, starved, accepted);
+    stall_freeze_setup(pairs, e, keys, second);
+    if (other) begin
+      e2 = (e + bench::rnd_range(1, 7)) % EXPERTS;
+      t2 = bench::pick_slot();
+      key2 = bench::pair_key(t2, e2, prod_pass);
+      send_row(t2, ROW_BEATS);
+      bench::push_rt(bench::rt_word(t2, 1'b1, e2, 1'b0, 0, prod_pass));
+      keys.push_back(key2);
+      wait_streams();
+    end
+    rr_force = 1'b1;
+    rr_force_level = 1'b0;
+    bench::push_tile(e, prod_pass, 0, TILE_BEATS, 1'b0, 1'b0);
+    wait_streams();
+    if (other)
+      void'(keys.pop_back());
+    step = group_step(keys, last_tile_edge);
+    queued_from = exp_queued_from[second];
+    foreach (keys[i])
+      if (exp_queued_from[keys[i]] < queued_from)
+        queued_from = exp_queued_from[keys[i]];
+    if (other) begin
+      if (exp_queued_from[key2] < queued_from)
+        queued_from = exp_queued_from[key2];
+      bench::push_tile(e2, prod_pass, 0, TILE_BEATS - 1, 1'b0, 1'b0);
+      while (edge_now < step + 2 * DEPTH - 1 + TAIL_TO_FREEZE - 2 && !abort_run)
+        @(core_sample_ev);
+      bench::push_tile(e2, prod_pass, TILE_BEATS - 1, TILE_BEATS, 1'b0, 1'b0);
+    end
+    // no result moves during a long hold, so the watchdog's limit is raised for it
+    release_edge = step + hold;
+    if (hold > hang_limit)
+      hang_limit = hold + 20000;
+    while (edge_now < release_edge - 1 && !abort_run)
+      @(core_sample_ev);
+    rr_force = 1'b0;
+    wait_done(20000, "frozen count");
+    port_edge = first_result_from(release_edge);
+    expected = frozen_expected(pairs, step, port_edge, first_frozen, last_frozen);
+    starved_expected = step - queued_from;
+    if (other) begin
+      // idle from the second group's last step to the freeze, and after the freeze until the
+      // waiting group starts
+      step2 = first_step(exp_queued_from[key2], chk_row_done[key2 & 63], last_tile_edge);
+      if (expected > 0 && step2 <= last_frozen + 1)
+        step2 = last_frozen + 1;
+      starved_expected += (expected > 0 ? first_frozen : step2) - (step + 2 * DEPTH);
+      if (expected > 0 && step2 > last_frozen + 1)
+        starved_expected += step2 - last_frozen - 1;
+      $display("  second expert's tile complete at %0d, its first step %0d", last_tile_edge, step2);
+    end
+    $display("  FROZEN behind a group of %0d pairs, first step %0d, res_ready back at %0d, first transfer %0d: %0d cycles", pairs,
+             step, release_edge, port_edge, expected);
+    wait_quiet("frozen count");
+    hang_limit = 20000;
+    stalls_expect(saturated(frozen + expected), saturated(starved + starved_expected), saturated(frozen + expected),
+                  saturated(starved + starved_expected), $sformatf("STALLS after a freeze behind %0d pairs", pairs));
+  endtask
+
+  // A pair waits for its tile for a known number of cycles. A write to STALLS and a read land
+  // while it counts.
+  task automatic stall_starved_case(input int wait_cycles);
+    int t;
+    int e;
+    int key;
+    longint accepted;
+    longint step;
+    longint from;
+    logic [15:0] frozen;
+    logic [15:0] starved;
+    logic [15:0] frozen_mid;
+    logic [15:0] starved_mid;
+    prod_tiles_run = 1'b0;
+    e = bench::rnd_range(0, 7);
+    t = bench::pick_slot();
+    key = bench::pair_key(t, e, prod_pass);
+    send_row(t, ROW_BEATS);
+    wait_streams();
+    stalls_read(frozen, starved, accepted);
+    bench::push_rt(bench::rt_word(t, 1'b1, e, 1'b0, 0, prod_pass));
+    wait_streams();
+    from = exp_queued_from[key];
+    csr_write(A_STALLS, bench::rnd());
+    stalls_read(frozen_mid, starved_mid, accepted);
+    if (frozen_mid != frozen || !(starved_mid == starved + accepted - 1 - from || starved_mid == starved + accepted - from))
+      bench::fail($sformatf("STALLS read at edge %0d while a pair waits from %0d: FROZEN %0d STARVED %0d, expected %0d and %0d or %0d",
+                            accepted, from, frozen_mid, starved_mid, frozen, starved + accepted - 1 - from, starved + accepted - from));
+    if (wait_cycles > hang_limit)
+      hang_limit = wait_cycles + 20000;
+    while (edge_now < from + wait_cycles && !abort_run)
+      @(core_sample_ev);
+    bench::push_tile(e, prod_pass, 0, TILE_BEATS, 1'b0, 1'b0);
+    wait_streams();
+    step = first_step(from, chk_row_done[t], last_tile_edge);
+    wait_done(20000, "starved count");
+    wait_quiet("starved count");
+    $display("  STARVED with no tile sent for %0d cycles and its last beat at edge %0d: %0d cycles", wait_cycles, last_tile_edge,
+             step - from);
+    hang_limit = 20000;
+    stalls_expect(frozen, saturated(starved + step - from), frozen, saturated(starved + step - from),
+                  "STALLS after a pair waited for its tile");
+    prod_tiles_run = 1'b1;
+  endtask
+
+  // Each reset alone while one field counts, with a read presented as soon as the reset ends.
+  // A core reset clears both fields and nothing counts until a pair is queued again. After a
+  // control reset the field counts again from the core edge that the control edge leaving
+  // reset follows.
+  task automatic stall_reset_case(input bit core, input bit freeze);
+    int keys[$];
+    int second;
+    int e;
+    int t;
+    int key;
+    longint step;
+    longint release_edge;
+    longint from;
+    longint port_edge;
+    longint first_frozen;
+    longint last_frozen;
+    longint accepted;
+    logic [15:0] frozen;
+    logic [15:0] starved;
+    string what;
+    what = core ? "core reset" : "control reset";
+    what = {what, freeze ? " while FROZEN counts" : " while STARVED counts"};
+    $display("stall counts: %s", what);
+    prod_tiles_run = 1'b0;
+    e = bench::rnd_range(0, 7);
+    if (freeze) begin
+      stall_freeze_setup(ROWS, e, keys, second);
+      rr_force = 1'b1;
+      rr_force_level = 1'b0;
+      bench::push_tile(e, prod_pass, 0, TILE_BEATS, 1'b0, 1'b0);
+      wait_streams();
+      step = group_step(keys, last_tile_edge);
+      release_edge = step + 2 * DEPTH + 200;
+      while (edge_now < step + 2 * DEPTH + 20 && !abort_run)
+        @(core_sample_ev);
+    end else begin
+      t = bench::pick_slot();
+      key = bench::pair_key(t, e, prod_pass);
+      send_row(t, ROW_BEATS);
+      bench::push_rt(bench::rt_word(t, 1'b1, e, 1'b0, 0, prod_pass));
+      wait_streams();
+      core_wait(60);
+    end
+
+    if (core) begin
+      core_rst_len = 2;
+      core_rst_req = 1'b1;
+      @(core_drive_ev);
+      while (!bench::core_quiet())
+        @(core_sample_ev);
+      stalls_expect(0, 0, 0, 0, {what, ", read as the core leaves reset"});
+      wait_domains();
+      rr_force = 1'b0;
+      core_wait(40);
+      stalls_expect(0, 0, 0, 0, {what, ", later with nothing queued"});
+      stall_starved_case(50);
+    end else begin
+      ctl_rst_len = 4;
+      ctl_rst_req = 1'b1;
+      @(core_drive_ev);
+      stalls_read(frozen, starved, accepted);
+      from = ctl_out_core;
+      if (freeze) begin
+        if (!(frozen == accepted - 1 - from || frozen == accepted - from) || starved != 0)
+          bench::fail($sformatf("%s: first read at edge %0d gave FROZEN %0d STARVED %0d, counting from %0d", what, accepted, frozen,
+                                starved, from));
+        while (edge_now < release_edge - 1 && !abort_run)
+          @(core_sample_ev);
+        rr_force = 1'b0;
+        wait_done(20000, what);
+        port_edge = first_result_from(release_edge);
+        void'(frozen_expected(ROWS, step, port_edge, first_frozen, last_frozen));
+        wait_quiet(what);
+        stalls_expect(last_frozen - from + 1, 0, last_frozen - from + 1, 0, {what, ", after the freeze"});
+      end else begin
+        if (!(starved == accepted - 1 - from || starved == accepted - from) || frozen != 0)
+          bench::fail($sformatf("%s: first read at edge %0d gave FROZEN %0d STARVED %0d, counting from %0d", what, accepted, frozen,
+                                starved, from));
+        bench::push_tile(e, prod_pass, 0, TILE_BEATS, 1'b0, 1'b0);
+        wait_streams();
+        step = first_step(exp_queued_from[key], chk_row_done[t], last_tile_edge);
+        wait_done(20000, what);
+        wait_quiet(what);
+        stalls_expect(0, step - from, 0, step - from, {what, ", after the pair's group started"});
+      end
+    end
+    prod_tiles_run = 1'b1;
+  endtask
+
+  // Row-cycles lost in the workload's window, split into partial groups and cycles in which the
+  // array advances no step. With res_ready high a group's results leave together from
+  // RESULT_AFTER_START cycles after its first step, which gives the groups from the result beats.
+  longint window_edge[2];
+  logic [15:0] window_frozen[2];
+  logic [15:0] window_starved[2];
+  longint run_edge[2];
+  logic [15:0] run_frozen[2];
+  logic [15:0] run_starved[2];
+
+  task automatic workload_window_reads();
+    longint accepted;
+    while (first_result_cycle < 0 && !abort_run)
+      @(core_sample_ev);
+    stalls_read(window_frozen[0], window_starved[0], accepted);
+    window_edge[0] = accepted;
+    while (prod_left > 0 && !abort_run)
+      @(core_sample_ev);
+    stalls_read(window_frozen[1], window_starved[1], accepted);
+    window_edge[1] = accepted;
+  endtask
+
+  function automatic longint overlap(input longint from, input longint upto, input longint lo, input longint hi);
+    longint a;
+    longint b;
+    a = from > lo ? from : lo;
+    b = upto < hi ? upto : hi;
+    return b >= a ? b - a + 1 : 0;
+  endfunction
+
+  task automatic workload_stall_check(input string what, input longint edges[2], input logic [15:0] frozen_read[2],
+                                      input logic [15:0] starved_read[2]);
+    longint group_start[$];
+    int group_pairs[$];
+    longint queued_from[$];
+    longint queued_upto[$];
+    bit counted;
+    bit matched;
+    longint from;
+    longint upto;
+    longint steps;
+    longint idle;
+    longint starved;
+    longint nothing;
+    longint partial;
+    longint frozen;
+    longint got_starved;
+    for (int i = 0; i < res_cycles.size(); i++) begin
+      if (i == 0 || res_cycles[i] - res_cycles[i - 1] > ROWS + 4) begin
+        group_start.push_back(res_cycles[i] - RESULT_AFTER_START);
+        group_pairs.push_back(0);
+      end
+      group_pairs[group_pairs.size() - 1]++;
+      queued_from.push_back(res_queued_from[i]);
+      queued_upto.push_back(group_start[group_start.size() - 1] - 1);
+    end
+    foreach (group_pairs[g])
+      if (group_pairs[g] > ROWS)
+        bench::fail($sformatf("workload: %0d result beats within %0d cycles, more than one group holds", group_pairs[g], ROWS + 4));
+    got_starved = longint'(starved_read[1]) - longint'(starved_read[0]);
+    frozen = longint'(frozen_read[1]) - longint'(frozen_read[0]);
+    matched = 1'b0;
+    for (int late = 1; late <= 2 && !matched; late++) begin
+      from = edges[0] - late + 1;
+      upto = edges[1] - late;
+      steps = 0;
+      partial = 0;
+      foreach (group_start[g]) begin
+        steps += overlap(group_start[g], group_start[g] + DEPTH - 1, from, upto);
+        partial += (ROWS - group_pairs[g]) * overlap(group_start[g], group_start[g] + DEPTH - 1, from, upto);
+      end
+      idle = 0;
+      starved = 0;
+      for (longint n = from; n <= upto; n++) begin
+        bit busy;
+        busy = 1'b0;
+        foreach (group_start[g])
+          if (n >= group_start[g] && n < group_start[g] + DEPTH)
+            busy = 1'b1;
+        if (busy)
+          continue;
+        idle++;
+        counted = 1'b0;
+        foreach (queued_from[i])
+          if (queued_from[i] >= 0 && n >= queued_from[i] && n <= queued_upto[i])
+            counted = 1'b1;
+        if (counted)
+          starved++;
+      end
+      nothing = idle - starved;
+      matched = (got_starved == starved && frozen == 0);
+      $display("workload stalls, %s, cycles %0d to %0d: row-cycles lost %0d to partial groups and %0d to %0d idle-array cycles; FROZEN %0d, STARVED %0d against %0d idle-array cycles with a pair queued, and %0d with nothing queued",
+               what, from, upto, partial, ROWS * idle, idle, frozen, got_starved, starved, nothing);
+    end
+    if (!matched)
+      bench::fail($sformatf("workload, %s: FROZEN and STARVED are not the idle-array cycles with a pair queued", what));
+  endtask
+
   task automatic test_workload();
     longint window;
     longint beats;
     longint start_cycle;
     prod_two_pct = 100;
     start_cycle = core_cycle;
+    window_edge[1] = -1;
+    // the reads run beside the traffic, so that it starts at the released bench's cycle
+    fork
+      begin
+        stalls_read(run_frozen[0], run_starved[0], run_edge[0]);
+        workload_window_reads();
+      end
+    join_none
     run_tokens(tokens_arg > 0 ? tokens_arg : 320, "workload");
     window = prod_dry_cycle - first_result_cycle;
     beats = bench::count_results_after(first_result_cycle) - bench::count_results_after(prod_dry_cycle);
@@ -2088,6 +2638,11 @@
     $display("FIGURE steady_end_ns %0.1f", real'(prod_dry_cycle) * period_ps / 1000.0);
     run_cycles = last_result_cycle - start_cycle;
     $display("workload: %0d tokens in %0d cycles, %0d tiles sent", prod_dispatched, run_cycles, prod_tiles_sent);
+    while (window_edge[1] < 0 && !abort_run)
+      @(core_sample_ev);
+    stalls_read(run_frozen[1], run_starved[1], run_edge[1]);
+    workload_stall_check("utilization window", window_edge, window_frozen, window_starved);
+    workload_stall_check("whole run", run_edge, run_frozen, run_starved);
     final_checks("workload");
   endtask
 
@@ -2118,6 +2673,9 @@
     drv_long_pct[WGT] = 1;
     drv_long_max[WGT] = 200;
     run_tokens(tokens_arg > 0 ? tokens_arg : 120, "underrun");
+    wait_quiet("underrun");
+    stall_starved_case(300);
+    stall_starved_case(66000);
     final_checks("underrun");
   endtask
 
@@ -2527,6 +3085,10 @@
     reset_case(R_CTL_WRITE, 24);
     reset_case(R_CTL_READ, 24);
     reset_case(R_BOTH, 40);
+    stall_reset_case(1'b1, 1'b0);
+    stall_reset_case(1'b1, 1'b1);
+    stall_reset_case(1'b0, 1'b0);
+    stall_reset_case(1'b0, 1'b1);
     final_checks("resets");
   endtask
 
@@ -2710,7 +3272,7 @@
   endtask
 
   task automatic test_csr();
-    logic [11:0] unmapped[16] = '{12'h018, 12'h01c, 12'h020, 12'h03c, 12'h040, 12'h080, 12'h100, 12'h200,
+    logic [11:0] unmapped[16] = '{12'h024, 12'h01c, 12'h020, 12'h03c, 12'h040, 12'h080, 12'h100, 12'h200,
                                   12'h400, 12'h404, 12'h408, 12'h410, 12'h800, 12'h80c, 12'hffc, 12'h7f8};
     int delays[7][3] = '{'{0, 0, 0}, '{0, 3, 0}, '{3, 0, 0}, '{0, 1, 2}, '{1, 0, 1}, '{5, 2, 3}, '{2, 6, 0}};
     logic [31:0] data;
@@ -2735,6 +3297,7 @@
     csr_expect(A_IRQ_EN, 0, "IRQ_EN reset value");
     csr_expect(A_STATUS, STATUS_IDLE, "STATUS when idle");
     csr_expect(A_RESULTS, 0, "RESULTS reset value");
+    csr_expect(A_STALLS, 0, "STALLS reset value");
     if (csr_irq !== 1'b0)
       bench::fail("csr_irq high after reset");
 
@@ -2749,6 +3312,10 @@
       csr_read(unmapped[i], data);
       csr_write(unmapped[i], 32'hffff_ffff);
     end
+    // the address ahead of the data, into and out of the mapped range, while bvalid is low
+    csr_write_full(12'h01c, 32'hffff_ffff, 4'hf, 0, 3, 0);
+    csr_write_full(A_CONFIG, 32'h3, 4'hf, 0, 3, 0);
+    csr_write_full(12'h01c, 32'hffff_ffff, 4'hf, 0, 3, 0);
     csr_expect(A_CONFIG, 32'h3, "CONFIG after writes to unmapped offsets");
     csr_expect(A_IRQ_EN, 0, "IRQ_EN after writes to unmapped offsets");
     csr_expect(A_ERR, 0, "ERR after writes to unmapped offsets");
@@ -2757,7 +3324,9 @@
     csr_write(A_ID, 32'hffff_ffff);
     csr_write(A_STATUS, 32'hffff_ffff);
     csr_write(A_RESULTS, 32'hffff_ffff);
+    csr_write(A_STALLS, 32'hffff_ffff);
     csr_expect(A_ID, ID_VALUE, "ID after a write");
+    csr_expect(A_STALLS, 0, "STALLS after a write");
     csr_expect(A_STATUS, STATUS_IDLE, "STATUS after a write");
     csr_expect(A_RESULTS, 0, "RESULTS after a write");
 
@@ -2822,6 +3391,11 @@
     csr_write(A_IRQ_EN, 0);
     csr_write(A_CONFIG, CONFIG_RESET);
 
+    // FROZEN to saturation, and no further
+    stall_frozen_case(ROWS, 66000, 1'b0);
+    stall_frozen_case(3, 700, 1'b0);
+    prod_tiles_run = 1'b1;
+
     // error flags, write-one-to-clear and the interrupt
     run_tokens(10, "csr, traffic");
     wait_quiet("csr, traffic");
@@ -3315,6 +3889,13 @@
       overdue_case(e, (e + 3) % EXPERTS, 2);
     late = bench::rnd_range(0, 7);
     overdue_case(late, (late + bench::rnd_range(1, 7)) % EXPERTS, int'(CONFIG_RESET));
+    stall_startup_case(4);
+    stall_frozen_case(ROWS, 600, 1'b0);
+    stall_frozen_case(ROWS, 514, 1'b0);
+    stall_frozen_case(ROWS, 513, 1'b0);
+    stall_frozen_case(3, 600, 1'b0);
+    stall_frozen_case(2, 600, 1'b0);
+    stall_frozen_case(ROWS, 580, 1'b1);
     final_checks("directed");
   endtask
 
@@ -3463,6 +4044,7 @@
       ctl_offset_ps = 30;
     rng = 64'h9e37_79b9_7f4a_7c15 * (longint'(seed) + 1);
     void'(bench::rnd());
+    stalls_rng = 64'hbf58_476d_1ce4_e5b9 * (longint'(seed) + 1);
 
     bench::init_state();
     if (random_start) begin
