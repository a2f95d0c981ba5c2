Revision 2 of the RTL: the STALLS register (FROZEN and STARVED counts) and the new ID.
Applied with patch -p1 to a copy of rtl/ under build/rev2 by make; rtl/ stays as released.

--- a/rtl/csr_axil.sv
+++ b/rtl/csr_axil.sv
@@ -30,10 +30,12 @@
   input  logic [5:0]  err_event,
   input  logic [9:0]  status,
   input  logic        res_fire,
+  input  logic        array_frozen,
+  input  logic        array_stepping,
   output logic [3:0]  age_limit
 );
 
-  localparam logic [31:0] IDENTITY = 32'h5347_4d31;
+  localparam logic [31:0] IDENTITY = 32'h5347_4d32;
   localparam logic [3:0]  AGE_LIMIT_RESET = 4'd8;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
@@ -44,6 +46,7 @@
   localparam logic [9:0] IRQ_EN_WORD = 10'h003;
   localparam logic [9:0] STATUS_WORD = 10'h004;
   localparam logic [9:0] RESULTS_WORD = 10'h005;
+  localparam logic [9:0] STALLS_WORD = 10'h006;
 
   // event stretch and result count on clk
   // each event is held for two core cycles so that one ctl_clk edge always samples it.
@@ -73,6 +76,27 @@
 
   assign event_held = event_first | event_second;
 
+  // stall counts on clk
+  // The increments are added, not used as enables, so that synthesis puts no clock gate
+  // ahead of the counts and the ECO can hang them on the ungated tree.
+  logic [15:0] frozen_count;
+  logic [15:0] starved_count;
+  logic        frozen_add;
+  logic        starved_add;
+
+  assign frozen_add = array_frozen & ~&frozen_count;
+  assign starved_add = status[8] & ~array_stepping & ~array_frozen & ~&starved_count;
+
+  always_ff @(posedge clk) begin
+    if (rst || ctl_rst) begin
+      frozen_count <= '0;
+      starved_count <= '0;
+    end else begin
+      frozen_count <= frozen_count + {15'd0, frozen_add};
+      starved_count <= starved_count + {15'd0, starved_add};
+    end
+  end
+
   // handshake registers
   // every ready, valid and the interrupt are gated with the reset register, so they fall at
   // the edge that puts the domain in reset.
@@ -137,7 +161,7 @@
         write_strobe <= csr_wstrb[0];
       end
       if (write_now) begin
-        csr_bresp <= (write_word <= RESULTS_WORD) ? OKAY : SLVERR;
+        csr_bresp <= (write_word <= STALLS_WORD) ? OKAY : SLVERR;
       end
     end
   end
@@ -189,6 +213,7 @@
       IRQ_EN_WORD: read_value = {26'd0, irq_en_q};
       STATUS_WORD: read_value = {22'd0, status};
       RESULTS_WORD: read_value = result_count;
+      STALLS_WORD: read_value = {starved_count, frozen_count};
       default: read_value = 32'd0;
     endcase
   end
@@ -204,7 +229,7 @@
         r_valid_q <= 1'b1;
         ar_ready_q <= 1'b0;
         csr_rdata <= read_value;
-        csr_rresp <= (read_word <= RESULTS_WORD) ? OKAY : SLVERR;
+        csr_rresp <= (read_word <= STALLS_WORD) ? OKAY : SLVERR;
       end else if (r_valid_q) begin
         if (csr_rready) begin
           r_valid_q <= 1'b0;
--- a/rtl/gemm_slice.sv
+++ b/rtl/gemm_slice.sv
@@ -638,6 +638,8 @@
     .err_event({wgt_cut, act_cut, act_slot_busy, rt_err_event}),
     .status(status),
     .res_fire(res_fire),
+    .array_frozen(freeze_column[0]),
+    .array_stepping(step_valid),
     .age_limit(age_limit)
   );
 
