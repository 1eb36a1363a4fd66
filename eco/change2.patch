# ==========================================================================
# change2.patch: solver taps rounded to nearest
# ==========================================================================

--- a/rtl/npa_solver_tap.sv
+++ b/rtl/npa_solver_tap.sv
@@ -5,6 +5,7 @@
 module npa_solver_tap (
   input  logic        negative,
   input  logic [16:0] magnitude,
+  input  logic        guard,
   output logic [15:0] tap,
   output logic        saturated
 );
@@ -12,8 +13,9 @@
   logic        carry_in;
   logic [17:0] value;
 
-  // Revision B rounds by making this carry-in the sign XOR the guard bit
-  assign carry_in = negative;
+  // Rounds to nearest, ties away from zero. The rounding carry stays in the
+  // 18-bit value, so 32,767.5 and -32,768.5 saturate as well.
+  assign carry_in = negative ^ guard;
 
   assign value     = ({1'b0, magnitude} ^ {18{negative}}) + 18'(carry_in);
   assign saturated = (value[17:15] != 3'b000) & (value[17:15] != 3'b111);
--- a/rtl/npa_solver.sv
+++ b/rtl/npa_solver.sv
@@ -548,6 +548,7 @@
   npa_solver_tap u_tap1 (
     .negative  (ring[0].p1[23]),
     .magnitude (ring[0].p1[22:6]),
+    .guard     (ring[0].p1[5]),
     .tap       (taps[15:0]),
     .saturated (saturated[0])
   );
@@ -555,6 +556,7 @@
   npa_solver_tap u_tap2 (
     .negative  (ring[0].p2[23]),
     .magnitude (ring[0].p2[22:6]),
+    .guard     (ring[0].p2[5]),
     .tap       (taps[31:16]),
     .saturated (saturated[1])
   );
@@ -562,6 +564,7 @@
   npa_solver_tap u_tap3 (
     .negative  (ring[0].p3[23]),
     .magnitude (ring[0].p3[22:6]),
+    .guard     (ring[0].p3[5]),
     .tap       (taps[47:32]),
     .saturated (saturated[2])
   );
@@ -569,6 +572,7 @@
   npa_solver_tap u_tap4 (
     .negative  (ring[0].r1[22]),
     .magnitude ({1'b0, ring[0].r1[21:6]}),
+    .guard     (ring[0].r1[5]),
     .tap       (taps[63:48]),
     .saturated (saturated[3])
   );
