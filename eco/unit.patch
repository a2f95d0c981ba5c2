Revision 2 of the unit tests: the control block's test reads STALLS and saturates both fields, and the script takes SIM_MK.

--- a/tests/unit/csr_axil_tb.sv
+++ b/tests/unit/csr_axil_tb.sv
@@ -50,6 +50,8 @@
   logic [5:0]  err_event = '0;
   logic [9:0]  status = 10'h2a5;
   logic        res_fire = 1'b0;
+  logic        array_frozen = 1'b0;
+  logic        array_stepping = 1'b0;
   logic [3:0]  age_limit;
 
   csr_axil u_csr_axil (.*);
@@ -145,6 +147,18 @@
     err_event[bit_number] = 1'b0;
   endtask
 
+  // FROZEN counts array_frozen, STARVED counts STATUS.QUEUED without a step or a freeze
+  task automatic hold_stall_inputs(logic frozen, logic stepping, logic queued, int cycles);
+    @(negedge clk);
+    array_frozen = frozen;
+    array_stepping = stepping;
+    status[8] = queued;
+    repeat (cycles) @(negedge clk);
+    array_frozen = 1'b0;
+    array_stepping = 1'b0;
+    status[8] = 1'b0;
+  endtask
+
   // handshake outputs stay low in reset
   always @(posedge clk) begin
     if (ctl_rst && (csr_awready || csr_wready || csr_bvalid || csr_arready || csr_rvalid || csr_irq)) begin
@@ -173,13 +187,14 @@
     if (rst) fail("core still in reset");
 
     // reset values
