# ==========================================================================
# change1.patch: L0 carry drops the row, L0 unsigned to the solver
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
 
--- a/rtl/npa_lane_merge.sv
+++ b/rtl/npa_lane_merge.sv
@@ -110,7 +110,7 @@
     end
   end
 
-  for (genvar f = 0; f < 6; f++) begin : g_field
+  for (genvar f = 1; f < 6; f++) begin : g_field
     if (LANES == 2) begin : g_two
       assign field[f] = 33'($signed(value[0][f])) + 33'($signed(value[1][f]));
     end else begin : g_one
@@ -118,6 +118,21 @@
     end
   end
 
+  // Change 1 keeps each lane's L0 an unsigned sum below 2^32, so field 0
+  // of rows 0 to 63 takes both lanes unsigned. Row 64's G0 stays signed.
+  logic [32:0] signed_l0;
+  logic [32:0] unsigned_l0;
+
+  if (LANES == 2) begin : g_two_l0
+    assign signed_l0   = 33'($signed(value[0][0])) + 33'($signed(value[1][0]));
+    assign unsigned_l0 = {1'b0, value[0][0]} + {1'b0, value[1][0]};
+  end else begin : g_one_l0
+    assign signed_l0   = 33'($signed(value[0][0]));
+    assign unsigned_l0 = {1'b0, value[0][0]};
+  end
+
+  assign field[0] = gradient_clear_q ? signed_l0 : unsigned_l0;
+
   always_ff @(posedge clk) begin
     rb_data <= field;
   end
--- a/rtl/npa_engine_merge.sv
+++ b/rtl/npa_engine_merge.sv
@@ -163,7 +163,12 @@
     end
   end
 
-  assign snap_write_data = {status_q, sum_q};
+  // The row adder of field 0 takes both partitions' L0 zero-extended and
+  // falls 2^33 short (see below), which the write of L0 adds back.
+  logic [8:0] l0_top;
+
+  assign l0_top          = sum_q[41:33] + 9'd1;
+  assign snap_write_data = {status_q, sum_q[251:42], l0_top, sum_q[32:0]};
 
   // --------------------------------------------------------------------------
   // Row adders
@@ -184,19 +189,24 @@
   end
 
   // Each field is the snapshot's 42-bit sum plus both partitions' 33-bit
-  // sums, sign-extended.
+  // sums, sign-extended. Change 1 keeps L0 an unsigned sum, so field 0
+  // takes them zero-extended. Its adder folds the sign extension into a
+  // constant of -2^33, which stays in the sum, so the write of L0 adds 2^33
+  // back. Row 64's field 0 is never written.
   for (genvar f = 0; f < 6; f++) begin : g_field
     logic [41:0] snap_field;
     logic [41:0] part0_field;
     logic [41:0] part1_field;
+    logic [41:0] offset;
 
     assign snap_field  = snap_q[42*f +: 42];
-    assign part0_field = {{9{part0_q[33*f+32]}}, part0_q[33*f +: 33]};
-    assign part1_field = {{9{part1_q[33*f+32]}}, part1_q[33*f +: 33]};
+    assign part0_field = (f == 0) ? {9'd0, part0_q[33*f +: 33]} : {{9{part0_q[33*f+32]}}, part0_q[33*f +: 33]};
+    assign part1_field = (f == 0) ? {9'd0, part1_q[33*f +: 33]} : {{9{part1_q[33*f+32]}}, part1_q[33*f +: 33]};
+    assign offset      = (f == 0) ? {9'h1FF, 33'd0} : 42'd0;
 
     always_ff @(posedge core_clk) begin
       if (add_load) begin
-        sum_q[42*f +: 42] <= snap_field + part0_field + part1_field;
+        sum_q[42*f +: 42] <= snap_field + part0_field + part1_field + offset;
       end
     end
   end
--- a/rtl/npa_solver_norm.sv
+++ b/rtl/npa_solver_norm.sv
@@ -31,7 +31,8 @@
   logic [4:0]       shift;
 
   // Negation inverts every bit above the lowest one, so the magnitude needs
-  // only a prefix OR, built in six doubling levels.
+  // only a prefix OR, built in six doubling levels. Change 1 keeps L0 an
+  // unsigned sum, which is its own magnitude.
   always_comb begin
     for (int k = 0; k < 5; k++) begin
       logic [41:0] value;
@@ -41,7 +42,7 @@
       for (int span = 1; span < 42; span = 2 * span) begin
         lower = lower | (lower << span);
       end
-      magnitude[k] = value ^ ({42{value[41]}} & lower);
+      magnitude[k] = (k == 0) ? value : value ^ ({42{value[41]}} & lower);
     end
   end
 
@@ -66,7 +67,7 @@
     magnitude_q         <= magnitude;
     shift_q             <= shift;
     negative_q          <= {lags_q[209], lags_q[167], lags_q[125], lags_q[83]};
-    first_lag_invalid_q <= lags_q[41] | (lags_q[41:0] == 42'd0);
+    first_lag_invalid_q <= lags_q[41:0] == 42'd0;
   end
 
   // --------------------------------------------------------------------------
