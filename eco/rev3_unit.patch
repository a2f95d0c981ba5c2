Revision 3 of the unit tests: the control block's test reads the new ID, writes STALLS with bit 0 or byte 0
left out and to other words, and clears it, saturated and while FROZEN counts.

--- a/tests/unit/csr_axil_tb.sv
+++ b/tests/unit/csr_axil_tb.sv
@@ -159,6 +159,20 @@
     status[8] = 1'b0;
   endtask
 
+  // FROZEN's counted edges, and their number at the edge that raises csr_bvalid
+  int   frozen_edges = 0;
+  int   frozen_edges_at_response = 0;
+  logic bvalid_before = 1'b0;
+
+  always @(posedge clk) begin
+    if (array_frozen) frozen_edges++;
+  end
+
+  always @(negedge clk) begin
+    if (csr_bvalid && !bvalid_before) frozen_edges_at_response = frozen_edges;
+    bvalid_before = csr_bvalid;
+  end
+
   // handshake outputs stay low in reset
   always @(posedge clk) begin
     if (ctl_rst && (csr_awready || csr_wready || csr_bvalid || csr_arready || csr_rvalid || csr_irq)) begin
@@ -187,7 +201,7 @@
     if (rst) fail("core still in reset");
 
     // reset values
-    read_expect(12'h000, 32'h5347_4d32, 2'b00);
+    read_expect(12'h000, 32'h5347_4d33, 2'b00);
     read_expect(12'h004, 32'd8, 2'b00);
     read_expect(12'h008, 32'd0, 2'b00);
     read_expect(12'h00c, 32'd0, 2'b00);
@@ -210,7 +224,7 @@
     write_expect(12'h00c, 32'h0000_00ff, 4'b1111, 2, 2'b00);
     read_expect(12'h00c, 32'h3f, 2'b00);
     write_expect(12'h000, 32'h0, 4'b1111, 0, 2'b00);
-    read_expect(12'h000, 32'h5347_4d32, 2'b00);
+    read_expect(12'h000, 32'h5347_4d33, 2'b00);
     write_expect(12'h010, 32'h0, 4'b1111, 1, 2'b00);
     write_expect(12'h018, 32'hffff_ffff, 4'b1111, 0, 2'b00);
     read_expect(12'h018, 32'd0, 2'b00);
@@ -365,6 +379,32 @@
     hold_stall_inputs(1'b1, 1'b0, 1'b0, 5);
     read_expect(12'h018, 32'hffff_ffff, 2'b00);
 
+    // only a write of 1 to bit 0 with byte 0 strobed clears the counts
+    write_expect(12'h018, 32'hffff_fffe, 4'b1111, 0, 2'b00);
+    read_expect(12'h018, 32'hffff_ffff, 2'b00);
+    write_expect(12'h018, 32'hffff_ffff, 4'b1110, 1, 2'b00);
+    read_expect(12'h018, 32'hffff_ffff, 2'b00);
+    write_expect(12'h014, 32'hffff_ffff, 4'b1111, 2, 2'b00);
+    write_expect(12'h01c, 32'hffff_ffff, 4'b1111, 2, 2'b10);
+    write_expect(12'h418, 32'hffff_ffff, 4'b1111, 2, 2'b10);
+    read_expect(12'h018, 32'hffff_ffff, 2'b00);
+    write_expect(12'h018, 32'h0000_0001, 4'b0001, 2, 2'b00);
+    read_expect(12'h018, 32'd0, 2'b00);
+
+    // A clear while FROZEN counts in every cycle. The count starts again after the core edge at
+    // which csr_bvalid rises, which is the second of the two that the clear holds.
+    fork
+      hold_stall_inputs(1'b1, 1'b0, 1'b0, 200);
+      begin
+        repeat (60) @(negedge clk);
+        write_expect(12'h018, 32'h0000_0001, 4'b1111, 2, 2'b00);
+      end
+    join
+    read_expect(12'h018, 32'(frozen_edges - frozen_edges_at_response), 2'b00);
+    hold_stall_inputs(1'b0, 1'b0, 1'b1, 30);
+    write_expect(12'h018, 32'h0000_0001, 4'b0001, 0, 2'b00);
+    read_expect(12'h018, 32'd0, 2'b00);
+
     // both resets clear the counts
     @(negedge clk);
     rst_n = 1'b0;
