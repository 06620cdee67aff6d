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
+  // Bit 6 flags a block-new among all the hits, not the kind of the picked slot, so it needs no
+  // priority and is formed beside the pick.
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
diff -ru a/tb/kse_ref.sv b/tb/kse_ref.sv
--- a/tb/kse_ref.sv
+++ b/tb/kse_ref.sv
@@ -242,17 +242,25 @@
     endfunction
 
     // VERDICTS
+    // A cancel-all whose SWEEP_DONE races the order may or may not count, and the verdict names the lowest slot
+    // that counts. Only a cancel-all can race, so bit 6 follows the slots that surely count.
+    function bit racing(Message message, Action action);
+      return action.kind == CANCEL_ALL && action.ended && message.accept_cycle >= action.end_cycle;
+    endfunction
+
     function void allowed_verdicts(Message message, ref bit [7:0] allowed[$]);
       bit definite = 0;
+      bit block_new = 0;
       allowed.delete();
-      foreach (message.candidates[i]) begin
-        Action action = message.candidates[i];
-        bit optional = action.kind == CANCEL_ALL && action.ended && message.accept_cycle >= action.end_cycle;
-        allowed.push_back({1'b1, action.kind, action.slot});
-        if (!optional) begin
+      foreach (message.candidates[i])
+        if (!racing(message, message.candidates[i])) begin
           definite = 1;
-          break;
+          block_new |= message.candidates[i].kind == BLOCK_NEW;
         end
+      foreach (message.candidates[i]) begin
+        allowed.push_back({1'b1, block_new, message.candidates[i].slot});
+        if (!racing(message, message.candidates[i]))
+          break;
       end
       if (!definite)
         allowed.push_back(8'd0);
diff -ru a/tb/kse_tb.sv b/tb/kse_tb.sv
--- a/tb/kse_tb.sv
+++ b/tb/kse_tb.sv
@@ -902,6 +902,7 @@
       if (watching) begin
         cancel_port();
         egress_port();
+        flag_check();
       end
       ingress_port();
       cancel_credits();
@@ -1637,13 +1638,310 @@
       end
   endtask
 
+  // BLOCK-NEW FLAG
+  // Bit 6 of the verdict is 1 when any matching slot is block-new, whichever slot the verdict names. The bench
+  // keeps its own table of the slots that it installs, so every directed order has an exact verdict, and counts
+  // each case from the model's slots at the order's acceptance.
+  localparam int FLAG_FIRM = 36;
+  localparam int FLAG_ROUNDS = 16;
+
+  localparam int CASE_CANCEL_ALL_BELOW = 0;
+  localparam int CASE_BLOCK_NEW_BELOW = 1;
+  localparam int CASE_BLOCK_NEW_ONLY = 2;
+  localparam int CASE_CANCEL_ALL_ONLY = 3;
+  localparam int CASE_INSTALL_BETWEEN = 4;
+  localparam int CASE_RELEASE_BETWEEN = 5;
+  localparam int CASE_SWEEP_DONE_RACE = 6;
+  localparam int CASE_KIND_CHANGE = 7;
+  localparam int FLAG_CASES = 8;
+
+  class FlagOrder;
+    Message order;
+    bit [7:0] expected;
+    Action racing;             // cancel-all whose SWEEP_DONE may come around the order
+    bit [7:0] expected_after;  // verdict once the racing cancel-all no longer counts
+    Message order_ahead;       // order right ahead of the INSTALL or RELEASE
+    Message action_ahead;      // INSTALL or RELEASE right ahead of this order
+    Message release_ahead;     // RELEASE right ahead of action_ahead, when the slot changes kind
+  endclass
+
+  string flag_case_name[FLAG_CASES] = '{"cancel-all below a block-new", "block-new below a cancel-all",
+                                        "block-new slots only", "cancel-all slots only",
+                                        "block-new INSTALL between two orders", "block-new RELEASE between two orders",
+                                        "SWEEP_DONE of a cancel-all below a block-new around the order",
+                                        "block-new RELEASE and cancel-all INSTALL of one slot between two orders"};
+  FlagOrder flag_orders[$];
+  int flag_count[FLAG_CASES];
+  string flag_example[FLAG_CASES];
+  int flag_race_counted;
+  bit flag_used[64];
+  bit flag_kind[64];
+  scope_t flag_scope[64];
+
+  function automatic bit [7:0] flag_verdict(key_t key);
+    bit [7:0] verdict = '0;
+    for (int s = 63; s >= 0; s--)
+      if (flag_used[s] && covers(flag_scope[s], key))
+        verdict = {1'b1, verdict[6] | flag_kind[s], 6'(s)};
+    return verdict;
+  endfunction
+
+  function automatic Message flag_order(key_t key, Action racing = null, bit [7:0] expected_after = '0);
+    FlagOrder entry = new();
+    entry.order = order_message(key);
+    entry.expected = flag_verdict(key);
+    entry.racing = racing;
+    entry.expected_after = expected_after;
+    flag_orders.push_back(entry);
+    ingress_queue.push_back(entry.order);
+    return entry.order;
+  endfunction
+
+  function automatic Message flag_install(int slot, bit kind, scope_t scope);
+    Message message = install_message(slot, kind, scope);
+    flag_used[slot] = 1;
+    flag_kind[slot] = kind;
+    flag_scope[slot] = scope;
+    ingress_queue.push_back(message);
+    return message;
+  endfunction
+
+  function automatic Message flag_release(int slot);
+    Message message = release_message(slot);
+    flag_used[slot] = 0;
+    ingress_queue.push_back(message);
+    return message;
+  endfunction
+
+  // An order, an INSTALL or RELEASE of a block-new, and an order of the same key, back to back.
+  function automatic void flag_between(key_t key, int slot, bit install, scope_t scope = '0);
+    Message ahead = flag_order(key);
+    Message action = install ? flag_install(slot, BLOCK_NEW, scope) : flag_release(slot);
+    FlagOrder entry;
+    void'(flag_order(key));
+    entry = flag_orders[flag_orders.size() - 1];
+    entry.order_ahead = ahead;
+    entry.action_ahead = action;
+  endfunction
+
+  // An order, a RELEASE of a block-new, an INSTALL of a cancel-all with the same scope into its slot, and an order
+  // of the same key, back to back. The first order is still in the lookup when the slot changes kind, and it
+  // must keep the kind that it sampled with its hit.
+  function automatic Message flag_kind_change(key_t key, int slot, scope_t scope);
+    Message ahead = flag_order(key);
+    Message slot_release = flag_release(slot);
+    Message action = flag_install(slot, CANCEL_ALL, scope);
+    FlagOrder entry;
+    void'(flag_order(key));
+    entry = flag_orders[flag_orders.size() - 1];
+    entry.order_ahead = ahead;
+    entry.release_ahead = slot_release;
+    entry.action_ahead = action;
+    return action;
+  endfunction
+
+  function automatic void flag_count_case(int which, string example);
+    if (flag_count[which] == 0)
+      flag_example[which] = example;
+    flag_count[which]++;
+  endfunction
+
+  function automatic void flag_check();
+    while (flag_orders.size() > 0 && (flag_orders[0].order.transferred || flag_orders[0].order.dropped)) begin
+      FlagOrder entry = flag_orders.pop_front();
+      Message order = entry.order;
+      bit after = entry.racing != null && model.racing(order, entry.racing);
+      bit either = after && order.accept_cycle <= entry.racing.end_cycle + 1;
+      int lowest = -1;
+      bit lowest_kind = 0;
+      bit block_new_above = 0;
+      bit cancel_all_above = 0;
+      string slots = "";
+      string expected = $sformatf("%h", after ? entry.expected_after : entry.expected);
+      if (order.dropped)
+        continue;
+      if (either)
+        expected = $sformatf("%h or %h", entry.expected, entry.expected_after);
+      if (after ? !(order.verdict == entry.expected_after || (either && order.verdict == entry.expected))
+                : order.verdict != entry.expected)
+        fail($sformatf("block_new: order %h (firm %0d trader %0d group %0d side %0d, accepted in cycle %0d) left with verdict %h, expected %s",
+                       order.handle, order.key.firm, order.key.trader, order.key.group, order.key.side,
+                       order.accept_cycle, order.verdict, expected));
+
+      // the case, from the slots that surely count
+      foreach (order.candidates[i]) begin
+        Action action = order.candidates[i];
+        if (model.racing(order, action))
+          continue;
+        if (action.kind == BLOCK_NEW)
+          slots = {slots, $sformatf(" %0d (block-new)", action.slot)};
+        else
+          slots = {slots, $sformatf(" %0d (cancel-all)", action.slot)};
+        if (lowest < 0) begin
+          lowest = action.slot;
+          lowest_kind = action.kind;
+        end else if (action.kind == BLOCK_NEW) begin
+          block_new_above = 1;
+        end else begin
+          cancel_all_above = 1;
+        end
+      end
+      slots = $sformatf("order accepted in cycle %0d, slots%s, verdict %h", order.accept_cycle, slots, order.verdict);
+      if (lowest >= 0 && lowest_kind == CANCEL_ALL)
+        flag_count_case(block_new_above ? CASE_CANCEL_ALL_BELOW : CASE_CANCEL_ALL_ONLY, slots);
+      else if (lowest >= 0)
+        flag_count_case(cancel_all_above ? CASE_BLOCK_NEW_BELOW : CASE_BLOCK_NEW_ONLY, slots);
+      if (either && entry.expected != entry.expected_after && order.verdict == entry.expected)
+        flag_race_counted++;
+      if (either && entry.expected != entry.expected_after)
+        flag_count_case(CASE_SWEEP_DONE_RACE, $sformatf("order accepted in cycle %0d, SWEEP_DONE of slot %0d in cycle %0d, verdict %h",
+                                                        order.accept_cycle, entry.racing.slot, entry.racing.end_cycle,
+                                                        order.verdict));
+      if (entry.release_ahead != null) begin
+        if (entry.order_ahead.accept_cycle + 1 == entry.release_ahead.accept_cycle
+            && entry.release_ahead.accept_cycle + 1 == entry.action_ahead.accept_cycle
+            && entry.action_ahead.accept_cycle + 1 == order.accept_cycle)
+          flag_count_case(CASE_KIND_CHANGE, $sformatf("slot %0d in cycles %0d and %0d, verdicts %h and %h",
+                                                      entry.action_ahead.data[5:0], entry.release_ahead.accept_cycle,
+                                                      entry.action_ahead.accept_cycle, entry.order_ahead.verdict,
+                                                      order.verdict));
+      end else if (entry.action_ahead != null && entry.order_ahead.accept_cycle + 1 == entry.action_ahead.accept_cycle
+                   && entry.action_ahead.accept_cycle + 1 == order.accept_cycle) begin
+        flag_count_case(entry.action_ahead.tag == TAG_INSTALL ? CASE_INSTALL_BETWEEN : CASE_RELEASE_BETWEEN,
+                        $sformatf("slot %0d in cycle %0d, verdicts %h and %h", entry.action_ahead.data[5:0],
+                                  entry.action_ahead.accept_cycle, entry.order_ahead.verdict, order.verdict));
+      end
+    end
+  endfunction
+
+  // Orders that meet each block-new alone, each cancel-all alone, each pair, every cancel-all, every block-new
+  // and no slot.
+  function automatic void flag_orders_of_round();
+    for (int k = 0; k < 4; k++) begin
+      void'(flag_order(key_of(FLAG_FIRM, 1, k, 1)));
+      void'(flag_order(key_of(FLAG_FIRM, 2, k, 0)));
+      void'(flag_order(key_of(FLAG_FIRM, 1, k, 0)));
+    end
+    void'(flag_order(key_of(FLAG_FIRM, 2, 4, 0)));
+    void'(flag_order(key_of(FLAG_FIRM, 1, 5, rng.below(2))));
+    void'(flag_order(key_of(FLAG_FIRM, 1, 6, 0)));
+  endfunction
+
+  // A round holds four pairs of slots, one slot in every group of eight. Cancel-all k covers firm 36 on the buy
+  // side in groups k and 4, and block-new k covers trader 1 of that firm in groups k and 5. The first eight
+  // rounds put each cancel-all below its block-new and the last eight above it, so every slot is once of
+  // each kind. Block-new 1, 2 or 3 in turn becomes a cancel-all of its own scope once the tables judge it.
+  task automatic flag_round(int round);
+    int position = round % 8;
+    bit cancel_below = round < 8;
+    int changed = 1 + round % 3;
+    int cancel_slot[4];
+    int block_slot[4];
+    scope_t block_scope[4];
+    Message cancel_install[4];
+    Action cancel[4];
+    key_t both[4];
+    Message change_install;
+    Action change;
+    longint round_start;
+    while (install_load() > 0)
+      cycles(1);
+    round_start = edge_count;
+
+    for (int k = 0; k < 4; k++) begin
+      scope_t cancel_scope = scope_of(FLAG_FIRM, -1);
+      cancel_slot[k] = 8 * (2 * k + (cancel_below ? 0 : 1)) + position;
+      block_slot[k] = 8 * (2 * k + (cancel_below ? 1 : 0)) + position;
+      cancel_scope.side_mask = 2'b01;
+      cancel_scope.group_mask = '0;
+      cancel_scope.group_mask[k] = 1'b1;
+      cancel_scope.group_mask[4] = 1'b1;
+      block_scope[k] = scope_of(FLAG_FIRM, 1);
+      block_scope[k].group_mask = '0;
+      block_scope[k].group_mask[k] = 1'b1;
+      block_scope[k].group_mask[5] = 1'b1;
+      both[k] = key_of(FLAG_FIRM, 1, k, 0);
+      cancel_install[k] = flag_install(cancel_slot[k], CANCEL_ALL, cancel_scope);
+    end
+
+    // judged from the compile registers
+    for (int k = 0; k < 4; k++)
+      flag_between(both[k], block_slot[k], 1, block_scope[k]);
+    flag_orders_of_round();
+    if (round % 2 == 1)
+      for (int k = 1; k < 4; k++)
+        if (k != changed)
+          flag_between(both[k], block_slot[k], 0);
+    for (int k = 0; k < 4; k++) begin
+      wait_accepted(cancel_install[k]);
+      cancel[k] = model.slot_action[cancel_slot[k]];
+      if (cancel[k] == null || cancel[k].seq != cancel_install[k].seq)
+        fail($sformatf("bench: the cancel-all INSTALL into slot %0d did not take its slot", cancel_slot[k]));
+    end
+
+    // judged from the tables
+    while (edge_count < round_start + 150)
+      cycles(1);
+    flag_orders_of_round();
+    if (round % 2 == 0)
+      for (int k = 1; k < 4; k++)
+        if (k != changed)
+          flag_between(both[k], block_slot[k], 0);
+
+    // the sell side keeps the cancel-alls out, so the two orders read 8'hC0 and 8'h80 with the slot
+    change_install = flag_kind_change(key_of(FLAG_FIRM, 1, changed, 1), block_slot[changed], block_scope[changed]);
+    wait_accepted(change_install);
+    change = model.slot_action[block_slot[changed]];
+    if (change == null || change.seq != change_install.seq)
+      fail($sformatf("bench: the cancel-all INSTALL into slot %0d did not take its slot", block_slot[changed]));
+
+    // back-to-back orders across the first cancel-all's SWEEP_DONE
+    while (cancel[0] != null && !cancel[0].ended && edge_count < round_start + 1000) begin
+      if (ingress_queue.size() < 2)
+        void'(flag_order(both[0], cancel[0], {2'b11, 6'(block_slot[0])}));
+      cycles(1);
+    end
+    wait_sweep_done(cancel[0], 1000);
+    wait_ingress_empty();
+    cycles(2);
+    flag_used[cancel_slot[0]] = 0;
+    flag_between(both[0], block_slot[0], 0);
+    for (int k = 1; k < 4; k++) begin
+      wait_sweep_done(cancel[k], 1000);
+      flag_used[cancel_slot[k]] = 0;
+    end
+    wait_sweep_done(change, 1000);
+    flag_used[block_slot[changed]] = 0;
+    wait_ingress_empty();
+  endtask
+
+  task automatic block_new_flag();
+    for (int s = 0; s < 64; s++)
+      flag_used[s] = 0;
+    for (int c = 0; c < FLAG_CASES; c++)
+      flag_count[c] = 0;
+    flag_race_counted = 0;
+    for (int round = 0; round < FLAG_ROUNDS; round++)
+      flag_round(round);
+    wait_book_settled();
+    if (flag_orders.size() > 0)
+      fail($sformatf("block_new: %0d directed orders never left the egress", flag_orders.size()));
+    for (int c = 0; c < FLAG_CASES; c++)
+      if (flag_count[c] == 0)
+        fail($sformatf("block_new: the case '%s' never happened", flag_case_name[c]));
+      else
+        $display("CASE %s: %0d times, the first %s", flag_case_name[c], flag_count[c], flag_example[c]);
+    $display("CASE %s: the cancel-all still counted for %0d of the orders", flag_case_name[CASE_SWEEP_DONE_RACE],
+             flag_race_counted);
+  endtask
+
   task automatic run_install_burst();
     Message placed[$];
     Message stream[$];
     Message refused;
     Message beyond[$];
     longint burst_start;
-    watchdog_cycles = 24000;
+    watchdog_cycles = 40000;
     start_block();
     latency_check = 1;
     ready_held = 1;
@@ -1702,6 +2000,10 @@
     wait_book_settled();
     cycles(140);
 
+    // cancel-alls and block-news in every slot, and the block-new flag of their verdicts
+    block_new_flag();
+    cycles(140);
+
     // beyond the limit, an INSTALL that finds a register freed by a RELEASE does not wait
     latency_check = 0;
     ready_held = 0;
