Power limiter, ECO revision

The limiter attenuates only the excitation, so the kick becomes y =
sat16(f + ((n * T[idx] + 2^14) >> 15)) (Cocoa-EXC specification,
Arithmetic). The power sum and the gain lookup are unchanged.

The x register takes the noise alone, sign-extended, so the 32 multipliers
and product registers keep their form. The addition of the feedback kick
is split across the stage register. The kick is known a clock early, so
stage A forms the half sums and the generate and propagate of each bit
pair about two gates after the selected product, and sel_q and the new
sel_generate_q and sel_propagate_q hold them. Stage B resolves the carries
in a parallel prefix (rtl/kick_split.sv and rtl/kick_adder.sv) ahead of
the saturation. The sum lies within -98304 to 98302, so 18 bits hold it
and the saturation and the square read it as the base revision reads
sel_q. Every other register keeps its name.

--- a/rtl/power_limiter.sv
+++ b/rtl/power_limiter.sv
@@ -105,9 +105,10 @@
     logic [16:0] x_q;
     logic [11:0] entry_tag_q;
 
-    // Keep f_q and n_q although nothing reads them here, because the ECO revision takes its kick from them.
+    logic [15:0] f_q;
+
+    // Keep n_q although nothing reads it here, so that the registers of both revisions stay alike.
     /* verilator lint_off UNUSEDSIGNAL */
-    (* keep *) logic [15:0] f_q;
     (* keep *) logic [15:0] n_q;
     /* verilator lint_on UNUSEDSIGNAL */
 
@@ -121,7 +122,7 @@
     always_ff @(posedge gclk_entry) begin
         f_q <= dl_kick;
         n_q <= noise_used;
-        x_q <= {dl_kick[15], dl_kick} + {noise_used[15], noise_used};
+        x_q <= {noise_used[15], noise_used};
         entry_tag_q <= dl_tag;
     end
 
@@ -188,11 +189,28 @@
     assign index = window_full ? 5'd31 : window;
 
     // Select the product of the indexed entry
-    // Keep prod_sel as a net, because the ECO revision adds the feedback kick to it before sel_q.
+    // Keep prod_sel as a net, so that the selection stays as in the base revision.
     (* keep *) logic [17:0] prod_sel;
 
     assign prod_sel = prod_q[index];
 
+    // Start the addition of the feedback kick
+    // The select edge comes two clocks after the entry edge, and filter_valid is never high in two adjacent
+    // clocks, so f_q still holds this slot's kick there. The kick is early, so stage A forms the half sums and
+    // the generate and propagate of each bit pair in about two gates after the selected product. Stage B
+    // resolves the carries.
+    logic [17:0] half_sum;
+    logic [16:0] pair_generate;
+    logic [16:2] pair_propagate;
+
+    kick_split u_kick_split (
+        .product       (prod_sel),
+        .kick          (f_q),
+        .half_sum      (half_sum),
+        .pair_generate (pair_generate),
+        .pair_propagate(pair_propagate)
+    );
+
     // Form the leak row from the resolved sum
     logic [WIDTH-1:0] leak_row;
 
@@ -200,6 +218,8 @@
 
     logic             gclk_select;
     logic [17:0]      sel_q;
+    logic [16:0]      sel_generate_q;
+    logic [16:2]      sel_propagate_q;
     logic [WIDTH-1:0] power_q;
     logic [WIDTH-1:0] leak_q;
     logic [11:0]      select_tag_q;
@@ -212,24 +232,38 @@
     );
 
     always_ff @(posedge gclk_select) begin
-        sel_q <= prod_sel;
+        sel_q <= half_sum;
+        sel_generate_q <= pair_generate;
+        sel_propagate_q <= pair_propagate;
         power_q <= power;
         leak_q <= leak_row;
         select_tag_q <= product_tag_q;
     end
 
