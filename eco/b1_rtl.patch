Revision B1 of jiuhua_rx: RTL changes of the metal-only respin of A0.
Applied with patch -p1 to a copy of rtl/ (make b1-rtl). A saturating
posterior is written at 48 in place of 63, and DEC_STATUS.UNCORRECTED
becomes a sticky write-one-to-clear flop in place of its tie.

--- a/rtl/jiuhua_dec.sv
+++ b/rtl/jiuhua_dec.sv
@@ -155,10 +155,10 @@
     .b_rdata ()
   );
 
-  // Saturated write-back level, kept ties for the B1 change
+  // Saturated write-back level, kept ties set to 48
   logic [5:0] sat_level;
 
-  tie_const #(.WIDTH(6), .VALUE(6'd63)) u_sat_level (
+  tie_const #(.WIDTH(6), .VALUE(6'd48)) u_sat_level (
     .value (sat_level)
   );
 
--- a/rtl/jiuhua_regs.sv
+++ b/rtl/jiuhua_regs.sv
@@ -332,10 +332,14 @@
     end
   end
 
-  // Revision B1 replaces this tie by a sticky flop on the same read path
-  tie_const #(.WIDTH(1), .VALUE(1'b0)) u_b1_status_tie (
-    .value (b1_status)
-  );
+  // Sticky UNCORRECTED bit, the event wins over a clear
+  always_ff @(posedge clk or negedge clk_rst_n) begin
+    if (!clk_rst_n) begin
+      b1_status <= 1'b0;
+    end else begin
+      b1_status <= (done_event & ev_cw_fail) | (b1_status & ~(dec_status_clear & reg_wdata[0]));
+    end
+  end
 
   // Held until the decoder's gated clock has run one edge with it
   always_ff @(posedge clk or negedge clk_rst_n) begin
