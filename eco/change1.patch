# ==========================================================================
# change1.patch: carry out of L0 drops the row update
# ==========================================================================

--- a/rtl/npa_lane_acc.sv
+++ b/rtl/npa_lane_acc.sv
@@ -137,13 +137,19 @@
     assign sum[32*f+31:32*f] = row[32*f+31:32*f] + increment[f];
   end
 
-  // Revision B clears this bit when the L0 sum carries out of 32 bits,
-  // which holds both the write and the d = 1 forward.
+  // The L0 carry is formed from the top bits of the operands and the sum,
+  // as the spare gates form it, so that the adder itself stays unchanged.
+  logic l0_carry;
+
+  assign l0_carry = (row[31] & increment[0][31]) | ((row[31] | increment[0][31]) & ~sum[31]);
+
+  // A carry out of L0 drops the sample's row update. The cleared bit holds
+  // both the write and the d = 1 forward.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       sum_valid_q <= 1'b0;
     end else begin
-      sum_valid_q <= add_valid_q;
+      sum_valid_q <= add_valid_q & ~l0_carry;
     end
   end
 
