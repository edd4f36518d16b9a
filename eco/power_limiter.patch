Power limiter, ECO revision

The limiter attenuates only the excitation, so the kick becomes
y = sat16(f + ((n * T[idx] + 2^14) >> 15)) (Cocoa-EXC specification,
Arithmetic). The power sum and the gain lookup are unchanged.

The x register takes the noise alone, sign-extended, so the 32 multipliers
and product registers keep their form. The feedback kick is carried one
more clock in f_d_q, which loads with the products, and stage A adds it to
the selected product (prod_sel) before sel_q. The sum lies within -98302 to
98300, so sel_q keeps its 18 bits and stage B saturates as before. Every
other register keeps its name.

--- a/rtl/power_limiter.sv
+++ b/rtl/power_limiter.sv
@@ -105,7 +105,7 @@
     logic [16:0] x_q;
     logic [11:0] entry_tag_q;
 
-    // Keep f_q and n_q although nothing reads them here, because the ECO revision takes its kick from them.
+    // Keep n_q although nothing reads it here, so that the registers of both revisions stay alike.
     /* verilator lint_off UNUSEDSIGNAL */
     (* keep *) logic [15:0] f_q;
     (* keep *) logic [15:0] n_q;
@@ -121,7 +121,7 @@
     always_ff @(posedge gclk_entry) begin
         f_q <= dl_kick;
         n_q <= noise_used;
-        x_q <= {dl_kick[15], dl_kick} + {noise_used[15], noise_used};
+        x_q <= {noise_used[15], noise_used};
         entry_tag_q <= dl_tag;
     end
 
@@ -130,6 +130,7 @@
     logic [17:0] product [ENTRIES];
     logic [17:0] prod_q [ENTRIES];
     logic [11:0] product_tag_q;
+    logic [15:0] f_d_q;
 
     for (genvar j = 0; j < ENTRIES; j++) begin : g_product
         logic signed [32:0] exact;
@@ -150,6 +151,7 @@
             prod_q[j] <= product[j];
         end
         product_tag_q <= entry_tag_q;
+        f_d_q <= f_q;
     end
 
     // Resolve the power sum (stage A)
@@ -188,11 +190,17 @@
     assign index = window_full ? 5'd31 : window;
 
     // Select the product of the indexed entry
-    // Keep prod_sel as a net, because the ECO revision adds the feedback kick to it before sel_q.
+    // Keep prod_sel as a net, so that the changes from the base revision end at it.
     (* keep *) logic [17:0] prod_sel;
 
     assign prod_sel = prod_q[index];
 
+    // Add the feedback kick to the selected product
+    // The sum lies within -98302 to 98300, so 18 bits hold it and stage B saturates it as before.
+    logic [17:0] kick_sum;
+
+    assign kick_sum = prod_sel + {{2{f_d_q[15]}}, f_d_q};
+
     // Form the leak row from the resolved sum
     logic [WIDTH-1:0] leak_row;
 
@@ -212,7 +220,7 @@
     );
 
     always_ff @(posedge gclk_select) begin
-        sel_q <= prod_sel;
+        sel_q <= kick_sum;
         power_q <= power;
         leak_q <= leak_row;
         select_tag_q <= product_tag_q;