-    read_expect(12'h000, 32'h5347_4d31, 2'b00);
+    read_expect(12'h000, 32'h5347_4d32, 2'b00);
     read_expect(12'h004, 32'd8, 2'b00);
     read_expect(12'h008, 32'd0, 2'b00);
     read_expect(12'h00c, 32'd0, 2'b00);
     read_expect(12'h010, 32'h2a5, 2'b00);
     read_expect(12'h014, 32'd0, 2'b00);
-    read_expect(12'h018, 32'd0, 2'b10);
+    read_expect(12'h018, 32'd0, 2'b00);
+    read_expect(12'h01c, 32'd0, 2'b10);
     read_expect(12'hffc, 32'd0, 2'b10);
     read_expect(12'h007, 32'd8, 2'b00);
     check("age limit after reset", 32'(age_limit), 32'd8);
@@ -195,8 +210,11 @@
     write_expect(12'h00c, 32'h0000_00ff, 4'b1111, 2, 2'b00);
     read_expect(12'h00c, 32'h3f, 2'b00);
     write_expect(12'h000, 32'h0, 4'b1111, 0, 2'b00);
-    read_expect(12'h000, 32'h5347_4d31, 2'b00);
+    read_expect(12'h000, 32'h5347_4d32, 2'b00);
     write_expect(12'h010, 32'h0, 4'b1111, 1, 2'b00);
+    write_expect(12'h018, 32'hffff_ffff, 4'b1111, 0, 2'b00);
+    read_expect(12'h018, 32'd0, 2'b00);
+    write_expect(12'h01c, 32'h0, 4'b1111, 2, 2'b10);
     write_expect(12'h014, 32'h0, 4'b1111, 2, 2'b00);
     write_expect(12'h020, 32'h0, 4'b1111, 0, 2'b10);
     write_expect(12'h800, 32'h0, 4'b1111, 1, 2'b10);
@@ -324,6 +342,49 @@
     read_expect(12'h00c, 32'd0, 2'b00);
     read_expect(12'h014, 32'd4, 2'b00);
 
+    // stall counts, each field alone, to saturation
+    // The inputs change at the falling edge, so each level is counted at the rising edges that
+    // follow while it holds.
+    hold_stall_inputs(1'b1, 1'b0, 1'b0, 1000);
+    read_expect(12'h018, 32'd1000, 2'b00);
+    hold_stall_inputs(1'b0, 1'b1, 1'b0, 700);
+    hold_stall_inputs(1'b0, 1'b1, 1'b1, 300);
+    hold_stall_inputs(1'b1, 1'b1, 1'b1, 200);
+    hold_stall_inputs(1'b1, 1'b0, 1'b1, 100);
+    read_expect(12'h018, 32'd1300, 2'b00);
+    hold_stall_inputs(1'b0, 1'b0, 1'b1, 500);
+    read_expect(12'h018, {16'd500, 16'd1300}, 2'b00);
+    hold_stall_inputs(1'b1, 1'b0, 1'b0, 65535 - 1300 - 1);
+    read_expect(12'h018, {16'd500, 16'hfffe}, 2'b00);
+    hold_stall_inputs(1'b1, 1'b0, 1'b0, 3);
+    read_expect(12'h018, {16'd500, 16'hffff}, 2'b00);
+    hold_stall_inputs(1'b0, 1'b0, 1'b1, 65535 - 500 - 1);
+    read_expect(12'h018, {16'hfffe, 16'hffff}, 2'b00);
+    hold_stall_inputs(1'b0, 1'b0, 1'b1, 3);
+    read_expect(12'h018, 32'hffff_ffff, 2'b00);
+    hold_stall_inputs(1'b1, 1'b0, 1'b0, 5);
+    read_expect(12'h018, 32'hffff_ffff, 2'b00);
+
+    // both resets clear the counts
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (2) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (8) @(posedge clk);
+    read_expect(12'h018, 32'd0, 2'b00);
+    hold_stall_inputs(1'b1, 1'b0, 1'b0, 40);
+    hold_stall_inputs(1'b0, 1'b0, 1'b1, 30);
+    read_expect(12'h018, {16'd30, 16'd40}, 2'b00);
+    @(negedge ctl_clk);
+    ctl_rst_n = 1'b0;
+    @(negedge ctl_clk);
+    @(negedge ctl_clk);
+    ctl_rst_n = 1'b1;
+    while (!ctl_rst) @(posedge clk);
+    while (ctl_rst) @(posedge clk);
+    repeat (4) @(posedge ctl_clk);
+    read_expect(12'h018, 32'd0, 2'b00);
+
     // scan bypass
     scan_mode = 1'b1;
     rst_n = 1'b0;
@@ -339,7 +400,7 @@
   end
 
   initial begin
-    #200000;
+    #800000;
     $display("FAIL: time-out");
     $finish;
   end
--- a/tests/unit/control_units.sh
+++ b/tests/unit/control_units.sh
@@ -1,5 +1,5 @@
 #!/usr/bin/env bash
-# Usage: tests/unit/control_units.sh [--short] [--rtl DIR] [--work DIR] [ROWS [STRESS [AGE_LIMIT [SEED]]]]
+# Usage: [SIM_MK=FILE] tests/unit/control_units.sh [--short] [--rtl DIR] [--work DIR] [ROWS [STRESS [AGE_LIMIT [SEED]]]]
 set -euo pipefail
 root=$(cd "$(dirname "$0")/../.." && pwd)
 
@@ -59,9 +59,9 @@
 }
 
 # the simulator's Verilator interface, as the tools' make include names it
-verilate=$(make --no-print-directory -s -f "$root/tools/sim.mk" --eval 'print-command: ; @echo $(sim_verilate)' print-command 2> /dev/null || true)
+verilate=$(make --no-print-directory -s -f "${SIM_MK:-$root/tools/sim.mk}" --eval 'print-command: ; @echo $(sim_verilate)' print-command 2> /dev/null || true)
 if [ -z "$verilate" ]; then
-  echo "FAIL: tools/sim.mk gives no sim_verilate"
+  echo "FAIL: ${SIM_MK:-tools/sim.mk} gives no sim_verilate"
   exit 1
 fi
 
