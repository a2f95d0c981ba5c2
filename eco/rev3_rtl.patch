Revision 3 of the RTL: a write of 1 to STALLS bit 0 clears both counts, and the new ID.
Applied with patch -p1 after revision 2's patches, to a copy under build/rev3 by make; rtl/ stays as released.

--- a/rtl/csr_axil.sv
+++ b/rtl/csr_axil.sv
@@ -35,7 +35,7 @@
   output logic [3:0]  age_limit
 );
 
-  localparam logic [31:0] IDENTITY = 32'h5347_4d32;
+  localparam logic [31:0] IDENTITY = 32'h5347_4d33;
   localparam logic [3:0]  AGE_LIMIT_RESET = 4'd8;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
@@ -83,12 +83,17 @@
   logic [15:0] starved_count;
   logic        frozen_add;
   logic        starved_add;
+  logic        stalls_clear;
 
   assign frozen_add = array_frozen & ~&frozen_count;
   assign starved_add = status[8] & ~array_stepping & ~array_frozen & ~&starved_count;
 
+  // A write of 1 to STALLS bit 0 joins the counts' reset rather than taking an enable of its own,
+  // so that a metal-only ECO builds it from a decode and a gate on the reset term. Synthesis shares
+  // that term with the result count, so the ECO must give the counts a term of their own. The
+  // clear lasts one ctl_clk cycle, so the counts load zero at both core edges in it.
   always_ff @(posedge clk) begin
-    if (rst || ctl_rst) begin
+    if (rst || ctl_rst || stalls_clear) begin
       frozen_count <= '0;
       starved_count <= '0;
     end else begin
@@ -177,6 +182,7 @@
   assign config_write = write_now & (write_word == CONFIG_WORD) & write_strobe;
   assign err_write = write_now & (write_word == ERR_WORD) & write_strobe;
   assign irq_en_write = write_now & (write_word == IRQ_EN_WORD) & write_strobe;
+  assign stalls_clear = write_now & (write_word == STALLS_WORD) & write_strobe & write_data[0];
   assign err_clear = err_write ? write_data : 6'd0;
 
   always_ff @(posedge ctl_clk) begin
