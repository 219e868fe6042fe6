--- a/rtl/tnl_apb.sv
+++ b/rtl/tnl_apb.sv
@@ -42,10 +42,8 @@
     input  logic [3:0]  live_versions,
     input  logic        vertex_sent,
 
-    // respin tap, unused in this revision
-    // verilator lint_off UNUSEDSIGNAL
+    // color saturation
     input  logic        color_over_one
-    // verilator lint_on UNUSEDSIGNAL
 );
 
     // Register words, byte address bits 11:2
@@ -316,10 +314,20 @@
 
     assign idle = seq_idle && input_empty && out_empty && obuf_empty;
 
-    // Reserved flag, tied low in this revision. The respin drives the D pin
-    // of status_core[3] from a spare flop that color_over_one sets and
-    // status_take clears.
-    assign color_saturation_flag = 1'b0;
+    // Hold the color-saturation flag until a snapshot captures it
+    logic color_saturation_hold;
+    logic color_saturation_next;
+
+    assign color_saturation_hold = status_take ? 1'b0 : color_saturation_flag;
+    assign color_saturation_next = color_over_one || color_saturation_hold;
+
+    always_ff @(posedge clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            color_saturation_flag <= 1'b0;
+        end else begin
+            color_saturation_flag <= color_saturation_next;
+        end
+    end
 
     // Take the status snapshot
     tnl_clock_gate u_status_gate (
--- a/rtl/tnl_array.sv
+++ b/rtl/tnl_array.sv
@@ -209,16 +209,42 @@
         end
     end
 
+    // Zero the specular product while the diffuse term is not positive
+    // An F24 word with exponent 0 is zero whatever its sign and fraction, and
+    // the adder then returns the other operand, so only the exponent bits of
+    // lane 2's product are gated. At LANES 2 lane 0 carries word 2 in the
+    // second pass.
+    localparam int SPECULAR_LANE = (PASSES == 1) ? 2 : 0;
+
+    logic [3:0]  diffuse_positive;
+    logic [7:0]  specular_exponent_n;
+    logic [7:0]  specular_exponent;
+    logic [23:0] specular_product;
+
+    assign specular_exponent_n[4] = !(product[SPECULAR_LANE][19] && diffuse_positive[0]);
+    assign specular_exponent_n[1] = !(product[SPECULAR_LANE][16] && diffuse_positive[0]);
+    assign specular_exponent_n[5] = !(product[SPECULAR_LANE][20] && diffuse_positive[1]);
+    assign specular_exponent_n[0] = !(product[SPECULAR_LANE][15] && diffuse_positive[1]);
+    assign specular_exponent_n[6] = !(product[SPECULAR_LANE][21] && diffuse_positive[2]);
+    assign specular_exponent_n[7] = !(product[SPECULAR_LANE][22] && diffuse_positive[2]);
+    assign specular_exponent_n[2] = !(product[SPECULAR_LANE][17] && diffuse_positive[3]);
+    assign specular_exponent_n[3] = !(product[SPECULAR_LANE][18] && diffuse_positive[3]);
+    assign specular_exponent = ~specular_exponent_n;
+    assign specular_product = {product[SPECULAR_LANE][23], specular_exponent, product[SPECULAR_LANE][14:0]};
+
     // Add the products in pairs
+    logic [23:0] pair_low_a;
     logic [23:0] pair_sum_low;
 
+    assign pair_low_a = (PASSES == 1) ? product[0] : specular_product;
+
     tnl_float_add #(
         .STAGES (2)
     ) u_pair_low (
         .clk     (clk),
         .scan_en (scan_en),
         .enable  (busy[3:2]),
-        .a       (product[0]),
+        .a       (pair_low_a),
         .b       (product[1]),
         .sum     (pair_sum_low)
     );
@@ -232,7 +258,7 @@
             .clk     (clk),
             .scan_en (scan_en),
             .enable  (busy[3:2]),
-            .a       (product[2]),
+            .a       (specular_product),
             .b       (product[3]),
             .sum     (pair_sum_high)
         );
@@ -307,6 +333,18 @@
 
     assign diffuse_not_positive = diffuse_off[SPECULAR_STAGE];
 
+    // Copy the inverted flag beside the exponent gates
+    // Each copy takes the inverse of the flag register's own input, so it is
+    // the inverse of diffuse_not_positive in every cycle after the first.
+    // The copies reset low, which gates lane 2 only while the array is empty.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            diffuse_positive <= '0;
+        end else begin
+            diffuse_positive <= {4{!diffuse_off[SPECULAR_STAGE-1]}};
+        end
+    end
+
     // Convert the light term to U4.12
     logic [15:0] light_term;
 
