diff -ru a/rtl/kse_lookup.sv b/rtl/kse_lookup.sv
--- a/rtl/kse_lookup.sv
+++ b/rtl/kse_lookup.sv
@@ -209,22 +209,18 @@
   // The pick runs in eight groups of eight slots and then across the groups,
   // both as one-hot AND-OR trees, to stay near ten gates deep.
   logic [7:0] group_any;
-  logic [7:0] group_kind;
   logic [2:0] group_slot [8];
   logic [7:0] group_first;
   logic [7:0] first_in_group [8];
   logic [5:0] pick_slot;
-  logic       pick_kind;
   logic       pick_reject;
 
   always_comb begin
     for (int g = 0; g < 8; g++) begin
       group_any[g] = |l3_hit[g*8 +: 8];
-      group_kind[g] = 1'b0;
       group_slot[g] = '0;
       for (int i = 0; i < 8; i++) begin
         first_in_group[g][i] = l3_hit[g*8 + i] & ~|(l3_hit[g*8 +: 8] & ((8'd1 << i) - 8'd1));
-        group_kind[g] = group_kind[g] | (first_in_group[g][i] & l3_kind[g*8 + i]);
         group_slot[g] = group_slot[g] | ({3{first_in_group[g][i]}} & 3'(i));
       end
     end
@@ -232,16 +228,21 @@
 
   always_comb begin
     pick_slot = '0;
-    pick_kind = 1'b0;
     for (int g = 0; g < 8; g++) begin
       group_first[g] = group_any[g] & ~|(group_any & ((8'd1 << g) - 8'd1));
       pick_slot = pick_slot | ({6{group_first[g]}} & {3'(g), group_slot[g]});
-      pick_kind = pick_kind | (group_first[g] & group_kind[g]);
     end
   end
 
   assign pick_reject = |group_any;
 
+  // L4 BLOCK-NEW FLAG
+  // Since release 1.2, bit 6 of the verdict is 1 when any matching slot is block-new, whichever
+  // slot the pick names: an OR over the hit vector masked by the kinds, beside the pick.
+  logic pick_block_new;
+
+  assign pick_block_new = |(l3_hit & l3_kind);
+
   // L4 VERDICT
   logic l4_clock;
 
@@ -253,7 +254,7 @@
   );
 
   always_ff @(posedge l4_clock) begin
-    l4_verdict <= {pick_reject, pick_kind, pick_slot};
+    l4_verdict <= {pick_reject, pick_block_new, pick_slot};
   end
 
 endmodule
