package kse_ref;

  // FORMATS
  localparam bit [3:0] TAG_NEW = 4'h1;
  localparam bit [3:0] TAG_INSTALL = 4'h2;
  localparam bit [3:0] TAG_RELEASE = 4'h3;
  localparam bit [3:0] TAG_CONFIG = 4'h4;

  localparam bit CANCEL_ALL = 1'b0;
  localparam bit BLOCK_NEW = 1'b1;

  localparam bit [1:0] RECORD_NONE = 2'd0;
  localparam bit [1:0] RECORD_REST = 2'd1;
  localparam bit [1:0] RECORD_DONE = 2'd2;
  localparam bit [1:0] RECORD_GONE = 2'd3;

  localparam bit [1:0] WORD_CANCEL = 2'd1;
  localparam bit [1:0] WORD_SWEEP_DONE = 2'd2;
  localparam bit [1:0] WORD_STATUS = 2'd3;

  localparam bit [3:0] REASON_INSTALL = 4'd1;
  localparam bit [3:0] REASON_RELEASE = 4'd2;
  localparam bit [3:0] REASON_PROTOCOL = 4'd3;
  localparam bit [3:0] REASON_REPORT = 4'd4;

  localparam bit [3:0] STICKY_INSTALL = 4'b0001;
  localparam bit [3:0] STICKY_RELEASE = 4'b0010;
  localparam bit [3:0] STICKY_PROTOCOL = 4'b0100;
  localparam bit [3:0] STICKY_LOST = 4'b1000;

  // A cancel-all can end no earlier than one full walk after its INSTALL, so a younger one is certainly busy.
  localparam longint SURELY_BUSY_CYCLES = 250;

  typedef struct packed {
    bit [127:0] group_mask;
    bit [1:0] side_mask;
    bit trader_any;
    bit [7:0] trader;
    bit firm_any;
    bit [6:0] firm;
  } scope_t;

  typedef struct packed {
    bit side;
    bit [6:0] group;
    bit [7:0] trader;
    bit [6:0] firm;
  } key_t;

  // MESSAGE BUILDERS
  function automatic bit [255:0] new_data(bit [31:0] handle, key_t key, bit [196:0] payload);
    bit [255:0] data = '0;
    data[255:252] = TAG_NEW;
    data[31:0] = handle;
    data[38:32] = key.firm;
    data[46:39] = key.trader;
    data[53:47] = key.group;
    data[54] = key.side;
    data[251:55] = payload;
    return data;
  endfunction

  function automatic bit [255:0] install_data(bit [5:0] slot, bit kind, scope_t scope);
    bit [255:0] data = '0;
    data[255:252] = TAG_INSTALL;
    data[5:0] = slot;
    data[6] = kind;
    data[13:7] = scope.firm;
    data[14] = scope.firm_any;
    data[22:15] = scope.trader;
    data[23] = scope.trader_any;
    data[25:24] = scope.side_mask;
    data[153:26] = scope.group_mask;
    return data;
  endfunction

  function automatic bit [255:0] release_data(bit [5:0] slot);
    bit [255:0] data = '0;
    data[255:252] = TAG_RELEASE;
    data[5:0] = slot;
    return data;
  endfunction

  function automatic bit [255:0] config_data(bit clear, bit report);
    bit [255:0] data = '0;
    data[255:252] = TAG_CONFIG;
    data[0] = clear;
    data[1] = report;
    return data;
  endfunction

  function automatic scope_t install_scope(bit [255:0] data);
    scope_t scope;
    scope.firm = data[13:7];
    scope.firm_any = data[14];
    scope.trader = data[22:15];
    scope.trader_any = data[23];
    scope.side_mask = data[25:24];
    scope.group_mask = data[153:26];
    return scope;
  endfunction

  function automatic bit covers(scope_t scope, key_t key);
    return (scope.firm_any || scope.firm == key.firm)
        && (scope.trader_any || scope.trader == key.trader)
        && scope.group_mask[key.group]
        && scope.side_mask[key.side];
  endfunction

  function automatic bit [62:0] record_bits(bit [1:0] kind, bit [9:0] index, bit [8:0] check);
    return {42'd0, kind, index, check};
  endfunction

  // RANDOM SOURCE
  // Our own generator, so that both simulators and the netlist runs draw the same stimulus.
  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ACTIONS AND MESSAGES
  class Action;
    int id;
    bit [5:0] slot;
    bit kind;
    scope_t scope;
    longint seq;
    longint accept_cycle;
    bit ended;
    longint end_cycle;
  endclass

  class Message;
    longint seq;
    bit [255:0] data;
    bit [3:0] tag;
    longint present_cycle = -1;
    longint accept_cycle = -1;
    longint appear_edge = -1;
    bit [31:0] handle;
    key_t key;
    Action candidates[$];
    bit transferred;
    bit [7:0] verdict;
    bit rejected;
    bit answer_queued;
    bit rested;
    int index = -1;
    bit left;
    bit dropped;
    bit gone_queued;
    int cancels;
    longint answer_edge;

    function new(bit [255:0] bits);
      data = bits;
      tag = bits[255:252];
      handle = bits[31:0];
      key.firm = bits[38:32];
      key.trader = bits[46:39];
      key.group = bits[53:47];
      key.side = bits[54];
    endfunction
  endclass

  class StatusEvent;
    bit [3:0] reason;
    bit [5:0] slot;
    bit optional;
    bit exact;
    bit [3:0] sticky;
  endclass

  // Event record as the order-state side sends it. An injected record breaks the protocol on purpose.
  class Record;
    bit [1:0] kind;
    bit [9:0] index;
    bit [8:0] check;
    Message order;
    bit injected;

    function bit [20:0] bits();
      return {kind, index, check};
    endfunction
  endclass

  // REFERENCE MODEL
  class Model;
    Action slot_action[64];
    Action slot_ended[64];
    Action sweeping[$];
    Message expected[$];
    Message open_orders[$];
    Message by_handle[bit [31:0]];
    StatusEvent status_from_ingress[$];
    StatusEvent status_from_events[$];
    string errors[$];

    longint seq_counter;
    int action_counter;
    bit resetting;
    bit status_exact;
    bit [3:0] sticky;
    bit [3:0] sticky_possible;
    int status_raised;

    int orders_accepted;
    int orders_rejected;
    int cancels_seen;
    int duplicate_cancels;
    int sweep_dones;
    int statuses_seen;
    int statuses_skipped;
    int worst_latency;

    function void error(string text);
      errors.push_back(text);
    endfunction

    function int live_cancel_alls();
      return sweeping.size();
    endfunction

    // VERDICTS
    // A cancel-all whose SWEEP_DONE races the order may or may not count, and the verdict names the lowest slot
    // that counts. Only a cancel-all can race, so bit 6 follows the slots that surely count.
    function bit racing(Message message, Action action);
      return action.kind == CANCEL_ALL && action.ended && message.accept_cycle >= action.end_cycle;
    endfunction

    function void allowed_verdicts(Message message, ref bit [7:0] allowed[$]);
      bit definite = 0;
      bit block_new = 0;
      allowed.delete();
      foreach (message.candidates[i])
        if (!racing(message, message.candidates[i])) begin
          definite = 1;
          block_new |= message.candidates[i].kind == BLOCK_NEW;
        end
      foreach (message.candidates[i]) begin
        allowed.push_back({1'b1, block_new, message.candidates[i].slot});
        if (!racing(message, message.candidates[i]))
          break;
      end
      if (!definite)
        allowed.push_back(8'd0);
    endfunction

    function bit surely_rejected(Message message);
      bit [7:0] allowed[$];
      allowed_verdicts(message, allowed);
      return allowed[allowed.size() - 1] != 8'd0;
    endfunction

    // STATUS EXPECTATIONS
    function void raise_status(bit [3:0] reason, bit [5:0] slot, bit optional, bit from_events);
      StatusEvent entry = new();
      entry.reason = reason;
      entry.slot = slot;
      entry.optional = optional;
      entry.exact = status_exact;
      case (reason)
        REASON_INSTALL: sticky |= STICKY_INSTALL;
        REASON_RELEASE: sticky |= STICKY_RELEASE;
        REASON_PROTOCOL: sticky |= STICKY_PROTOCOL;
        default: ;
      endcase
      status_raised++;
      if (status_raised > 1)
        sticky_possible |= STICKY_LOST;
      sticky_possible |= sticky;
      entry.sticky = sticky;
      if (from_events)
        status_from_events.push_back(entry);
      else
        status_from_ingress.push_back(entry);
    endfunction

    function void status_clear();
      sticky = 0;
      status_raised = 0;
    endfunction

    // INGRESS ACCEPTANCE
    function void accept(Message message, longint cycle);
      bit [5:0] slot = message.data[5:0];
      Action current = slot_action[slot];
      Action ended = slot_ended[slot];
      message.seq = ++seq_counter;
      message.accept_cycle = cycle;
      case (message.tag)
        TAG_NEW: begin
          for (int s = 0; s < 64; s++) begin
            if (slot_action[s] != null && covers(slot_action[s].scope, message.key))
              message.candidates.push_back(slot_action[s]);
            else if (slot_ended[s] != null && cycle <= slot_ended[s].end_cycle + 1 && covers(slot_ended[s].scope, message.key))
              message.candidates.push_back(slot_ended[s]);
          end
          expected.push_back(message);
          open_orders.push_back(message);
          by_handle[message.handle] = message;
          orders_accepted++;
        end
        TAG_INSTALL: begin
          if (current != null) begin
            if (current.kind == CANCEL_ALL && cycle - current.accept_cycle >= SURELY_BUSY_CYCLES)
              error($sformatf("bench: INSTALL into slot %0d may race the SWEEP_DONE of its cancel-all", slot));
            raise_status(REASON_INSTALL, slot, 0, 0);
          end else if (ended != null && cycle <= ended.end_cycle + 1) begin
            error($sformatf("bench: INSTALL into slot %0d races its SWEEP_DONE", slot));
          end else begin
            Action action = new();
            action.id = ++action_counter;
            action.slot = slot;
            action.kind = message.data[6];
            action.scope = install_scope(message.data);
            action.seq = message.seq;
            action.accept_cycle = cycle;
            slot_action[slot] = action;
            slot_ended[slot] = null;
            if (action.kind == CANCEL_ALL)
              sweeping.push_back(action);
          end
        end
        TAG_RELEASE: begin
          if (current == null) begin
            if (ended != null && cycle <= ended.end_cycle + 1)
              raise_status(REASON_RELEASE, slot, 1, 0);
          end else if (current.kind == BLOCK_NEW) begin
            slot_action[slot] = null;
          end else begin
            raise_status(REASON_RELEASE, slot, cycle - current.accept_cycle >= SURELY_BUSY_CYCLES, 0);
          end
        end
        TAG_CONFIG: begin
          if (message.data[0])
            status_clear();
          if (message.data[1])
            raise_status(REASON_REPORT, 0, 0, 0);
        end
        default: expected.push_back(message);
      endcase
    endfunction

    // EGRESS
    function void egress(Message message, bit [255:0] data, bit [7:0] verdict, longint cycle);
      bit [7:0] allowed[$];
      bit found = 0;
      if (data !== message.data)
        error($sformatf("egress data of message %0d (tag %h) differs: seen %h expected %h", message.seq, message.tag, data, message.data));
      if (message.tag == TAG_NEW) begin
        allowed_verdicts(message, allowed);
        foreach (allowed[i])
          if (allowed[i] == verdict)
            found = 1;
        if (!found) begin
          string ends = "";
          foreach (message.candidates[i])
            if (message.candidates[i].ended)
              ends = {ends, $sformatf(" slot %0d ended in cycle %0d;", message.candidates[i].slot, message.candidates[i].end_cycle)};
          error($sformatf("verdict of order %h (firm %0d trader %0d group %0d side %0d, accepted in cycle %0d) is %h, expected one of %p;%s",
                          message.handle, message.key.firm, message.key.trader, message.key.group, message.key.side, message.accept_cycle, verdict, allowed,
                          ends));
        end
      end else if (verdict !== 8'd0) begin
        error($sformatf("message %0d with tag %h left with verdict %h, expected 0", message.seq, message.tag, verdict));
      end
      message.transferred = 1;
      message.verdict = verdict;
      message.rejected = verdict[7];
      if (message.tag == TAG_NEW && message.rejected)
        orders_rejected++;
    endfunction

    // ORDER-STATE EVENTS
    function void rest_sent(Message order, int index);
      order.rested = 1;
      order.index = index;
    endfunction

    function void left(Message order);
      order.left = 1;
    endfunction

    // CANCEL PORT
    function Message cancel(bit [63:0] word, longint cycle);
      bit [31:0] handle = word[31:0];
      bit [9:0] index = word[41:32];
      bit [5:0] slot = word[47:42];
      Action action = slot_action[slot];
      Message order;
      cancels_seen++;
      if (word[61:48] != 0)
        error($sformatf("CANCEL word %h has reserved bits set", word));
      if (!by_handle.exists(handle)) begin
        error($sformatf("CANCEL names handle %h that is not an order of this reset period", handle));
        return null;
      end
      order = by_handle[handle];
      if (order.dropped && !resetting)
        error($sformatf("CANCEL of order %h that a reset removed", handle));
      if (!order.rested)
        error($sformatf("CANCEL of order %h before its REST was sent", handle));
      else if (order.index != int'(index))
        error($sformatf("CANCEL of order %h names index %0d, the order rests at %0d", handle, index, order.index));
      if (action == null || action.kind != CANCEL_ALL) begin
        if (!resetting)
          error($sformatf("CANCEL of order %h names slot %0d, which has no sweeping cancel-all", handle, slot));
      end else if (!covers(action.scope, order.key)) begin
        error($sformatf("CANCEL of order %h names slot %0d, whose scope does not cover it", handle, slot));
      end else if (order.seq > action.seq) begin
        error($sformatf("CANCEL of order %h by slot %0d, installed before the order", handle, slot));
      end
      if (order.cancels > 0) begin
        duplicate_cancels++;
        error($sformatf("second CANCEL of order %h at index %0d", handle, index));
      end
      order.cancels++;
      return order;
    endfunction

    function void compact_open_orders();
      Message kept[$];
      foreach (open_orders[i]) begin
        Message order = open_orders[i];
        if (!(order.dropped || order.left || order.cancels > 0 || (order.transferred && order.rejected)))
          kept.push_back(order);
      end
      open_orders = kept;
    endfunction

    function void sweep_done(bit [63:0] word, longint cycle);
      bit [5:0] slot = word[5:0];
      Action action = slot_action[slot];
      sweep_dones++;
      if (word[61:6] != 0)
        error($sformatf("SWEEP_DONE word %h has reserved bits set", word));
      if (action == null || action.kind != CANCEL_ALL) begin
        if (!resetting)
          error($sformatf("SWEEP_DONE for slot %0d, which has no sweeping cancel-all", slot));
        return;
      end
      compact_open_orders();
      foreach (open_orders[i]) begin
        Message order = open_orders[i];
        if (order.seq > action.seq || !covers(action.scope, order.key))
          continue;
        if (!order.transferred) begin
          if (!surely_rejected(order))
            error($sformatf("SWEEP_DONE of slot %0d while order %h in its scope was still on egress", slot, order.handle));
        end else if (order.rested) begin
          error($sformatf("order %h at index %0d in the scope of slot %0d got no CANCEL before the SWEEP_DONE",
                          order.handle, order.index, slot));
        end else begin
          error($sformatf("SWEEP_DONE of slot %0d before order %h in its scope was answered", slot, order.handle));
        end
      end
      action.ended = 1;
      action.end_cycle = cycle;
      slot_ended[slot] = action;
      slot_action[slot] = null;
      foreach (sweeping[i])
        if (sweeping[i] == action) begin
          sweeping.delete(i);
          break;
        end
    endfunction

    function void status_word(bit [63:0] word, longint cycle);
      bit [3:0] reason = word[3:0];
      bit [5:0] slot = word[9:4];
      bit [3:0] seen_sticky = word[19:16];
      int found = -1;
      statuses_seen++;
      if (word[15:10] != 0 || word[61:20] != 0)
        error($sformatf("STATUS word %h has reserved bits set", word));
      if (reason == REASON_PROTOCOL) begin
        foreach (status_from_events[i])
          if (status_from_events[i].slot == slot) begin
            found = i;
            break;
          end
      end else begin
        foreach (status_from_ingress[i])
          if (status_from_ingress[i].reason == reason && status_from_ingress[i].slot == slot) begin
            found = i;
            break;
          end
      end
      if (found < 0) begin
        if (!resetting)
          error($sformatf("unexpected STATUS word %h (reason %0d slot %0d)", word, reason, slot));
        return;
      end
      begin
        StatusEvent entry = (reason == REASON_PROTOCOL) ? status_from_events[found] : status_from_ingress[found];
        for (int i = 0; i < found; i++) begin
          StatusEvent skipped = (reason == REASON_PROTOCOL) ? status_from_events[0] : status_from_ingress[0];
          if (!skipped.optional)
            statuses_skipped++;
          if (reason == REASON_PROTOCOL)
            void'(status_from_events.pop_front());
          else
            void'(status_from_ingress.pop_front());
        end
        if (reason == REASON_PROTOCOL)
          void'(status_from_events.pop_front());
        else
          void'(status_from_ingress.pop_front());
        if (entry.exact && seen_sticky != sticky)
          error($sformatf("STATUS reason %0d slot %0d carries sticky bits %b, expected %b", reason, slot, seen_sticky, sticky));
        if ((seen_sticky & ~sticky_possible) != 0)
          error($sformatf("STATUS reason %0d carries sticky bits %b, of which %b were never raised", reason, seen_sticky,
                          seen_sticky & ~sticky_possible));
      end
    endfunction

    // RESETS
    function void reset_asserted();
      resetting = 1;
      foreach (open_orders[i])
        open_orders[i].dropped = 1;
      foreach (by_handle[handle])
        by_handle[handle].dropped = 1;
    endfunction

    function void reset_released(bit core);
      resetting = 0;
      expected.delete();
      open_orders.delete();
      by_handle.delete();
      if (core) begin
        for (int s = 0; s < 64; s++) begin
          slot_action[s] = null;
          slot_ended[s] = null;
        end
        sweeping.delete();
        status_from_ingress.delete();
        status_from_events.delete();
        sticky = 0;
        sticky_possible = 0;
        status_raised = 0;
      end
    endfunction
  endclass

endpackage