-    // Saturate the kick (stage B)
+    // Resolve the carries of the kick sum (stage B)
+    // The sum lies within -98304 to 98302, so 18 bits hold it and the saturation reads it as the base
+    // revision reads sel_q.
+    (* keep *) logic [17:0] kick_sum;
+
+    kick_adder u_kick_adder (
+        .half_sum      (sel_q),
+        .pair_generate (sel_generate_q),
+        .pair_propagate(sel_propagate_q),
+        .sum           (kick_sum)
+    );
+
+    // Saturate the kick
     logic        negative;
     logic        overflow;
     logic [15:0] kick;
     logic [14:0] magnitude;
 
-    assign negative = sel_q[17];
-    assign overflow = (sel_q[17] != sel_q[16]) || (sel_q[17] != sel_q[15]);
-    assign kick = overflow ? {negative, {15{!negative}}} : sel_q[15:0];
+    assign negative = kick_sum[17];
+    assign overflow = (kick_sum[17] != kick_sum[16]) || (kick_sum[17] != kick_sum[15]);
+    assign kick = overflow ? {negative, {15{!negative}}} : kick_sum[15:0];
 
     // A negative kick is squared as m^2 + 2m + 1 with m = ~y, which avoids negating it.
-    assign magnitude = (sel_q[14:0] ^ {15{negative}}) | {15{overflow}};
+    assign magnitude = (kick_sum[14:0] ^ {15{negative}}) | {15{overflow}};
 
     // Lay out the rows of P + ~(P >> k) + 1 + y^2
     logic [WIDTH-1:0] row [11];
--- /dev/null
+++ b/rtl/kick_split.sv
@@ -0,0 +1,22 @@
+// Kick split
+
+module kick_split (
+    input  logic [17:0] product,
+    input  logic [15:0] kick,
+    output logic [17:0] half_sum,
+    output logic [16:0] pair_generate,
+    output logic [16:2] pair_propagate
+);
+
+    logic [17:0] kick_wide;
+    logic [16:0] half_carry;
+
+    assign kick_wide = {{2{kick[15]}}, kick};
+    assign half_sum = product ^ kick_wide;
+    assign half_carry = product[16:0] & kick_wide[16:0];
+
+    // Form the generate and propagate of each bit pair
+    assign pair_generate = half_carry | (half_sum[16:0] & {half_carry[15:0], 1'b0});
+    assign pair_propagate = half_sum[16:2] & half_sum[15:1];
+
+endmodule
--- /dev/null
+++ b/rtl/kick_adder.sv
@@ -0,0 +1,37 @@
+// Kick adder
+
+module kick_adder (
+    input  logic [17:0] half_sum,
+    input  logic [16:0] pair_generate,
+    input  logic [16:2] pair_propagate,
+    output logic [17:0] sum
+);
+
+    logic [16:0] group_generate [5];
+    logic [16:0] group_propagate [5];
+
+    // Resolve the carries in a parallel prefix over the bit pairs
+    // Each level doubles the span, from pairs to 32 bits. The carry into bit 15, which the saturation waits
+    // for, is complete after three levels. The pair propagate of bits 0 and 1 is never read, because their
+    // groups are complete from the start.
+    always_comb begin
+        group_generate[0] = pair_generate;
+        group_propagate[0] = {pair_propagate, 2'b00};
+        for (int level = 1; level < 5; level++) begin
+            for (int i = 0; i < 17; i++) begin
+                if (i >= (1 << level)) begin
+                    group_generate[level][i] = group_generate[level-1][i]
+                        | (group_propagate[level-1][i] & group_generate[level-1][i - (1 << level)]);
+                    group_propagate[level][i] = group_propagate[level-1][i]
+                        & group_propagate[level-1][i - (1 << level)];
+                end else begin
+                    group_generate[level][i] = group_generate[level-1][i];
+                    group_propagate[level][i] = group_propagate[level-1][i];
+                end
+            end
+        end
+    end
+
+    assign sum = half_sum ^ {group_generate[4], 1'b0};
+
+endmodule
