module kse_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import kse_ref::*;

  // LIMITS UNDER TEST
  localparam real RESET_LENGTH_NS = 10.25;  // 10.24 ns on the 1 ps grid
  localparam int READY_FALL_EDGES = 5;
  localparam int VALID_FALL_EDGES = 6;
  localparam int READY_RISE_CYCLES = 8;
  localparam int EVENT_READY_RISE_CYCLES = 10;
  localparam int CREDIT_START_CYCLES = 8;
  localparam int LATENCY_LIMIT = 8;
  localparam int SWEEP_START_CYCLES = 8;
  localparam int SWEEP_LOADED_CYCLES = 520;
  localparam int SWEEP_QUIET_CYCLES = 264;
  localparam int CREDIT_LIMIT = 31;

  // BENCH SETTINGS
  localparam int EGRESS_READY = 0;
  localparam int EGRESS_RANDOM = 1;
  localparam int EGRESS_HELD = 2;

  localparam int CREDIT_FULL = 0;
  localparam int CREDIT_NONE = 1;
  localparam int CREDIT_TRICKLE = 2;
  localparam int CREDIT_RANDOM = 3;
  localparam int CREDIT_COUNTED = 4;

  localparam int BANKS_ROTATE = 0;
  localparam int BANKS_ONE = 1;
  localparam int BANKS_PAIRS = 2;
  localparam int BANKS_RANDOM = 3;

  localparam int SWEEP_CONTEXTS = 2;  // the top's default, which the bench instantiates

  // CLOCKS AND PORTS
  real core_period = 0.969697;
  real os_period = 1.28;
  logic core_clk = 0;
  logic os_clk = 0;
  logic core_rst_n = 0;
  logic os_rst_n = 0;

  logic [255:0] ingress_data = '0;
  logic ingress_valid = 0;
  wire ingress_ready;
  wire [255:0] egress_data;
  wire [7:0] egress_verdict;
  wire egress_valid;
  logic egress_ready = 0;
  wire [63:0] cancel_data;
  wire cancel_valid;
  logic cancel_credit = 0;
  logic [63:0] event_data = '0;
  logic event_valid = 0;
  wire event_ready;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  kse dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .os_clk(os_clk),
    .os_rst_n(os_rst_n),
    .ingress_data(ingress_data),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .egress_data(egress_data),
    .egress_verdict(egress_verdict),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .cancel_data(cancel_data),
    .cancel_valid(cancel_valid),
    .cancel_credit(cancel_credit),
    .event_data(event_data),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int seed = 1;
  int watchdog_cycles = 30000;
  bit trace = 0;
  Random rng;
  Random field_rng;
  Model model;
  event core_tick;
  event os_tick;
  event event_sent;

  longint edge_count = 0;
  longint os_edge_count = 0;
  int error_count = 0;
  bit finishing = 0;

  // GATE AND BANK WATCH
  // Counted by the watches of tb/kse_watch.sv, which the project's own runs bind into the clock
  // gate cells and the shadow banks. The sign-off's bench may not reach inside the design, so
  // there the watches are absent and their checks are skipped with a note; +watch makes their
  // absence a failure.
  bit watch_required;
  bit watch_quiet = 0;  // every gated group holds and no bank is accessed
  int unsigned gates_watched = 0;
  int unsigned banks_watched = 0;
  int unsigned gated_edges = 0;
  string first_gate = "";
  int unsigned bank_accesses = 0;
  int unsigned bank_reads = 0;

  always @(posedge core_clk)
    edge_count++;

  always @(posedge os_clk)
    os_edge_count++;

  // RESET STATE
  bit watching = 0;
  bit resetting = 1;
  bit pins_low = 1;
  bit waiting_up = 1;
  bit ready_seen = 0;
  bit os_waiting = 0;
  bit first_credit_pending = 0;
  bit first_none_word = 0;
  longint fall_edge = 0;
  longint os_fall_edge = 0;
  longint release_edge = 0;
  longint os_release_edge = 0;
  longint up_edge = -1;
  Message held_at_rise;
  int resets_done = 0;

  // INGRESS STATE
  Message presented;
  Message ingress_queue[$];
  bit config_blocked = 0;
  bit traffic_on = 0;
  int traffic_percent = 100;
  int generate_budget = -1;
  int mix_install = 4;
  int mix_release = 3;
  int mix_config = 2;
  int mix_other = 6;
  int cancel_all_limit = 3;
  int block_new_limit = 5;
  int install_window_limit = 6;
  int refuse_percent = 15;
  int random_slot_base = 32;
  longint install_edges[$];
  bit [31:0] handle_counter = 0;
  bit [31:0] handle_salt = 0;

  // EGRESS STATE
  int egress_mode = EGRESS_READY;
  int egress_low_left = 0;
  longint head_appear_edge = -1;
  bit egress_stalled = 0;
  logic [255:0] stalled_data;
  logic [7:0] stalled_verdict;
  bit latency_check = 0;
  bit ready_held = 0;
  longint latency_from_edge = 0;
  int worst_latency = 0;
  int transfers = 0;

  // CANCEL RECEIVER STATE
  bit credits_live = 0;
  int credit_mode = CREDIT_FULL;
  int credits_outstanding = 0;
  int credits_granted = 0;
  int credits_to_grant = 0;
  int credit_percent = 50;
  bit overgrant = 0;
  int credit_cap = CREDIT_LIMIT;
  bit credit_after_gone = 0;
  Message credit_held_for;
  int zero_credit_cycles = 0;
  longint last_word_edge = -1;
  int trickle_period = 25;
  longint last_credit_edge = 0;
  longint credit_edge = -1;  // one credit in this cycle, whether or not a reset has begun
  int cancel_words = 0;
  bit [63:0] cancel_log[$];
  bit quiet_run = 0;

  // ORDER-STATE STATE
  Message answer_queue[$];
  Record gone_queue[$];
  Record injected_queue[$];
  Record trailing_queue[$];
  Message resting[$];
  int free_index[4][$];
  int forced_index[$];
  bit [1023:0] quarantined = '0;
  int bank_policy = BANKS_ROTATE;
  int fixed_bank = 0;
  int next_bank = 0;
  int pair_bank = 1;
  int pair_count = 0;
  bit answers_paused = 0;
  int answer_budget = -1;
  int answer_delay_min = 0;
  int answer_delay_max = 2;
  int rest_percent = 60;
  int gone_percent = 0;
  int book_target = 400;
  int protected_firm = -1;
  int pack_limit = 3;
  bit pack_random = 0;
  int none_percent = 0;
  int bad_check_next = 0;
  int replace_index = -1;
  bit word_pending = 0;
  bit [63:0] word_bits;
  Record word_records[$];
  int event_words = 0;
  int event_stall = 0;
  bit hold_cancelled = 0;
  Message held_gone[$];

  // ERRORS AND VERDICT
  function automatic void fail(string text);
    error_count++;
    if (error_count <= 20)
      $display("[%0d] ERROR %s", edge_count, text);
  endfunction

  function automatic void collect_errors();
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
  endfunction

  function automatic void finish_run();
    if (finishing)
      return;
    finishing = 1;
    collect_errors();
    $display("SUMMARY test=%s seed=%0d cycles=%0d accepted=%0d rejected=%0d cancels=%0d duplicate_cancels=%0d sweep_dones=%0d statuses=%0d skipped_statuses=%0d event_words=%0d credits=%0d worst_latency=%0d",
             test_name, seed, edge_count, model.orders_accepted, model.orders_rejected, model.cancels_seen,
             model.duplicate_cancels, model.sweep_dones, model.statuses_seen, model.statuses_skipped, event_words,
             credits_granted, worst_latency);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $error("kse_tb: %0d errors", error_count);
    end
    $finish;
  endfunction

  // STIMULUS BUILDERS
  function automatic bit [31:0] next_handle();
    handle_counter++;
    return (handle_counter * 32'h9E37_79B1) ^ handle_salt;
  endfunction

  function automatic bit [196:0] random_payload();
    bit [196:0] payload;
    for (int i = 0; i < 7; i++)
      payload[i * 32 +: 32] = rng.next();
    return payload;
  endfunction

  function automatic key_t key_of(int firm, int trader, int group, int side);
    key_t key;
    key.firm = firm;
    key.trader = trader;
    key.group = group;
    key.side = side;
    return key;
  endfunction

  function automatic key_t random_key();
    return key_of(rng.chance(80) ? rng.below(6) : rng.below(128), rng.chance(80) ? rng.below(8) : rng.below(256),
                  rng.chance(80) ? rng.below(16) : rng.below(128), rng.below(2));
  endfunction

  function automatic scope_t scope_of(int firm, int trader);
    scope_t scope = '0;
    scope.firm_any = firm < 0;
    scope.firm = firm < 0 ? 0 : firm;
    scope.trader_any = trader < 0;
    scope.trader = trader < 0 ? 0 : trader;
    scope.side_mask = 2'b11;
    scope.group_mask = '1;
    return scope;
  endfunction

  function automatic scope_t random_scope();
    scope_t scope = scope_of(rng.chance(90) ? rng.below(6) : rng.below(128), rng.below(8));
    scope.firm_any = rng.chance(25);
    scope.trader_any = !scope.firm_any && rng.chance(55);
    case (rng.below(4))
      0: scope.side_mask = 2'b01;
      1: scope.side_mask = 2'b10;
      default: scope.side_mask = 2'b11;
    endcase
    if (!rng.chance(35)) begin
      for (int g = 0; g < 128; g++)
        scope.group_mask[g] = rng.chance(g < 16 ? 50 : 10);
    end
    return scope;
  endfunction

  function automatic Message order_message(key_t key);
    bit [255:0] data = new_data(next_handle(), key, random_payload());
    Message message = new(data);
    return message;
  endfunction

  function automatic Message other_message();
    bit [255:0] data;
    bit [3:0] tags[12] = '{4'h0, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF};
    for (int i = 0; i < 8; i++)
      data[i * 32 +: 32] = rng.next();
    data[255:252] = tags[rng.below(12)];
    begin
      Message message = new(data);
      return message;
    end
  endfunction

  function automatic Message install_message(int slot, bit kind, scope_t scope);
    bit [255:0] data = install_data(slot, kind, scope);
    Message message = new(data);
    return message;
  endfunction

  function automatic Message release_message(int slot);
    bit [255:0] data = release_data(slot);
    Message message = new(data);
    return message;
  endfunction

  function automatic Message config_message(bit clear, bit report);
    bit [255:0] data = config_data(clear, report);
    Message message = new(data);
    return message;
  endfunction

  // RANDOM TRAFFIC
  function automatic int recent_installs();
    while (install_edges.size() > 0 && install_edges[0] <= edge_count - 128)
      void'(install_edges.pop_front());
    return install_edges.size();
  endfunction

  // INSTALLs of the last 128 cycles and older cancel-alls still sweeping, which the host keeps at 8 or fewer.
  function automatic int install_load();
    int load = recent_installs();
    foreach (model.sweeping[i])
      if (model.sweeping[i].accept_cycle <= edge_count - 128)
        load++;
    return load;
  endfunction

  function automatic bit slot_free(int slot);
    Action ended = model.slot_ended[slot];
    return model.slot_action[slot] == null && (ended == null || ended.end_cycle + 4 <= edge_count);
  endfunction

  function automatic Message random_install();
    int slots[$];
    int block_news = 0;
    if (install_load() >= install_window_limit)
      return null;
    if (rng.chance(refuse_percent)) begin
      for (int s = 0; s < 64; s++) begin
        Action action = model.slot_action[s];
        if (action != null && (action.kind == BLOCK_NEW || edge_count - action.accept_cycle < 100))
          slots.push_back(s);
      end
      if (slots.size() > 0)
        return install_message(slots[rng.below(slots.size())], rng.below(2), random_scope());
    end
    for (int s = 0; s < 64; s++)
      if (model.slot_action[s] != null && model.slot_action[s].kind == BLOCK_NEW)
        block_news++;
    for (int s = random_slot_base; s < 64; s++)
      if (slot_free(s))
        slots.push_back(s);
    if (slots.size() == 0)
      return null;
    if (model.sweeping.size() < cancel_all_limit && rng.chance(50))
      return install_message(slots[rng.below(slots.size())], CANCEL_ALL, random_scope());
    if (block_news < block_new_limit)
      return install_message(slots[rng.below(slots.size())], BLOCK_NEW, random_scope());
    return null;
  endfunction

  function automatic Message random_release();
    int block_news[$];
    int young[$];
    int free[$];
    for (int s = random_slot_base; s < 64; s++) begin
      Action action = model.slot_action[s];
      if (action != null && action.kind == BLOCK_NEW)
        block_news.push_back(s);
      else if (action != null && edge_count - action.accept_cycle < 100)
        young.push_back(s);
      else if (slot_free(s))
        free.push_back(s);
    end
    if (block_news.size() > 0 && rng.chance(65))
      return release_message(block_news[rng.below(block_news.size())]);
    if (young.size() > 0 && rng.chance(50))
      return release_message(young[rng.below(young.size())]);
    if (free.size() > 0)
      return release_message(free[rng.below(free.size())]);
    return null;
  endfunction

  function automatic Message random_message();
    int pick = rng.below(100);
    Message message = null;
    if (!config_blocked) begin
      if (pick < mix_install)
        message = random_install();
      else if (pick < mix_install + mix_release)
        message = random_release();
      else if (pick < mix_install + mix_release + mix_config)
        message = config_message(rng.chance(25), 1'b1);
    end
    if (message == null && pick >= 100 - mix_other)
      message = other_message();
    if (message == null)
      message = order_message(random_key());
    return message;
  endfunction

  // INGRESS PORT
  function automatic void ingress_port();
    if (presented == null) begin
      if (ingress_queue.size() > 0) begin
        presented = ingress_queue.pop_front();
      end else if (traffic_on && generate_budget != 0 && rng.chance(traffic_percent)) begin
        presented = random_message();
        if (generate_budget > 0)
          generate_budget--;
      end
      if (presented != null)
        presented.present_cycle = edge_count + 1;
    end
    if (presented != null) begin
      ingress_valid = 1;
      ingress_data = presented.data;
      if (ingress_ready === 1'b1) begin
        if (trace && presented.tag != TAG_NEW)
          $display("[%0d] ACCEPT %h", edge_count + 1, presented.data[255:0]);
        model.accept(presented, edge_count + 1);
        if (presented.tag == TAG_INSTALL)
          install_edges.push_back(edge_count + 1);
        presented = null;
      end
    end else begin
      ingress_valid = 0;
    end
  endfunction

  // EGRESS PORT
  function automatic bit egress_ready_now();
    case (egress_mode)
      EGRESS_HELD: return 0;
      EGRESS_RANDOM: begin
        if (egress_low_left > 0) begin
          egress_low_left--;
          return 0;
        end
        if (rng.chance(2)) begin
          egress_low_left = rng.below(24);
          return 0;
        end
        return rng.chance(80);
      end
      default: return 1;
    endcase
  endfunction

  function automatic void order_state_receive(Message message);
    message.answer_edge = edge_count + answer_delay_min + rng.below(answer_delay_max - answer_delay_min + 1);
    answer_queue.push_back(message);
  endfunction

  function automatic void egress_port();
    bit ready = egress_ready_now();
    if (egress_valid === 1'b1) begin
      if (head_appear_edge < 0)
        head_appear_edge = edge_count;
      if (egress_stalled && (egress_data !== stalled_data || egress_verdict !== stalled_verdict))
        fail("egress_data or egress_verdict changed while egress_ready was low");
    end else if (egress_stalled && !resetting && !waiting_up) begin
      fail("egress_valid fell without a transfer");
    end
    egress_ready = ready;
    egress_stalled = 0;
    if (egress_valid === 1'b1 && ready) begin
      Message message;
      if (model.expected.size() == 0) begin
        fail($sformatf("egress transfer of %h with no message outstanding", egress_data));
      end else begin
        int latency;
        message = model.expected.pop_front();
        message.appear_edge = head_appear_edge;
        latency = int'(head_appear_edge - message.present_cycle);
        if (message.present_cycle >= latency_from_edge && !resetting && !waiting_up) begin
          if (latency > worst_latency)
            worst_latency = latency;
          if (latency_check && latency > LATENCY_LIMIT)
            fail($sformatf("message %0d reached egress %0d edges after it was presented", message.seq, latency));
        end
        if (trace && message.tag == TAG_NEW)
          $display("[%0d] EGRESS order %h verdict %h", edge_count + 1, message.handle, egress_verdict);
        model.egress(message, egress_data, egress_verdict, edge_count + 1);
        if (message.tag == TAG_NEW && !message.rejected && !resetting)
          order_state_receive(message);
      end
      transfers++;
      head_appear_edge = -1;
    end else if (egress_valid === 1'b1) begin
      egress_stalled = 1;
      stalled_data = egress_data;
      stalled_verdict = egress_verdict;
    end
  endfunction

  // ORDER-STATE SIDE
  function automatic void order_state_restart();
    answer_queue.delete();
    gone_queue.delete();
    injected_queue.delete();
    trailing_queue.delete();
    resting.delete();
    forced_index.delete();
    word_records.delete();
    word_pending = 0;
    quarantined = '0;
    held_gone.delete();
    hold_cancelled = 0;
    for (int b = 0; b < 4; b++) begin
      free_index[b].delete();
      for (int row = 0; row < 256; row++)
        free_index[b].push_back(row * 4 + b);
    end
  endfunction

  function automatic bit take_index(int index);
    int bank = index % 4;
    for (int i = 0; i < free_index[bank].size(); i++)
      if (free_index[bank][i] == index) begin
        free_index[bank].delete(i);
        return 1;
      end
    return 0;
  endfunction

  function automatic int take_from_bank(int bank);
    if (free_index[bank].size() == 0)
      return -1;
    return free_index[bank].pop_front();
  endfunction

  function automatic int allocate_index();
    int index = -1;
    if (forced_index.size() > 0) begin
      index = forced_index.pop_front();
      if (!take_index(index)) begin
        fail($sformatf("bench: forced index %0d is not free", index));
        return -1;
      end
      return index;
    end
    case (bank_policy)
      BANKS_ONE: index = take_from_bank(fixed_bank);
      BANKS_PAIRS: begin
        index = take_from_bank(pair_bank);
        pair_count++;
        if (pair_count == 2) begin
          pair_count = 0;
          pair_bank = pair_bank == 1 ? 2 : 1;
        end
      end
      BANKS_RANDOM: index = take_from_bank(rng.below(4));
      default: begin
        for (int t = 0; t < 4 && index < 0; t++) begin
          index = take_from_bank((next_bank + t) % 4);
          if (index >= 0)
            next_bank = (index + 1) % 4;
        end
      end
    endcase
    return index;
  endfunction

  // NONE records and DONE records carry an index that means nothing to them, mostly that of a resting order.
  function automatic int idle_index();
    if (resting.size() > 0 && field_rng.chance(75))
      return resting[field_rng.below(resting.size())].index;
    return field_rng.below(1024);
  endfunction

  function automatic bit [20:0] none_record();
    return {RECORD_NONE, 10'(idle_index()), 9'(field_rng.next())};
  endfunction

  function automatic Record answer_record(Message order);
    Record record = new();
    int index = -1;
    record.order = order;
    record.check = order.handle[8:0];
    if (replace_index >= 0) begin
      index = replace_index;
      replace_index = -1;
      record.injected = 1;
    end else if (forced_index.size() > 0 || rng.chance(rest_percent)) begin
      index = allocate_index();
    end
    if (index >= 0) begin
      record.kind = RECORD_REST;
      record.index = index;
    end else begin
      record.kind = RECORD_DONE;
      record.index = idle_index();
    end
    if (bad_check_next > 0) begin
      bad_check_next--;
      record.check = ~record.check;
      record.injected = 1;
    end
    order.answer_queued = 1;
    return record;
  endfunction

  function automatic void queue_gone(int position);
    Message order = resting[position];
    Record record = new();
    resting.delete(position);
    order.gone_queued = 1;
    record.kind = RECORD_GONE;
    record.index = order.index;
    record.check = order.handle[8:0];
    record.order = order;
    gone_queue.push_back(record);
  endfunction

  function automatic void order_state_cancel(Message order, int index);
    if (resetting || order.dropped || !order.rested || order.gone_queued || order.left || order.index != index)
      return;
    if (hold_cancelled) begin
      held_gone.push_back(order);
      return;
    end
    foreach (resting[i])
      if (resting[i] == order) begin
        queue_gone(i);
        return;
      end
  endfunction

  function automatic void gone_now(Message order);
    foreach (resting[i])
      if (resting[i] == order) begin
        queue_gone(i);
        return;
      end
  endfunction

  // The order-state block acts on the CANCELs that it held back, and every order leaves.
  function automatic void release_held();
    while (held_gone.size() > 0)
      gone_now(held_gone.pop_front());
    hold_cancelled = 0;
  endfunction

  function automatic void book_clear();
    while (resting.size() > 0)
      queue_gone(0);
  endfunction

  function automatic void book_upkeep();
    if (resetting || resting.size() == 0)
      return;
    if (book_target > 0 && resting.size() > book_target) begin
      foreach (resting[i])
        if (resting[i].key.firm != protected_firm) begin
          queue_gone(i);
          return;
        end
    end else if (gone_percent > 0 && rng.chance(gone_percent))
      queue_gone(rng.below(resting.size()));
  endfunction

  function automatic void build_word();
    Record records[$];
    int limit = pack_random ? 1 + rng.below(pack_limit) : pack_limit;
    int position = 0;
    if (injected_queue.size() > 0) begin
      records.push_back(injected_queue.pop_front());
    end else begin
      while (records.size() < limit) begin
        bit answer_ready = answer_queue.size() > 0 && !answers_paused && answer_budget != 0
                           && answer_queue[0].answer_edge <= edge_count;
        bit gone_ready = gone_queue.size() > 0;
        if (answer_ready && (!gone_ready || !pack_random || rng.chance(60))) begin
          records.push_back(answer_record(answer_queue.pop_front()));
          if (answer_budget > 0)
            answer_budget--;
        end
        else if (gone_ready)
          records.push_back(gone_queue.pop_front());
        else
          break;
      end
      if (trailing_queue.size() > 0 && records.size() == limit && limit < 3)
        records.push_back(trailing_queue.pop_front());
    end
    if (records.size() == 0)
      return;
    for (int k = 0; k < 3; k++)
      word_bits[k * 21 +: 21] = none_record();
    word_bits[63] = 1'b0;
    foreach (records[i]) begin
      if (pack_random && 3 - position > records.size() - i && rng.chance(none_percent))
        position++;
      word_bits[position * 21 +: 21] = records[i].bits();
      position++;
    end
    word_records = records;
    word_pending = 1;
  endfunction

  function automatic void commit_word();
    if (trace)
      $display("[%0d] EVENT %h", edge_count, word_bits);
    foreach (word_records[i]) begin
      Record record = word_records[i];
      case (record.kind)
        RECORD_REST: begin
          if (record.order != null) begin
            foreach (resting[j])
              if (resting[j].index == record.index) begin
                model.left(resting[j]);
                resting.delete(j);
                break;
              end
            model.rest_sent(record.order, record.index);
            if (!record.order.gone_queued)
              resting.push_back(record.order);
          end else begin
            quarantined[record.index] = 1;
          end
        end
        RECORD_DONE: begin
          if (record.order != null)
            model.left(record.order);
        end
        RECORD_GONE: begin
          if (record.order != null) begin
            model.left(record.order);
            if (!quarantined[record.index])
              free_index[record.index % 4].push_back(record.index);
          end
        end
        default: ;
      endcase
      if (record.injected)
        model.raise_status(REASON_PROTOCOL, 0, 0, 1);
    end
    event_words++;
  endfunction

  // CANCEL RECEIVER
  function automatic void cancel_port();
    bit [63:0] word = cancel_data;
    if (cancel_valid !== 1'b1)
      return;
    cancel_words++;
    if (trace)
      $display("[%0d] CANCEL %h", edge_count, word);
    cancel_log.push_back(word);
    last_word_edge = edge_count;
    if (credits_live) begin
      if (credits_outstanding == 0)
        fail($sformatf("cancel word %h sent without a credit", word));
      else
        credits_outstanding--;
    end
    case (word[63:62])
      WORD_CANCEL: begin
        Message order = model.cancel(word, edge_count);
        if (order != null)
          order_state_cancel(order, word[41:32]);
        credit_held_for = order;
      end
      WORD_SWEEP_DONE: model.sweep_done(word, edge_count + 1);
      WORD_STATUS: model.status_word(word, edge_count);
      default: fail($sformatf("cancel word %h has kind 0", word));
    endcase
  endfunction

  function automatic void cancel_credits();
    bit pulse = 0;
    if (first_credit_pending && !pins_low) begin
      // The first cycle after a reset gets a credit that the block must ignore, so it is not counted.
      first_credit_pending = 0;
      cancel_credit = 1;
      return;
    end
    // A receiver that has not yet seen os_rst_n fall still gives the credit that it planned.
    if (edge_count + 1 == credit_edge) begin
      cancel_credit = 1;
      if (credits_live) begin
        credits_outstanding++;
        credits_granted++;
      end
      return;
    end
    if (credits_live && credits_outstanding == 0)
      zero_credit_cycles++;
    if (credits_live && overgrant && credits_to_grant > 0) begin
      cancel_credit = 1;
      credits_to_grant--;
      credits_granted++;
      if (credits_outstanding < CREDIT_LIMIT)
        credits_outstanding++;
      return;
    end
    // A receiver that frees its one buffer only once the GONE of the CANCEL in it has gone out.
    if (credit_after_gone && credit_held_for != null) begin
      if (!credit_held_for.left && !credit_held_for.dropped) begin
        cancel_credit = 0;
        return;
      end
    end
    if (credits_live && credits_outstanding < credit_cap) begin
      case (credit_mode)
        CREDIT_FULL: pulse = 1;
        CREDIT_RANDOM: pulse = rng.chance(credit_percent);
        CREDIT_TRICKLE: pulse = edge_count - last_credit_edge >= trickle_period;
        CREDIT_COUNTED: pulse = credits_to_grant > 0;
        default: pulse = 0;
      endcase
    end
    cancel_credit = pulse;
    if (pulse) begin
      credits_outstanding++;
      credits_granted++;
      last_credit_edge = edge_count;
      if (credit_mode == CREDIT_COUNTED)
        credits_to_grant--;
    end
  endfunction

  // OUTPUT CHECKS
  function automatic void check_outputs();
    if ($isunknown({ingress_ready, egress_valid, cancel_valid}))
      fail($sformatf("unknown control output: ingress_ready %b egress_valid %b cancel_valid %b", ingress_ready,
                     egress_valid, cancel_valid));
    if (egress_valid === 1'b1 && $isunknown({egress_data, egress_verdict}))
      fail("unknown egress_data or egress_verdict while egress_valid is high");
    if (cancel_valid === 1'b1 && $isunknown(cancel_data))
      fail("unknown cancel_data while cancel_valid is high");
    if (pins_low && edge_count >= fall_edge + READY_FALL_EDGES && ingress_ready !== 1'b0)
      fail("ingress_ready is high from the fifth edge after a reset fell");
    if (pins_low && edge_count >= fall_edge + VALID_FALL_EDGES && egress_valid !== 1'b0)
      fail("egress_valid is high from the sixth edge after a reset fell");
    if (waiting_up && edge_count >= fall_edge + VALID_FALL_EDGES && cancel_valid !== 1'b0)
      fail("cancel_valid is high during a reset or before credits were granted again");
    if (ready_held && !waiting_up && ingress_ready !== 1'b1)
      fail("ingress_ready fell while the host kept the INSTALL burst limit and the window budget");
    if (quiet_run) begin
      if (egress_valid !== 1'b0 || cancel_valid !== 1'b0)
        fail("an output is active in the idle run");
      if (ingress_ready !== 1'b1)
        fail("ingress_ready is low in the idle run");
    end
  endfunction

  function automatic void block_up_check();
    longint since = edge_count - release_edge;
    if (!waiting_up || pins_low)
      return;
    if (since >= 1 && since <= 2 && ingress_ready !== 1'b0)
      fail("ingress_ready is high in the first three cycles after a reset");
    if (!ready_seen && ingress_ready === 1'b1) begin
      ready_seen = 1;
      up_edge = edge_count;
      held_at_rise = presented;
    end
    if (!ready_seen && since == READY_RISE_CYCLES)
      fail("ingress_ready did not rise within 8 cycles of the reset's end");
    if (since >= CREDIT_START_CYCLES && (ready_seen || since > READY_RISE_CYCLES)) begin
      waiting_up = 0;
      watching = 1;
      credits_live = 1;
      credits_outstanding = 0;
      head_appear_edge = -1;
      egress_stalled = 0;
    end
  endfunction

  // CORE CYCLE
  always @(negedge core_clk) begin
    if (!finishing) begin
      if (watching || edge_count >= fall_edge + VALID_FALL_EDGES)
        check_outputs();
      block_up_check();
      if (watching) begin
        cancel_port();
        egress_port();
        flag_check();
      end
      ingress_port();
      cancel_credits();
      book_upkeep();
      collect_errors();
      if (error_count >= 20)
        finish_run();
    end
    -> core_tick;
  end

  // ORDER-STATE CYCLE
  function automatic void check_event_ready();
    longint since = os_edge_count - os_release_edge;
    if ((watching || os_edge_count >= os_fall_edge + READY_FALL_EDGES) && $isunknown(event_ready))
      fail("event_ready is unknown");
    if (pins_low && os_edge_count >= os_fall_edge + READY_FALL_EDGES && event_ready !== 1'b0)
      fail("event_ready is high from the fifth os_clk edge after a reset fell");
    if (os_waiting) begin
      if (since >= 1 && since <= 2 && event_ready !== 1'b0)
        fail("event_ready is high in the first two os_clk cycles after a reset");
      if (event_ready === 1'b1) begin
        os_waiting = 0;
      end else if (since >= EVENT_READY_RISE_CYCLES) begin
        fail("event_ready did not rise within 10 os_clk cycles of the reset's end");
        os_waiting = 0;
      end
    end
    if (quiet_run && event_ready !== 1'b1)
      fail("event_ready is low in the idle run");
  endfunction

  always @(negedge os_clk) begin
    if (!finishing) begin
      check_event_ready();
      if (resetting) begin
        event_valid = 0;
      end else begin
        if (!word_pending && first_none_word) begin
          // The first access after a reset is a word of three NONE records, which must change nothing.
          first_none_word = 0;
          word_bits = '0;
          for (int k = 0; k < 3; k++)
            word_bits[k * 21 +: 21] = none_record();
          word_records.delete();
          word_pending = 1;
        end
        if (!word_pending)
          build_word();
        event_stall = word_pending && event_ready !== 1'b1 ? event_stall + 1 : 0;
        if (event_stall == 200)
          fail("event_ready stayed low for 200 os_clk cycles with a word waiting");
        if (word_pending) begin
          event_valid = 1;
          event_data = word_bits;
          if (event_ready === 1'b1) begin
            commit_word();
            word_pending = 0;
            -> event_sent;
          end
        end else begin
          event_valid = 0;
        end
      end
    end
    -> os_tick;
  end

  // RESET SEQUENCES
  function automatic void reset_fall();
    resetting = 1;
    pins_low = 1;
    waiting_up = 1;
    ready_seen = 0;
    os_waiting = 0;
    fall_edge = edge_count;
    os_fall_edge = os_edge_count;
    model.reset_asserted();
    order_state_restart();
    credits_live = 0;
  endfunction

  function automatic void reset_rise(bit core);
    pins_low = 0;
    resetting = 0;
    release_edge = edge_count;
    os_release_edge = os_edge_count;
    os_waiting = 1;
    first_credit_pending = 1;
    first_none_word = 1;
    resets_done++;
    model.reset_released(core);
  endfunction

  // Both pins are held for the minimum length. A positive lag lowers os_rst_n that long after core_rst_n.
  task automatic pulse_resets(bit core, bit os, real os_lag_ns = 0.0);
    real core_delay = (core && os && os_lag_ns < 0.0) ? -os_lag_ns : 0.0;
    real os_delay = (core && os && os_lag_ns > 0.0) ? os_lag_ns : 0.0;
    reset_fall();
    if (trace)
      $display("[%0d] RESET core %0d os %0d lag %0.2f ns", edge_count, core, os, os_lag_ns);
    fork
      if (core) begin
        if (core_delay > 0.0)
          #(core_delay);
        core_rst_n = 0;
        #(RESET_LENGTH_NS);
        core_rst_n = 1;
      end
      if (os) begin
        if (os_delay > 0.0)
          #(os_delay);
        os_rst_n = 0;
        #(RESET_LENGTH_NS);
        os_rst_n = 1;
      end
    join
    reset_rise(core);
  endtask

  task automatic wait_block_up();
    longint deadline = edge_count + 40;
    while (waiting_up && edge_count < deadline)
      @(core_tick);
    if (waiting_up)
      fail("the block did not come up after a reset");
  endtask

  // Config messages are held back around a reset, because one caught in flight may or may not take effect.
  task automatic quiet_config();
    config_blocked = 1;
    while (presented != null && presented.tag inside {TAG_INSTALL, TAG_RELEASE, TAG_CONFIG})
      @(core_tick);
    repeat (12) @(core_tick);
  endtask

  task automatic reset_block(bit core, bit os, real os_lag_ns = 0.0);
    quiet_config();
    #(0.001 + 0.001 * rng.below(900));
    pulse_resets(core, os, os_lag_ns);
    wait_block_up();
    config_blocked = 0;
  endtask

  task automatic start_block();
    order_state_restart();
    #(RESET_LENGTH_NS + 0.001 * rng.below(900));
    core_rst_n = 1;
    os_rst_n = 1;
    reset_rise(1);
    wait_block_up();
    latency_from_edge = edge_count;
  endtask

  // WAITS
  task automatic cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic send(Message message);
    ingress_queue.push_back(message);
  endtask

  task automatic wait_accepted(Message message, int limit = 2000);
    longint deadline = edge_count + limit;
    while (message.accept_cycle < 0 && edge_count < deadline)
      @(core_tick);
    if (message.accept_cycle < 0)
      fail($sformatf("message with tag %h was not accepted within %0d cycles", message.tag, limit));
  endtask

  task automatic wait_answered(Message order, int limit = 2000);
    longint deadline = edge_count + limit;
    while (!(order.rested || order.left || (order.transferred && order.rejected)) && edge_count < deadline)
      @(core_tick);
    if (!(order.rested || order.left || (order.transferred && order.rejected)))
      fail($sformatf("order %h was not answered within %0d cycles", order.handle, limit));
  endtask

  task automatic wait_left(Message order, int limit = 2000);
    longint deadline = edge_count + limit;
    while (!order.left && edge_count < deadline)
      @(core_tick);
    if (!order.left)
      fail($sformatf("the GONE of order %h was not sent within %0d cycles", order.handle, limit));
  endtask

  task automatic wait_sweep_done(Action action, int limit = 4000);
    longint deadline = edge_count + limit;
    while (action != null && !action.ended && edge_count < deadline)
      @(core_tick);
    if (action != null && !action.ended)
      fail($sformatf("no SWEEP_DONE for slot %0d within %0d cycles", action.slot, limit));
  endtask

  task automatic wait_ingress_empty(int limit = 4000);
    longint deadline = edge_count + limit;
    while ((ingress_queue.size() > 0 || presented != null) && edge_count < deadline)
      @(core_tick);
    if (ingress_queue.size() > 0 || presented != null)
      fail("ingress messages still waiting at the end of a phase");
  endtask

  task automatic wait_book_settled(int limit = 3000);
    longint deadline = edge_count + limit;
    wait_ingress_empty(limit);
    while ((model.expected.size() > 0 || answer_queue.size() > 0 || word_pending || gone_queue.size() > 0)
           && edge_count < deadline)
      @(core_tick);
    if (model.expected.size() > 0 || answer_queue.size() > 0 || word_pending || gone_queue.size() > 0)
      fail($sformatf("traffic did not settle: %0d on egress, %0d unanswered, %0d GONE waiting", model.expected.size(),
                     answer_queue.size(), gone_queue.size()));
  endtask

  task automatic drain(int limit = 6000);
    longint deadline;
    traffic_on = 0;
    egress_mode = EGRESS_READY;
    credit_mode = CREDIT_FULL;
    answers_paused = 0;
    wait_book_settled(limit);
    deadline = edge_count + limit;
    while (model.sweeping.size() > 0 && edge_count < deadline)
      @(core_tick);
    if (model.sweeping.size() > 0)
      fail($sformatf("%0d cancel-alls never sent SWEEP_DONE, the first in slot %0d", model.sweeping.size(),
                     model.sweeping[0].slot));

    // every resting order leaves, so that a shadow entry lost on the way shows as a protocol error
    release_held();
    book_clear();
    wait_book_settled(limit);
    cycles(40);
  endtask

  task automatic install(int slot, bit kind, scope_t scope, output Action action);
    Message message = install_message(slot, kind, scope);
    send(message);
    wait_accepted(message);
    action = model.slot_action[slot];
    if (action != null && action.seq != message.seq)
      action = null;
  endtask

  // Orders of one key rest or leave before the next phase begins.
  task automatic place_orders(key_t key, int count, ref Message placed[$]);
    for (int i = 0; i < count; i++) begin
      Message order = order_message(key);
      placed.push_back(order);
      send(order);
    end
  endtask

  function automatic int free_row();
    for (int row = 0; row < 256; row++) begin
      bit all = 1;
      for (int b = 0; b < 4; b++) begin
        bit found = 0;
        for (int i = 0; i < free_index[b].size(); i++)
          if (free_index[b][i] == row * 4 + b)
            found = 1;
        all &= found;
      end
      if (all)
        return row;
    end
    return -1;
  endfunction

  function automatic void set_random_traffic(int installs, int releases, int configs, int others);
    mix_install = installs;
    mix_release = releases;
    mix_config = configs;
    mix_other = others;
  endfunction

  // SWEEP BOUND
  // Every other word on the cancel port and every cycle without a credit may add a cycle to the bound.
  int words_at_install = 0;
  int zero_at_install = 0;

  task automatic install_timed(int slot, scope_t scope, output Action action);
    install(slot, CANCEL_ALL, scope, action);
    words_at_install = cancel_words;
    zero_at_install = zero_credit_cycles;
  endtask

  function automatic void check_sweep_bound(Action action, int walk_cycles, string what);
    longint allowed;
    if (action == null || !action.ended)
      return;
    allowed = SWEEP_START_CYCLES + walk_cycles + (cancel_words - words_at_install - 1) + (zero_credit_cycles - zero_at_install);
    if (action.end_cycle - action.accept_cycle > allowed)
      fail($sformatf("%s: SWEEP_DONE of slot %0d came %0d cycles after its INSTALL, the bound is %0d", what, action.slot,
                     action.end_cycle - action.accept_cycle, allowed));
    else
      $display("SWEEP %s slot %0d took %0d cycles, bound %0d", what, action.slot, action.end_cycle - action.accept_cycle, allowed);
  endfunction

  // After os_rst_n alone a cancel-all starts or walks again at once, so its bound counts from the reset's end:
  // the block is up within 8 cycles, the start comes within 8 more, and the cycles before the receiver's first
  // credit are cycles without a credit.
  int words_at_release = 0;
  int zero_at_release = 0;

  function automatic void check_restart_bound(Action action, string what);
    longint allowed;
    if (action == null || !action.ended)
      return;
    allowed = READY_RISE_CYCLES + SWEEP_START_CYCLES + SWEEP_QUIET_CYCLES + CREDIT_START_CYCLES
              + (cancel_words - words_at_release - 1) + (zero_credit_cycles - zero_at_release);
    if (action.end_cycle - release_edge > allowed)
      fail($sformatf("%s: SWEEP_DONE of slot %0d came %0d cycles after the reset's end, the bound is %0d", what,
                     action.slot, action.end_cycle - release_edge, allowed));
    else
      $display("SWEEP %s slot %0d took %0d cycles after the reset's end, bound %0d", what, action.slot,
               action.end_cycle - release_edge, allowed);
  endfunction

  // RUN: WORKLOAD
  // The stream counts edges from the first edge at which its first NEW order is presented up to the edge that
  // accepts its last. The verdict latency counts edges from the first edge at which a message is presented with
  // ingress_valid high to the edge at which egress_valid first shows it, which is the egress register load.
  task automatic run_workload();
    Action sweep;
    Action blocker;
    Message stream[$];
    longint first_edge;
    longint last_edge;
    int stream_length = 2400;
    watchdog_cycles = 12000;
    start_block();
    latency_check = 1;
    answer_delay_max = 2;
    rest_percent = 60;
    book_target = 420;
    set_random_traffic(3, 2, 1, 8);
    cancel_all_limit = 1;
    traffic_on = 1;
    generate_budget = 700;
    while (generate_budget != 0)
      cycles(1);
    traffic_on = 0;
    wait_ingress_empty();

    // R5 R11 S5 back-to-back stream on rotating banks, three records a word, with a sweep running
    install(6, BLOCK_NEW, scope_of(-1, 2), blocker);
    install(5, CANCEL_ALL, scope_of(1, -1), sweep);
    for (int i = 0; i < stream_length; i++) begin
      Message order = order_message(random_key());
      stream.push_back(order);
      send(order);
    end
    wait_accepted(stream[stream_length - 1], 4 * stream_length);
    first_edge = stream[0].present_cycle;
    last_edge = stream[stream_length - 1].accept_cycle;
    $display("FIGURE order_rate_pct %0d", (100 * stream_length) / int'(last_edge - first_edge + 1));
    wait_sweep_done(sweep);
    send(release_message(6));
    drain();
    $display("FIGURE verdict_latency_cycles %0d", worst_latency);
  endtask

  // RUN: IDLE
  task automatic run_idle();
    Message order;
    watchdog_cycles = 6000;
    start_block();
    latency_check = 1;
    cycles(40);
    quiet_run = 1;
    watch_quiet = 1;
    cycles(3000);
    watch_quiet = 0;
    quiet_run = 0;
    if (watch_ready("idle")) begin
      if (gated_edges != 0)
        fail($sformatf("%0d gated clock edges in the idle run, the first at %s", gated_edges,
                       first_gate));
      if (bank_accesses != 0)
        fail($sformatf("%0d shadow bank accesses in the idle run", bank_accesses));
    end

    // R10 first order after idle
    order = order_message(random_key());
    send(order);
    wait_answered(order, 200);
    drain();
  endtask

  // RUN: RANDOM MIX
  task automatic run_random_mix();
    watchdog_cycles = 16000;
    start_block();
    set_random_traffic(6, 4, 3, 8);
    cancel_all_limit = 4;
    egress_mode = EGRESS_RANDOM;
    credit_mode = CREDIT_RANDOM;
    credit_percent = 40;
    answer_delay_max = 12;
    pack_random = 1;
    none_percent = 15;
    gone_percent = 25;
    book_target = 300;
    bank_policy = BANKS_RANDOM;
    traffic_on = 1;
    traffic_percent = 85;
    for (int phase = 0; phase < 6; phase++) begin
      cycles(900);

      // credit starvation
      credit_mode = CREDIT_NONE;
      cycles(300);
      credit_mode = phase % 2 ? CREDIT_RANDOM : CREDIT_TRICKLE;
      trickle_period = 3;
      bank_policy = phase % 2 ? BANKS_ROTATE : BANKS_RANDOM;
    end
    drain();
  endtask

  // RUN: CORE RESET
  task automatic run_core_reset();
    Action blocker;
    Action sweep;
    Message first;
    Message report;
    watchdog_cycles = 9000;
    start_block();
    set_random_traffic(4, 3, 2, 6);
    egress_mode = EGRESS_RANDOM;
    gone_percent = 10;
    install(3, BLOCK_NEW, scope_of(2, -1), blocker);
    traffic_on = 1;
    cycles(400 + rng.below(600));
    install(7, CANCEL_ALL, scope_of(-1, 1), sweep);
    cycles(60);

    // R9 R10 core reset alone mid-traffic, then an access on every port in its first cycle
    quiet_config();
    first = order_message(key_of(2, 0, 0, 0));
    fork
      begin
        #(0.001 + 0.001 * rng.below(900));
        pulse_resets(1, 0);
      end
      begin
        cycles(2);
        traffic_on = 0;
        cycles(6);
        ingress_queue.push_front(first);
      end
    join
    credit_mode = CREDIT_NONE;
    wait_block_up();
    wait_accepted(first, 10);
    if (held_at_rise == null)
      fail("bench: no message was waiting when ingress_ready rose");
    else if (held_at_rise.accept_cycle != up_edge + 1)
      fail($sformatf("the message waiting at the reset's end was accepted in cycle %0d, ingress_ready rose after edge %0d",
                     held_at_rise.accept_cycle, up_edge));
    wait_answered(first, 200);
    if (first.verdict != 0)
      fail("the slot table survived core_rst_n");
    config_blocked = 0;

    // the credit of the first cycle is ignored, and the sticky bits are clear
    model.status_exact = 1;
    report = config_message(0, 1);
    send(report);
    wait_accepted(report);
    cycles(30);
    credit_mode = CREDIT_FULL;
    cycles(30);
    model.status_exact = 0;
    traffic_on = 1;
    cycles(600);

    // core reset during a sweep
    install(7, CANCEL_ALL, scope_of(-1, -1), sweep);
    cycles(120);
    reset_block(1, 0);
    install(7, BLOCK_NEW, scope_of(4, 4), blocker);
    cycles(600);
    drain();
  endtask

  // Reset when an event word has just been written into the FIFO, one core cycle later for each offset.
  task automatic reset_in_transfer(bit core, bit os, int offset, real os_lag_ns);
    quiet_config();
    @(event_sent);
    @(os_clk);
    repeat (offset) @(core_tick);
    #(0.001 + 0.001 * rng.below(900));
    pulse_resets(core, os, os_lag_ns);
    wait_block_up();
    config_blocked = 0;
  endtask

  // os_rst_n alone falls between the given edge and the next, with nothing held back for it.
  task automatic os_reset_after(longint last_edge);
    if (edge_count > last_edge)
      fail($sformatf("bench: os_rst_n was due to fall after edge %0d, edge %0d has passed", last_edge, edge_count));
    while (edge_count < last_edge)
      @(core_tick);
    #(0.001 + 0.001 * rng.below(400));
    pulse_resets(0, 1);
    words_at_release = cancel_words;
    zero_at_release = zero_credit_cycles;
    wait_block_up();
  endtask

  task automatic wait_sweeps_over(int limit = 3000);
    longint deadline = edge_count + limit;
    while (model.sweeping.size() > 0 && edge_count < deadline)
      @(core_tick);
    if (model.sweeping.size() > 0)
      fail($sformatf("%0d cancel-alls did not end within %0d cycles", model.sweeping.size(), limit));
  endtask

  // RUN: OS RESET
  task automatic run_os_reset();
    Action blocker;
    Action first_sweep;
    Action waiting_sweep;
    Action broad_sweep;
    Message placed[$];
    Message report;
    Message probe;
    watchdog_cycles = 40000;
    start_block();
    set_random_traffic(4, 3, 2, 6);
    gone_percent = 8;
    install(9, BLOCK_NEW, scope_of(3, -1), blocker);
    traffic_on = 1;
    cycles(600);
    traffic_on = 0;
    wait_book_settled();
    wait_sweeps_over();
    place_orders(key_of(6, 2, 1, 0), 40, placed);
    wait_book_settled();

    // sticky bit raised before the reset
    send(config_message(1, 0));
    send(install_message(9, CANCEL_ALL, scope_of(0, 0)));
    cycles(30);

    // S1 due store held by a cancel-all that waits to start
    credit_mode = CREDIT_NONE;
    answers_paused = 1;
    rest_percent = 100;
    place_orders(key_of(4, 1, 1, 0), 20, placed);
    cycles(40);
    install(12, CANCEL_ALL, scope_of(4, -1), first_sweep);
    cycles(10);
    answers_paused = 0;
    cycles(60);
    answers_paused = 1;
    place_orders(key_of(5, 1, 1, 1), 14, placed);
    cycles(40);
    install(13, CANCEL_ALL, scope_of(5, -1), waiting_sweep);
    install(14, CANCEL_ALL, scope_of(6, -1), broad_sweep);
    cycles(40);

    // S2 R9 os reset alone mid-traffic and during sweeps
    traffic_on = 1;
    set_random_traffic(0, 0, 0, 6);
    cycles(20);
    reset_block(0, 1);
    answers_paused = 0;
    credit_mode = CREDIT_FULL;
    rest_percent = 60;
    probe = order_message(key_of(3, 5, 9, 1));
    ingress_queue.push_front(probe);
    wait_answered(probe, 100);
    if (!probe.rejected)
      fail("the block-new in slot 9 did not survive os_rst_n");
    wait_sweep_done(first_sweep, 1500);
    wait_sweep_done(waiting_sweep, 1500);
    wait_sweep_done(broad_sweep, 1500);
    traffic_on = 0;
    wait_ingress_empty();
    model.status_exact = 1;
    report = config_message(0, 1);
    send(report);
    wait_accepted(report);
    cycles(40);
    model.status_exact = 0;

    // os reset in the middle of a walk
    set_random_traffic(4, 3, 2, 6);
    traffic_on = 1;
    cycles(300);
    install(15, CANCEL_ALL, scope_of(-1, 2), broad_sweep);
    cycles(130);
    reset_block(0, 1);
    wait_sweep_done(broad_sweep, 1500);

    // os reset in each cycle of an event transfer
    for (int offset = 0; offset < 7; offset++) begin
      cycles(100 + rng.below(200));
      reset_in_transfer(0, 1, offset, 0.0);
      cycles(40);
    end

    // S2 OS RESET IN EACH CYCLE AFTER A CANCEL-ALL INSTALL
    // With a context free and the due store empty the start commits a few cycles after the INSTALL,
    // and a reset that begins in that cycle must not lose it.
    traffic_on = 0;
    credit_mode = CREDIT_FULL;
    wait_book_settled();
    wait_sweeps_over();
    for (int s = random_slot_base; s < 64; s++)
      if (model.slot_action[s] != null)
        send(release_message(s));
    wait_ingress_empty();
    for (int offset = 0; offset < 20; offset++) begin
      Action sweep;
      Action blocker_after;
      Message order;
      install(20, CANCEL_ALL, scope_of(7, -1), sweep);
      if (sweep == null) begin
        fail("bench: the cancel-all INSTALL into slot 20 did not take its slot");
        break;
      end
      os_reset_after(sweep.accept_cycle + offset);
      wait_sweep_done(sweep, 1000);
      if (!sweep.ended) begin
        fail($sformatf("os_rst_n falling %0d cycles after the INSTALL of slot 20 left the cancel-all without a SWEEP_DONE",
                       offset));
        break;
      end
      check_restart_bound(sweep, $sformatf("os reset %0d cycles after the INSTALL", offset));

      // the slot takes an INSTALL again
      cycles(4);
      install(20, BLOCK_NEW, scope_of(7, 1), blocker_after);
      order = order_message(key_of(7, 1, 2, 0));
      send(order);
      wait_answered(order, 200);
      if (order.verdict != {2'b11, 6'd20})
        fail($sformatf("slot 20 did not take a block-new after its SWEEP_DONE: verdict %h", order.verdict));
      send(release_message(20));
      wait_ingress_empty();
    end

    // S2 OS RESET AS A FREED CONTEXT IS TAKEN
    // Every context has ended and waits for a credit, and one more cancel-all waits for a context. One
    // credit frees a context, which the waiting cancel-all takes about when the reset arrives.
    for (int offset = 0; offset < 6; offset++) begin
      Action ended_sweeps[SWEEP_CONTEXTS];
      Action waiting;
      longint given;
      credit_mode = CREDIT_NONE;
      reset_block(0, 1);
      for (int c = 0; c < SWEEP_CONTEXTS; c++)
        install(21 + c, CANCEL_ALL, scope_of(100 + c, 200), ended_sweeps[c]);
      install(21 + SWEEP_CONTEXTS, CANCEL_ALL, scope_of(100, 201), waiting);
      cycles(SWEEP_START_CYCLES + SWEEP_QUIET_CYCLES + 40);
      credit_mode = CREDIT_COUNTED;
      credits_to_grant = 1;
      cycles(1);
      given = last_credit_edge + 1;
      os_reset_after(given + offset - 1);
      credit_mode = CREDIT_FULL;
      for (int c = 0; c < SWEEP_CONTEXTS; c++)
        wait_sweep_done(ended_sweeps[c], 1000);
      wait_sweep_done(waiting, 1000);
      if (waiting == null || !waiting.ended) begin
        fail($sformatf("os_rst_n falling after edge %0d, with the credit that freed a context in cycle %0d, left the waiting cancel-all in slot %0d without a SWEEP_DONE",
                       given + offset - 1, given, 21 + SWEEP_CONTEXTS));
        break;
      end
    end

    // S1 S2 OS RESET AS DUE CANCELS MAKE ROOM FOR A START
    // 24 due CANCELs wait for credits, and a cancel-all with 20 orders of its own in the window waits
    // for due-store room. Credits return, and the start can commit as the reset arrives.
    rest_percent = 100;
    for (int offset = 0; offset < 8; offset++) begin
      Message held[$];
      Message own[$];
      Action holder;
      Action waiting;
      longint given;
      credit_mode = CREDIT_NONE;
      reset_block(0, 1);
      answers_paused = 1;
      place_orders(key_of(10, 1, 1, 0), 24, held);
      cycles(40);
      install(25, CANCEL_ALL, scope_of(10, -1), holder);
      cycles(10);
      answers_paused = 0;
      cycles(60);
      answers_paused = 1;
      place_orders(key_of(11, 1, 1, 1), 20, own);
      cycles(40);
      install(26, CANCEL_ALL, scope_of(11, -1), waiting);
      cycles(40);
      credit_mode = CREDIT_FULL;
      cycles(1);
      given = last_credit_edge + 1;
      os_reset_after(given + 9 + offset);
      answers_paused = 0;
      wait_sweep_done(holder, 1000);
      wait_sweep_done(waiting, 1000);
      if (waiting == null || !waiting.ended) begin
        fail($sformatf("os_rst_n falling after edge %0d, with credits back from cycle %0d, left the cancel-all in slot 26, which waited for due-store room, without a SWEEP_DONE",
                       given + 9 + offset, given));
        break;
      end
    end
    rest_percent = 60;

    // S2 S3 STATUS WORD PENDING OVER AN OS RESET
    // One credit comes around the fall, so that in one offset the word would leave in the first cycle
    // of the reset. The word is kept and must leave exactly once, before the reset or after it.
    for (int offset = 0; offset < 8; offset++) begin
      Message report;
      longint given;
      int words_before;
      int reports = 0;
      credit_mode = CREDIT_NONE;
      reset_block(0, 1);
      model.status_exact = 1;
      report = config_message(1, 1);
      send(report);
      wait_accepted(report);
      cycles(20);
      words_before = cancel_log.size();
      given = edge_count + 8;
      credit_edge = given;
      os_reset_after(given + offset - 5);
      credit_edge = -1;
      credit_mode = CREDIT_FULL;
      cycles(40);
      model.status_exact = 0;
      for (int i = words_before; i < cancel_log.size(); i++)
        if (cancel_log[i][63:62] == WORD_STATUS)
          reports++;
      if (reports != 1)
        fail($sformatf("a STATUS word pending over os_rst_n falling after edge %0d, with one credit in cycle %0d, was sent %0d times",
                       given + offset - 5, given, reports));
    end
    drain();
  endtask

  // RUN: BOTH RESETS
  task automatic run_both_resets();
    Action sweep;
    real lags[8] = '{0.0, 0.0, 3.1, -3.1, 7.7, -7.7, 9.9, -9.9};
    watchdog_cycles = 9000;
    start_block();
    set_random_traffic(5, 3, 2, 6);
    egress_mode = EGRESS_RANDOM;
    answer_delay_max = 6;
    gone_percent = 10;
    cancel_all_limit = 3;

    // together and overlapping in either order, in each cycle of an event transfer, from random states
    for (int offset = 0; offset < 8; offset++) begin
      traffic_on = 1;
      cycles(100 + rng.below(300));
      reset_in_transfer(1, 1, offset, lags[offset]);
      if (offset % 3 == 0) begin
        install(20 + offset, CANCEL_ALL, scope_of(rng.below(6), -1), sweep);
        wait_sweep_done(sweep, 1200);
      end
      cycles(80);
    end
    drain();
  endtask

  // RUN: INSTALL BURST
  task automatic install_burst(int first_slot, int firm_base, int cancel_alls);
    for (int i = 0; i < 8 - cancel_alls; i++)
      send(install_message(first_slot + i, BLOCK_NEW, scope_of(firm_base + 10 + i, -1)));
    for (int i = 8 - cancel_alls; i < 8; i++)
      send(install_message(first_slot + i, CANCEL_ALL, scope_of(firm_base + i - 4, -1)));
  endtask

  task automatic burst_orders(int firm_base, int cancel_alls, int count, ref Message stream[$]);
    for (int i = 0; i < count; i++) begin
      int pick = i % 10;
      Message order = order_message(pick < 8 - cancel_alls ? key_of(firm_base + 10 + pick, i % 8, i % 16, i % 2) :
                                pick < 8 ? key_of(firm_base + pick - 4, i % 8, i % 16, i % 2) : random_key());
      stream.push_back(order);
      send(order);
    end
  endtask

  // Slot s of burst b sits in burst position p with s = 8p + b (mod 64), so every slot compiles in every position.
  // The scope changes from round to round, and odd slots name one trader, high in even rounds.
  function automatic scope_t slot_scope(int slot, int round);
    scope_t scope = scope_of(64 + slot, -1);
    if ((slot + round) % 2 == 1) begin
      scope.trader_any = 0;
      scope.trader = 8'((round % 2 == 0 ? 128 : 0) + (5 * slot + 17 * round) % 128);
    end
    if (round % 4 == 3)
      scope.side_mask = 2'b01 << (slot % 2);
    if (round % 4 == 2)
      for (int g = 0; g < 128; g++)
        scope.group_mask[g] = rng.chance(50);
    return scope;
  endfunction

  function automatic Message slot_order(scope_t scope, bit high);
    int group;
    int trader = scope.trader_any ? (high ? 128 : 0) + rng.below(128) : scope.trader;
    do
      group = rng.below(128);
    while (!scope.group_mask[group]);
    return order_message(key_of(scope.firm, trader, group, scope.side_mask == 2'b10 ? 1 : scope.side_mask == 2'b01 ? 0 :
                                rng.below(2)));
  endfunction

  task automatic slot_rounds();
    for (int burst = 0; burst < 72; burst++) begin
      longint burst_start = edge_count;
      for (int position = 0; position < 8; position++) begin
        int slot = (8 * position + burst) % 64;
        Action old = model.slot_action[slot];
        if (old != null) begin
          int trader = old.scope.trader_any ? rng.below(256) : old.scope.trader ^ 8'd1;
          Message near = order_message(key_of(old.scope.firm, trader, rng.below(128), rng.below(2)));
          for (int i = 0; i < 4; i++)
            send(slot_order(old.scope, i[0]));
          send(near);
          send(release_message(slot));
        end
        if (burst < 64) begin
          scope_t scope = slot_scope(slot, burst / 8);
          send(install_message(slot, BLOCK_NEW, scope));
          send(slot_order(scope, rng.below(2)));
        end
        while (edge_count < burst_start + 17 * (position + 1))
          cycles(1);
      end
    end
  endtask

  function automatic bit watch_ready(string run);
    if (gates_watched > 0 && banks_watched == 4)
      return 1;
    if (watch_required)
      fail($sformatf("%s: %0d clock gates and %0d shadow banks watched, the watch is not bound", run,
                     gates_watched, banks_watched));
    else
      $display("NOTE %s: no gate and bank watch bound, its checks are skipped", run);
    return 0;
  endfunction

  task automatic exact_bursts();
    Message first[$];
    Message second[$];
    longint first_edge;
    for (int i = 0; i < 8; i++) begin
      first.push_back(install_message(i, BLOCK_NEW, scope_of(100 + i, -1)));
      send(first[i]);
    end
    wait_accepted(first[7]);
    first_edge = first[0].accept_cycle;
    while (edge_count < first_edge + 126)
      cycles(1);
    for (int i = 0; i < 8; i++) begin
      second.push_back(install_message(8 + i, BLOCK_NEW, scope_of(108 + i, -1)));
      send(second[i]);
    end
    wait_accepted(second[7]);
    for (int i = 0; i < 8; i++)
      if (second[i].accept_cycle != first[i].accept_cycle + 128)
        fail($sformatf("INSTALL %0d of the second burst was accepted %0d cycles after its register's first INSTALL",
                       i, second[i].accept_cycle - first[i].accept_cycle));
    for (int i = 0; i < 16; i++)
      send(release_message(i));
  endtask

  // Eight INSTALLs take every compile register, and RELEASEs of two of them free their registers at once. Two
  // more INSTALLs then find a register each, so nothing waits at L0 and ingress_ready stays high.
  task automatic released_pairs();
    for (int first = 0; first < 8; first++)
      for (int second = first + 1; second < 8; second++) begin
        Message pair[$];
        Message behind;
        for (int i = 0; i < 8; i++)
          send(install_message(i, BLOCK_NEW, scope_of(90 + i, -1)));
        send(release_message(first));
        send(release_message(second));
        wait_ingress_empty();
        cycles(4);
        for (int i = 0; i < 2; i++) begin
          pair.push_back(install_message(8 + i, BLOCK_NEW, scope_of(98 + i, -1)));
          send(pair[i]);
        end
        behind = order_message(key_of(98, 1, 1, 0));
        send(behind);
        wait_answered(behind, 200);
        if (pair[1].accept_cycle != pair[0].accept_cycle + 1 || behind.accept_cycle != pair[0].accept_cycle + 2)
          fail($sformatf("INSTALLs after RELEASEs %0d and %0d were accepted in cycles %0d and %0d, the order behind in %0d",
                         first, second, pair[0].accept_cycle, pair[1].accept_cycle, behind.accept_cycle));
        for (int i = 0; i < 10; i++)
          if (i != first && i != second)
            send(release_message(i));
        wait_ingress_empty();
        cycles(130);
      end
  endtask

  // BLOCK-NEW FLAG
  // Bit 6 of the verdict is 1 when any matching slot is block-new, whichever slot the verdict names. The bench
  // keeps its own table of the slots that it installs, so every directed order has an exact verdict, and counts
  // each case from the model's slots at the order's acceptance.
  localparam int FLAG_FIRM = 36;
  localparam int FLAG_ROUNDS = 16;

  localparam int CASE_CANCEL_ALL_BELOW = 0;
  localparam int CASE_BLOCK_NEW_BELOW = 1;
  localparam int CASE_BLOCK_NEW_ONLY = 2;
  localparam int CASE_CANCEL_ALL_ONLY = 3;
  localparam int CASE_INSTALL_BETWEEN = 4;
  localparam int CASE_RELEASE_BETWEEN = 5;
  localparam int CASE_SWEEP_DONE_RACE = 6;
  localparam int CASE_KIND_CHANGE = 7;
  localparam int FLAG_CASES = 8;

  class FlagOrder;
    Message order;
    bit [7:0] expected;
    Action racing;             // cancel-all whose SWEEP_DONE may come around the order
    bit [7:0] expected_after;  // verdict once the racing cancel-all no longer counts
    Message order_ahead;       // order right ahead of the INSTALL or RELEASE
    Message action_ahead;      // INSTALL or RELEASE right ahead of this order
    Message release_ahead;     // RELEASE right ahead of action_ahead, when the slot changes kind
  endclass

  string flag_case_name[FLAG_CASES] = '{"cancel-all below a block-new", "block-new below a cancel-all",
                                        "block-new slots only", "cancel-all slots only",
                                        "block-new INSTALL between two orders", "block-new RELEASE between two orders",
                                        "SWEEP_DONE of a cancel-all below a block-new around the order",
                                        "block-new RELEASE and cancel-all INSTALL of one slot between two orders"};
  FlagOrder flag_orders[$];
  int flag_count[FLAG_CASES];
  string flag_example[FLAG_CASES];
  int flag_race_counted;
  bit flag_used[64];
  bit flag_kind[64];
  scope_t flag_scope[64];

  function automatic bit [7:0] flag_verdict(key_t key);
    bit [7:0] verdict = '0;
    for (int s = 63; s >= 0; s--)
      if (flag_used[s] && covers(flag_scope[s], key))
        verdict = {1'b1, verdict[6] | flag_kind[s], 6'(s)};
    return verdict;
  endfunction

  function automatic Message flag_order(key_t key, Action racing = null, bit [7:0] expected_after = '0);
    FlagOrder entry = new();
    entry.order = order_message(key);
    entry.expected = flag_verdict(key);
    entry.racing = racing;
    entry.expected_after = expected_after;
    flag_orders.push_back(entry);
    ingress_queue.push_back(entry.order);
    return entry.order;
  endfunction

  function automatic Message flag_install(int slot, bit kind, scope_t scope);
    Message message = install_message(slot, kind, scope);
    flag_used[slot] = 1;
    flag_kind[slot] = kind;
    flag_scope[slot] = scope;
    ingress_queue.push_back(message);
    return message;
  endfunction

  function automatic Message flag_release(int slot);
    Message message = release_message(slot);
    flag_used[slot] = 0;
    ingress_queue.push_back(message);
    return message;
  endfunction

  // An order, an INSTALL or RELEASE of a block-new, and an order of the same key, back to back.
  function automatic void flag_between(key_t key, int slot, bit install, scope_t scope = '0);
    Message ahead = flag_order(key);
    Message action = install ? flag_install(slot, BLOCK_NEW, scope) : flag_release(slot);
    FlagOrder entry;
    void'(flag_order(key));
    entry = flag_orders[flag_orders.size() - 1];
    entry.order_ahead = ahead;
    entry.action_ahead = action;
  endfunction

  // An order, a RELEASE of a block-new, an INSTALL of a cancel-all with the same scope into its slot, and an order
  // of the same key, back to back. The first order is still in the lookup when the slot changes kind, and it
  // must keep the kind that it sampled with its hit.
  function automatic Message flag_kind_change(key_t key, int slot, scope_t scope);
    Message ahead = flag_order(key);
    Message slot_release = flag_release(slot);
    Message action = flag_install(slot, CANCEL_ALL, scope);
    FlagOrder entry;
    void'(flag_order(key));
    entry = flag_orders[flag_orders.size() - 1];
    entry.order_ahead = ahead;
    entry.release_ahead = slot_release;
    entry.action_ahead = action;
    return action;
  endfunction

  function automatic void flag_count_case(int which, string example);
    if (flag_count[which] == 0)
      flag_example[which] = example;
    flag_count[which]++;
  endfunction

  function automatic void flag_check();
    while (flag_orders.size() > 0 && (flag_orders[0].order.transferred || flag_orders[0].order.dropped)) begin
      FlagOrder entry = flag_orders.pop_front();
      Message order = entry.order;
      bit after = entry.racing != null && model.racing(order, entry.racing);
      bit either = after && order.accept_cycle <= entry.racing.end_cycle + 1;
      int lowest = -1;
      bit lowest_kind = 0;
      bit block_new_above = 0;
      bit cancel_all_above = 0;
      string slots = "";
      string expected = $sformatf("%h", after ? entry.expected_after : entry.expected);
      if (order.dropped)
        continue;
      if (either)
        expected = $sformatf("%h or %h", entry.expected, entry.expected_after);
      if (after ? !(order.verdict == entry.expected_after || (either && order.verdict == entry.expected))
                : order.verdict != entry.expected)
        fail($sformatf("block_new: order %h (firm %0d trader %0d group %0d side %0d, accepted in cycle %0d) left with verdict %h, expected %s",
                       order.handle, order.key.firm, order.key.trader, order.key.group, order.key.side,
                       order.accept_cycle, order.verdict, expected));

      // the case, from the slots that surely count
      foreach (order.candidates[i]) begin
        Action action = order.candidates[i];
        if (model.racing(order, action))
          continue;
        if (action.kind == BLOCK_NEW)
          slots = {slots, $sformatf(" %0d (block-new)", action.slot)};
        else
          slots = {slots, $sformatf(" %0d (cancel-all)", action.slot)};
        if (lowest < 0) begin
          lowest = action.slot;
          lowest_kind = action.kind;
        end else if (action.kind == BLOCK_NEW) begin
          block_new_above = 1;
        end else begin
          cancel_all_above = 1;
        end
      end
      slots = $sformatf("order accepted in cycle %0d, slots%s, verdict %h", order.accept_cycle, slots, order.verdict);
      if (lowest >= 0 && lowest_kind == CANCEL_ALL)
        flag_count_case(block_new_above ? CASE_CANCEL_ALL_BELOW : CASE_CANCEL_ALL_ONLY, slots);
      else if (lowest >= 0)
        flag_count_case(cancel_all_above ? CASE_BLOCK_NEW_BELOW : CASE_BLOCK_NEW_ONLY, slots);
      if (either && entry.expected != entry.expected_after && order.verdict == entry.expected)
        flag_race_counted++;
      if (either && entry.expected != entry.expected_after)
        flag_count_case(CASE_SWEEP_DONE_RACE, $sformatf("order accepted in cycle %0d, SWEEP_DONE of slot %0d in cycle %0d, verdict %h",
                                                        order.accept_cycle, entry.racing.slot, entry.racing.end_cycle,
                                                        order.verdict));
      if (entry.release_ahead != null) begin
        if (entry.order_ahead.accept_cycle + 1 == entry.release_ahead.accept_cycle
            && entry.release_ahead.accept_cycle + 1 == entry.action_ahead.accept_cycle
            && entry.action_ahead.accept_cycle + 1 == order.accept_cycle)
          flag_count_case(CASE_KIND_CHANGE, $sformatf("slot %0d in cycles %0d and %0d, verdicts %h and %h",
                                                      entry.action_ahead.data[5:0], entry.release_ahead.accept_cycle,
                                                      entry.action_ahead.accept_cycle, entry.order_ahead.verdict,
                                                      order.verdict));
      end else if (entry.action_ahead != null && entry.order_ahead.accept_cycle + 1 == entry.action_ahead.accept_cycle
                   && entry.action_ahead.accept_cycle + 1 == order.accept_cycle) begin
        flag_count_case(entry.action_ahead.tag == TAG_INSTALL ? CASE_INSTALL_BETWEEN : CASE_RELEASE_BETWEEN,
                        $sformatf("slot %0d in cycle %0d, verdicts %h and %h", entry.action_ahead.data[5:0],
                                  entry.action_ahead.accept_cycle, entry.order_ahead.verdict, order.verdict));
      end
    end
  endfunction

  // Orders that meet each block-new alone, each cancel-all alone, each pair, every cancel-all, every block-new
  // and no slot.
  function automatic void flag_orders_of_round();
    for (int k = 0; k < 4; k++) begin
      void'(flag_order(key_of(FLAG_FIRM, 1, k, 1)));
      void'(flag_order(key_of(FLAG_FIRM, 2, k, 0)));
      void'(flag_order(key_of(FLAG_FIRM, 1, k, 0)));
    end
    void'(flag_order(key_of(FLAG_FIRM, 2, 4, 0)));
    void'(flag_order(key_of(FLAG_FIRM, 1, 5, rng.below(2))));
    void'(flag_order(key_of(FLAG_FIRM, 1, 6, 0)));
  endfunction

  // A round holds four pairs of slots, one slot in every group of eight. Cancel-all k covers firm 36 on the buy
  // side in groups k and 4, and block-new k covers trader 1 of that firm in groups k and 5. The first eight
  // rounds put each cancel-all below its block-new and the last eight above it, so every slot is once of
  // each kind. Block-new 1, 2 or 3 in turn becomes a cancel-all of its own scope once the tables judge it.
  task automatic flag_round(int round);
    int position = round % 8;
    bit cancel_below = round < 8;
    int changed = 1 + round % 3;
    int cancel_slot[4];
    int block_slot[4];
    scope_t block_scope[4];
    Message cancel_install[4];
    Action cancel[4];
    key_t both[4];
    Message change_install;
    Action change;
    longint round_start;
    while (install_load() > 0)
      cycles(1);
    round_start = edge_count;

    for (int k = 0; k < 4; k++) begin
      scope_t cancel_scope = scope_of(FLAG_FIRM, -1);
      cancel_slot[k] = 8 * (2 * k + (cancel_below ? 0 : 1)) + position;
      block_slot[k] = 8 * (2 * k + (cancel_below ? 1 : 0)) + position;
      cancel_scope.side_mask = 2'b01;
      cancel_scope.group_mask = '0;
      cancel_scope.group_mask[k] = 1'b1;
      cancel_scope.group_mask[4] = 1'b1;
      block_scope[k] = scope_of(FLAG_FIRM, 1);
      block_scope[k].group_mask = '0;
      block_scope[k].group_mask[k] = 1'b1;
      block_scope[k].group_mask[5] = 1'b1;
      both[k] = key_of(FLAG_FIRM, 1, k, 0);
      cancel_install[k] = flag_install(cancel_slot[k], CANCEL_ALL, cancel_scope);
    end

    // judged from the compile registers
    for (int k = 0; k < 4; k++)
      flag_between(both[k], block_slot[k], 1, block_scope[k]);
    flag_orders_of_round();
    if (round % 2 == 1)
      for (int k = 1; k < 4; k++)
        if (k != changed)
          flag_between(both[k], block_slot[k], 0);
    for (int k = 0; k < 4; k++) begin
      wait_accepted(cancel_install[k]);
      cancel[k] = model.slot_action[cancel_slot[k]];
      if (cancel[k] == null || cancel[k].seq != cancel_install[k].seq)
        fail($sformatf("bench: the cancel-all INSTALL into slot %0d did not take its slot", cancel_slot[k]));
    end

    // judged from the tables
    while (edge_count < round_start + 150)
      cycles(1);
    flag_orders_of_round();
    if (round % 2 == 0)
      for (int k = 1; k < 4; k++)
        if (k != changed)
          flag_between(both[k], block_slot[k], 0);

    // the sell side keeps the cancel-alls out, so the two orders read 8'hC0 and 8'h80 with the slot
    change_install = flag_kind_change(key_of(FLAG_FIRM, 1, changed, 1), block_slot[changed], block_scope[changed]);
    wait_accepted(change_install);
    change = model.slot_action[block_slot[changed]];
    if (change == null || change.seq != change_install.seq)
      fail($sformatf("bench: the cancel-all INSTALL into slot %0d did not take its slot", block_slot[changed]));

    // back-to-back orders across the first cancel-all's SWEEP_DONE
    while (cancel[0] != null && !cancel[0].ended && edge_count < round_start + 1000) begin
      if (ingress_queue.size() < 2)
        void'(flag_order(both[0], cancel[0], {2'b11, 6'(block_slot[0])}));
      cycles(1);
    end
    wait_sweep_done(cancel[0], 1000);
    wait_ingress_empty();
    cycles(2);
    flag_used[cancel_slot[0]] = 0;
    flag_between(both[0], block_slot[0], 0);
    for (int k = 1; k < 4; k++) begin
      wait_sweep_done(cancel[k], 1000);
      flag_used[cancel_slot[k]] = 0;
    end
    wait_sweep_done(change, 1000);
    flag_used[block_slot[changed]] = 0;
    wait_ingress_empty();
  endtask

  task automatic block_new_flag();
    for (int s = 0; s < 64; s++)
      flag_used[s] = 0;
    for (int c = 0; c < FLAG_CASES; c++)
      flag_count[c] = 0;
    flag_race_counted = 0;
    for (int round = 0; round < FLAG_ROUNDS; round++)
      flag_round(round);
    wait_book_settled();
    if (flag_orders.size() > 0)
      fail($sformatf("block_new: %0d directed orders never left the egress", flag_orders.size()));
    for (int c = 0; c < FLAG_CASES; c++)
      if (flag_count[c] == 0)
        fail($sformatf("block_new: the case '%s' never happened", flag_case_name[c]));
      else
        $display("CASE %s: %0d times, the first %s", flag_case_name[c], flag_count[c], flag_example[c]);
    $display("CASE %s: the cancel-all still counted for %0d of the orders", flag_case_name[CASE_SWEEP_DONE_RACE],
             flag_race_counted);
  endtask

  task automatic run_install_burst();
    Message placed[$];
    Message stream[$];
    Message refused;
    Message beyond[$];
    longint burst_start;
    watchdog_cycles = 40000;
    start_block();
    latency_check = 1;
    ready_held = 1;
    for (int firm = 30; firm < 34; firm++)
      place_orders(key_of(firm, firm % 8, firm % 16, firm % 2), 12, placed);
    wait_book_settled();
    cycles(140);

    // R7 S6 eight INSTALLs back to back, four of them cancel-alls, with orders right behind
    install_burst(0, 30, 4);
    burst_orders(30, 4, 120, stream);
    wait_accepted(stream[stream.size() - 1], 400);
    for (int i = 0; i < 4; i++)
      send(release_message(i));
    wait_sweeps_over();
    cycles(130);

    // R7 S6 eight block-new INSTALLs every 128 cycles, with orders between
    for (int burst = 0; burst < 2; burst++) begin
      burst_start = edge_count;
      install_burst(16 + 8 * burst, 50 + 10 * burst, 0);
      burst_orders(50 + 10 * burst, 0, 110, stream);
      for (int i = 0; i < 8; i++)
        send(release_message(16 + 8 * burst + i));
      while (edge_count < burst_start + 128)
        cycles(1);
    end
    wait_book_settled();
    cycles(140);

    // S6 eight INSTALLs back to back and eight more from exactly 128 cycles after the first, with no RELEASE
    // between, so that every register frees at its last row write in the cycle that the next INSTALL needs it
    exact_bursts();
    wait_book_settled();
    cycles(140);

    // P1 a refused INSTALL, and a RELEASE of a compiling block-new right behind a NEW in its scope
    model.status_exact = 1;
    send(install_message(16, BLOCK_NEW, scope_of(60, -1)));
    refused = install_message(16, CANCEL_ALL, scope_of(0, -1));
    send(refused);
    wait_accepted(refused);
    cycles(30);
    model.status_exact = 0;
    send(install_message(30, BLOCK_NEW, scope_of(70, -1)));
    send(order_message(key_of(70, 1, 1, 1)));
    send(release_message(30));
    for (int i = 0; i < 20; i++)
      send(order_message(key_of(70, i, i, i % 2)));
    send(release_message(16));
    wait_book_settled();
    cycles(140);

    // S6 every slot in every compile register, judged while it compiles and after 56 later compiles
    slot_rounds();
    wait_book_settled();
    cycles(140);

    // cancel-alls and block-news in every slot, and the block-new flag of their verdicts
    block_new_flag();
    cycles(140);

    // beyond the limit, an INSTALL that finds a register freed by a RELEASE does not wait
    latency_check = 0;
    ready_held = 0;
    released_pairs();

    // a burst beyond the limit closes the ingress until a compile register frees
    for (int i = 0; i < 10; i++) begin
      Message message = install_message(40 + i, BLOCK_NEW, scope_of(80 + i, -1));
      beyond.push_back(message);
      send(message);
      send(order_message(key_of(80 + i, 0, 0, 0)));
    end
    wait_book_settled();
    if (beyond[9].accept_cycle - beyond[0].accept_cycle < 100)
      fail($sformatf("the tenth INSTALL of a burst was accepted %0d cycles after the first, before a compile register freed",
                     beyond[9].accept_cycle - beyond[0].accept_cycle));
    for (int i = 0; i < 10; i++)
      send(release_message(40 + i));
    drain();
  endtask

  // RUN: SWEEP RACES
  // Every shadow entry holds an order, and half of them are cancelled and left resting. A second cancel-all over
  // the whole book must then find exactly the other half, and a second round swaps the halves.
  task automatic shadow_audit();
    bit [1023:0] half;
    for (int i = 0; i < 1024; i++)
      half[i] = rng.below(2);
    book_target = 0;
    gone_percent = 0;
    rest_percent = 100;
    for (int round = 0; round < 2; round++) begin
      Message placed[$];
      Action first;
      Action second;
      book_clear();
      wait_book_settled();
      for (int i = 0; i < 1024; i++) begin
        forced_index.push_back(i);
        place_orders(key_of(half[i] ^ round[0] ? 110 : 111, rng.below(256), rng.below(128), rng.below(2)), 1, placed);
      end
      wait_book_settled();
      hold_cancelled = 1;
      install(44, CANCEL_ALL, scope_of(110, -1), first);
      wait_sweep_done(first, 3000);
      install(45, CANCEL_ALL, scope_of(-1, -1), second);
      wait_sweep_done(second, 3000);
      foreach (placed[i])
        if (placed[i].cancels != 1) begin
          fail($sformatf("shadow audit: order %h at index %0d got %0d CANCELs", placed[i].handle, placed[i].index,
                         placed[i].cancels));
          break;
        end
      release_held();
      wait_book_settled();
    end
  endtask

  task automatic run_sweep_races();
    Message placed[$];
    Message row_orders[$];
    Message probe;
    Action firm_sweep;
    Action trader_sweep;
    Action same[3];
    Action empty_sweep;
    Action held_sweep;
    Action second_sweep;
    int unsigned reads_before;
    int row;
    Message late[$];
    Action late_sweep;
    watchdog_cycles = 20000;
    start_block();
    rest_percent = 100;

    // the first cancel-all of the run ends on the last REST of its window, with due CANCELs still queued
    answers_paused = 1;
    place_orders(key_of(6, 4, 4, 0), 24, late);
    cycles(30);
    install(3, CANCEL_ALL, scope_of(6, -1), late_sweep);
    cycles(320);
    answers_paused = 0;
    wait_sweep_done(late_sweep, 400);
    foreach (late[i])
      if (late[i].cancels != 1)
        fail($sformatf("order %h that rested after the walk got %0d CANCELs", late[i].handle, late[i].cancels));
    wait_book_settled();

    place_orders(key_of(5, 1, 3, 0), 30, placed);
    place_orders(key_of(2, 9, 4, 1), 30, placed);
    wait_book_settled();

    // R3 a row of four orders in both scopes
    for (int r = 0; r < 3; r++) begin
      row = free_row();
      for (int b = 0; b < 4; b++)
        forced_index.push_back(row * 4 + b);
      place_orders(key_of(5, 9, r, r % 2), 4, row_orders);
      wait_book_settled();
    end
    rest_percent = 60;
    place_orders(key_of(5, 9, 7, 1), 20, placed);
    wait_book_settled();

    gone_percent = 30;
    // R3 R6 two overlapping cancel-alls, with GONEs during the sweep
    install(2, CANCEL_ALL, scope_of(5, -1), firm_sweep);
    install(1, CANCEL_ALL, scope_of(-1, 9), trader_sweep);

    // R8 INSTALL into a sweeping slot, RELEASE of a sweeping slot
    model.status_exact = 1;
    send(install_message(2, BLOCK_NEW, scope_of(7, 7)));
    cycles(20);
    send(release_message(1));
    cycles(20);
    model.status_exact = 0;

    // S4 P1 orders in scope right across the SWEEP_DONE
    while (!firm_sweep.ended && edge_count < firm_sweep.accept_cycle + 3000) begin
      if (ingress_queue.size() < 2)
        send(order_message(key_of(5, rng.below(12), rng.below(8), rng.below(2))));
      cycles(1);
    end
    for (int i = 0; i < 12; i++)
      send(order_message(key_of(5, i, i, i % 2)));
    wait_sweep_done(firm_sweep);
    wait_sweep_done(trader_sweep);
    foreach (row_orders[i])
      if (row_orders[i].cancels == 0 && !row_orders[i].left)
        fail($sformatf("row order %h at index %0d was never cancelled", row_orders[i].handle, row_orders[i].index));
    gone_percent = 0;
    wait_book_settled();

    // overlapping cancel-alls of one scope
    place_orders(key_of(3, 3, 3, 0), 40, placed);
    wait_book_settled();
    gone_percent = 20;
    for (int i = 0; i < 3; i++) begin
      install(40 + i, CANCEL_ALL, scope_of(3, -1), same[i]);
      cycles(30 + 40 * i);
    end
    for (int i = 0; i < 3; i++)
      wait_sweep_done(same[i]);
    gone_percent = 0;

    // a cancel-all that covers nothing
    install_timed(43, scope_of(100, 200), empty_sweep);
    wait_sweep_done(empty_sweep, 600);
    check_sweep_bound(empty_sweep, SWEEP_QUIET_CYCLES, "empty scope");
    shadow_audit();

    // A walk reads every row of every bank once, also in the second context. An order held in the window keeps
    // the first cancel-all from ending, so the second one takes the other context.
    wait_book_settled();
    answers_paused = 1;
    send(order_message(key_of(103, 3, 3, 0)));
    cycles(20);
    install(44, CANCEL_ALL, scope_of(101, 201), held_sweep);
    cycles(300);
    reads_before = bank_reads;
    install(45, CANCEL_ALL, scope_of(102, 202), second_sweep);
    cycles(300);
    if (watch_ready("sweep_races") && bank_reads - reads_before != 1024)
      fail($sformatf("the walk of the second context read %0d bank rows, expected 1024",
                     bank_reads - reads_before));
    answers_paused = 0;
    wait_sweep_done(held_sweep);
    wait_sweep_done(second_sweep);
    drain();
  endtask

  // RUN: WINDOW RACES
  task automatic run_window_races();
    Message placed[$];
    Message held;
    Message order;
    Action action;
    Action second;
    longint accepted_before;
    Message x;
    Message y;
    Message z;
    Action busy;
    int index;
    watchdog_cycles = 24000;
    credit_cap = 1;
    credit_after_gone = 1;
    start_block();
    rest_percent = 100;

    // M1 S1 the receiver's one buffer is freed only by the GONE of the CANCEL in it
    x = order_message(key_of(13, 0, 0, 0));
    send(x);
    wait_answered(x);
    answers_paused = 1;
    y = order_message(key_of(13, 0, 1, 0));
    z = order_message(key_of(13, 0, 2, 0));
    send(y);
    send(z);
    cycles(20);
    install(58, CANCEL_ALL, scope_of(13, -1), action);
    cycles(20);
    answer_budget = 1;
    answers_paused = 0;
    wait_answered(y);
    gone_now(y);
    wait_left(y);
    forced_index.push_back(y.index);
    answer_budget = -1;
    wait_sweep_done(action, 2000);
    if (x.cancels != 1 || y.cancels != 1 || z.cancels != 1)
      fail($sformatf("M1: CANCELs for X, Y, Z were %0d %0d %0d, expected one each", x.cancels, y.cancels, z.cancels));
    else if (z.index != y.index)
      fail("bench: Z did not reuse Y's index");
    credit_cap = CREDIT_LIMIT;
    credit_after_gone = 0;
    wait_book_settled();

    // R1 order held on egress while its cancel-all starts
    for (int answer = 0; answer < 2; answer++) begin
      rest_percent = answer == 0 ? 100 : 0;
      egress_mode = EGRESS_HELD;
      held = order_message(key_of(8, 1, 2, 0));
      send(held);
      cycles(3);
      install(3 + answer, CANCEL_ALL, scope_of(8, -1), action);
      cycles(60);
      egress_mode = EGRESS_READY;
      wait_answered(held);
      wait_sweep_done(action);
      if (answer == 0 && held.cancels == 0)
        fail("R1: the held order was never cancelled");
    end
    rest_percent = 100;

    // R2 S1 a full window in scope, and the due store full
    answers_paused = 1;
    credit_mode = CREDIT_NONE;
    place_orders(key_of(10, 2, 2, 1), 30, placed);
    cycles(50);
    install(4, CANCEL_ALL, scope_of(10, -1), action);
    cycles(20);
    answers_paused = 0;
    cycles(80);
    answers_paused = 1;
    place_orders(key_of(11, 2, 2, 1), 10, placed);
    cycles(40);
    install(5, CANCEL_ALL, scope_of(11, -1), second);
    cycles(20);

    // event processing goes on with no credits
    answers_paused = 0;
    accepted_before = model.orders_accepted;
    for (int i = 0; i < 120; i++)
      send(order_message(key_of(12, i % 8, i % 16, i % 2)));
    cycles(400);
    if (model.orders_accepted - accepted_before < 100)
      fail("orders stopped flowing while the cancel port had no credits");
    if (action.ended || second.ended)
      fail("a sweep ended while its CANCELs had no credits");
    credit_mode = CREDIT_TRICKLE;
    trickle_period = 4;
    wait_sweep_done(action);
    wait_sweep_done(second);
    credit_mode = CREDIT_FULL;
    wait_book_settled();

    // R4 P3 pop and start in one cycle, with another context busy
    for (int delay = 0; delay < 14; delay++) begin
      answer_delay_min = delay;
      answer_delay_max = delay;
      install(60 + delay % 2, CANCEL_ALL, scope_of(120, 250), busy);
      order = order_message(key_of(12, 100 + delay, 5, 0));
      send(order);
      install(50 + delay % 4, CANCEL_ALL, scope_of(12, 100 + delay), action);
      wait_sweep_done(action);
      wait_sweep_done(busy);
      if (order.cancels != 1)
        fail($sformatf("R4: order answered %0d cycles after egress got %0d CANCELs, expected exactly one", delay,
                       order.cancels));
      cycles(5 + delay % 3);
    end
    answer_delay_min = 0;
    answer_delay_max = 2;

    // P2 GONE and REST of one index while a lane read of it may be in flight
    for (int offset = 0; offset < 6; offset++) begin
      x = order_message(key_of(15, 0, offset, 0));
      y = order_message(key_of(15, 1, offset, 0));
      index = take_from_bank(offset % 4);
      free_index[offset % 4].push_front(index);
      answers_paused = 1;
      send(x);
      send(y);
      cycles(20);
      forced_index.push_back(index);
      answer_budget = 1;
      install(56, CANCEL_ALL, scope_of(15, 0), action);
      cycles(offset);
      answers_paused = 0;
      wait_answered(x);
      gone_now(x);
      wait_left(x);
      forced_index.push_back(index);
      answer_budget = -1;
      wait_answered(y);
      install(57, CANCEL_ALL, scope_of(15, 1), second);
      wait_sweep_done(action);
      wait_sweep_done(second);
      if (y.cancels != 1 || x.cancels > 1)
        fail($sformatf("P2: order Y at index %0d got %0d CANCELs, X got %0d", index, y.cancels, x.cancels));
      cycles(10);
    end

    // The window check over each field, with orders that miss the scope in one field only. Each round fills 31
    // entries, so the window turns by one entry a round and every entry meets every kind of order.
    for (int round = 0; round < 6; round++) begin
      scope_t scope = scope_of(40, 40);
      Message exact[$];
      scope.side_mask = 2'b01;
      scope.group_mask = '0;
      scope.group_mask[40] = 1'b1;
      answers_paused = 1;
      for (int j = 0; j < 31; j++)
        case ((j + round) % 5)
          0: place_orders(key_of(40, 40, 40, 0), 1, exact);
          1: place_orders(key_of(41, 40, 40, 0), 1, placed);
          2: place_orders(key_of(40, 41, 40, 0), 1, placed);
          3: place_orders(key_of(40, 40, 41, 0), 1, placed);
          default: place_orders(key_of(40, 40, 40, 1), 1, placed);
        endcase
      cycles(20);
      install(46, CANCEL_ALL, scope, action);
      cycles(30);
      answers_paused = 0;
      wait_sweep_done(action);
      foreach (exact[i])
        if (exact[i].cancels != 1)
          fail($sformatf("order %h in the exact scope got %0d CANCELs", exact[i].handle, exact[i].cancels));
      wait_book_settled();
    end

    // A start's window check meets orders pushed around its INSTALL, outside the scope by their side alone. Nine
    // pushes a round turn the window's tail through every entry.
    for (int round = 0; round < 32; round++) begin
      scope_t scope = scope_of(47, -1);
      scope.side_mask = 2'b01;
      place_orders(key_of(47, 1, 1, 1), 6, placed);
      install(48, CANCEL_ALL, scope, action);
      place_orders(key_of(47, 1, 1, 1), 3, placed);
      wait_sweep_done(action);
      wait_book_settled();
      cycles(4);
    end

    // A due CANCEL names the cancel-all that marked the entry, although a later one has started since. A full
    // window of unmarked orders first clears the marks that earlier rounds left behind.
    for (int round = 0; round < 3; round++) begin
      place_orders(key_of(46, 1, 1, 0), 32, placed);
      wait_book_settled();
      answers_paused = 1;
      place_orders(key_of(44, 1, round, 0), 8 + 3 * round, placed);
      install(46, CANCEL_ALL, scope_of(44, -1), action);
      place_orders(key_of(45, 1, round, 1), 4, placed);
      install(47, CANCEL_ALL, scope_of(45, -1), second);
      cycles(40);
      answers_paused = 0;
      wait_sweep_done(action);
      wait_sweep_done(second);
      wait_book_settled();
    end
    drain();
  endtask

  // RUN: STATUS
  task automatic send_settled(Message message, int settle = 40);
    send(message);
    wait_accepted(message);
    cycles(settle);
  endtask

  task automatic inject(bit [1:0] kind, int index);
    Record bad = new();
    bad.kind = kind;
    bad.index = index;
    bad.injected = 1;
    injected_queue.push_back(bad);
    cycles(60);
  endtask

  task automatic run_status();
    Action blocker;
    Action sweep;
    Message placed[$];
    Message order;
    Message victim;
    int index;
    int words_before;
    watchdog_cycles = 9000;
    start_block();
    model.status_exact = 1;
    rest_percent = 100;

    // S3 R8 reports and refusals
    send_settled(config_message(0, 1));
    install(11, BLOCK_NEW, scope_of(1, 1), blocker);
    send_settled(install_message(11, BLOCK_NEW, scope_of(2, 2)));
    place_orders(key_of(7, 7, 7, 0), 40, placed);
    wait_book_settled();
    install(12, CANCEL_ALL, scope_of(7, -1), sweep);
    send_settled(release_message(12));
    send_settled(install_message(12, CANCEL_ALL, scope_of(7, -1)));
    send_settled(release_message(13));
    send_settled(config_message(0, 1));
    send_settled(config_message(1, 0));
    send_settled(config_message(0, 1));
    wait_sweep_done(sweep);

    // S3 each protocol error
    inject(RECORD_DONE, 0);
    inject(RECORD_REST, 0);

    bad_check_next = 1;
    order = order_message(key_of(9, 9, 9, 1));
    send(order);
    wait_answered(order);
    cycles(60);
    order = order_message(key_of(9, 9, 9, 0));
    send(order);
    wait_answered(order);
    cycles(20);
    install(15, CANCEL_ALL, scope_of(9, 9), sweep);
    wait_sweep_done(sweep);
    wait_book_settled();

    index = take_from_bank(2);
    free_index[2].push_back(index);
    inject(RECORD_GONE, index);

    victim = order_message(key_of(9, 8, 9, 1));
    send(victim);
    wait_answered(victim);
    replace_index = victim.index;
    order = order_message(key_of(9, 8, 9, 0));
    send(order);
    wait_answered(order);
    cycles(60);
    install(17, CANCEL_ALL, scope_of(9, 8), sweep);
    wait_sweep_done(sweep);
    if (order.cancels != 1 || victim.cancels != 0)
      fail("the order that replaced another in its shadow entry was not the one cancelled");
    wait_book_settled();

    // both bits in one CONFIG clear first
    send_settled(config_message(1, 1));
    send_settled(config_message(0, 1));

    // S3 a DONE in the same word after the records that empty the window
    for (int ahead = 1; ahead <= 2; ahead++) begin
      Record bad = new();
      bad.kind = RECORD_DONE;
      bad.index = ahead;
      bad.injected = 1;
      answers_paused = 1;
      place_orders(key_of(9, 7, 7, ahead), ahead, placed);
      cycles(30);
      trailing_queue.push_back(bad);
      pack_limit = ahead;
      answers_paused = 0;
      wait_book_settled();
      cycles(60);
      if (trailing_queue.size() != 0)
        fail("bench: the DONE behind the window's last records was never sent");
      pack_limit = 3;
      send_settled(config_message(0, 1));
      send_settled(config_message(1, 0));
    end

    // STATUS ahead of waiting CANCELs, and status_lost
    place_orders(key_of(8, 8, 8, 0), 45, placed);
    wait_book_settled();
    credit_mode = CREDIT_NONE;
    install(16, CANCEL_ALL, scope_of(8, -1), sweep);
    cycles(400);
    if (credits_outstanding != 0)
      fail($sformatf("%0d credits left unused while CANCELs were waiting", credits_outstanding));
    model.status_exact = 0;
    send(install_message(11, BLOCK_NEW, scope_of(3, 3)));
    send(install_message(11, CANCEL_ALL, scope_of(3, 3)));
    cycles(30);
    words_before = cancel_log.size();
    credit_mode = CREDIT_COUNTED;
    credits_to_grant = 1;
    cycles(20);
    if (cancel_log.size() != words_before + 1 || cancel_log[words_before][63:62] != WORD_STATUS)
      fail("the STATUS word did not go ahead of the waiting CANCELs");
    else if (cancel_log[words_before][19:16] != 4'b1001)
      fail($sformatf("the held STATUS word carries sticky bits %b, expected 1001", cancel_log[words_before][19:16]));
    credit_mode = CREDIT_FULL;
    wait_sweep_done(sweep);
    model.sticky |= STICKY_LOST;
    model.status_exact = 1;
    send_settled(config_message(0, 1));
    send_settled(config_message(1, 0));
    send(release_message(11));
    model.status_exact = 0;
    drain();
  endtask

  // RUN: CREDITS
  // With no credits, a first cancel-all leaves its due CANCELs in the due store, and a second finds one mark more
  // in the window than the store can take. It must wait until its first order rests unmarked, while later
  // orders keep the window full, and end once the window has drained with no order behind it.
  task automatic due_limit(int marks, int offset);
    Message placed[$];
    Message covered[$];
    Action first;
    Action second;
    int stored = 33 - marks;
    answers_paused = 1;
    place_orders(key_of(25, 1, 1, 0), stored, placed);
    cycles(20);
    install(36, CANCEL_ALL, scope_of(25, -1), first);
    cycles(20);
    answers_paused = 0;
    wait_book_settled();
    answers_paused = 1;
    place_orders(key_of(26, 2, 2, 1), marks, covered);
    install(37, CANCEL_ALL, scope_of(26, -1), second);
    place_orders(key_of(27, 3, 3, 0), 32 - marks, placed);
    cycles(40 + offset);
    answers_paused = 0;
    wait_book_settled();
    cycles(20);
    credit_mode = CREDIT_COUNTED;
    credits_to_grant = stored + marks + 2;
    wait_sweep_done(first, 1000);
    wait_sweep_done(second, 1000);
    foreach (covered[i])
      if (covered[i].cancels != 1)
        fail($sformatf("due limit: order %h got %0d CANCELs", covered[i].handle, covered[i].cancels));
    cycles(20);
    credit_mode = CREDIT_NONE;
    if (credits_outstanding != 0)
      fail($sformatf("due limit: %0d credits left after the expected words", credits_outstanding));
  endtask

  // A marked entry still in the window holds its room in the due store. Each round pushes 33 orders, so the entry
  // held back sits one window position further on in every round.
  task automatic due_held_entry();
    Message first[$];
    Message second[$];
    Action early;
    Action late;
    answers_paused = 1;
    place_orders(key_of(70, 1, 1, 0), 19, first);
    cycles(20);
    install(38, CANCEL_ALL, scope_of(70, -1), early);
    cycles(20);
    answer_budget = 18;
    answers_paused = 0;
    wait_answered(first[17]);
    cycles(20);
    place_orders(key_of(71, 2, 2, 1), 14, second);
    install(39, CANCEL_ALL, scope_of(71, -1), late);
    cycles(40);
    answer_budget = -1;
    wait_book_settled();
    cycles(20);
    credit_mode = CREDIT_COUNTED;
    credits_to_grant = 35;
    wait_sweep_done(early, 1000);
    wait_sweep_done(late, 1000);
    foreach (first[i])
      if (first[i].cancels != 1)
        fail($sformatf("held entry: order %h of the first cancel-all got %0d CANCELs", first[i].handle,
                       first[i].cancels));
    foreach (second[i])
      if (second[i].cancels != 1)
        fail($sformatf("held entry: order %h of the second cancel-all got %0d CANCELs", second[i].handle,
                       second[i].cancels));
    cycles(20);
    credit_mode = CREDIT_NONE;
    if (credits_outstanding != 0)
      fail($sformatf("held entry: %0d credits left after the expected words", credits_outstanding));
  endtask

  task automatic run_credits();
    Message placed[$];
    Action sweeps[2];
    Action sweep;
    Action earlier;
    Action later;
    Message covered;
    int words_before;
    int granted_before;
    longint accepted_before;
    longint given_edge;
    watchdog_cycles = 32000;
    credit_mode = CREDIT_NONE;
    start_block();
    rest_percent = 100;
    book_target = 0;

    // S1 the due store one entry short of a start, against a full window
    for (int attempt = 0; attempt < 6; attempt++)
      due_limit(29 + attempt % 3, attempt);

    // P4 a CANCEL queued for an earlier cancel-all also covers a later one
    words_before = cancel_words;
    covered = order_message(key_of(17, 2, 2, 0));
    send(covered);
    wait_answered(covered);
    install(33, CANCEL_ALL, scope_of(17, -1), earlier);
    cycles(300);
    install(34, CANCEL_ALL, scope_of(17, 2), later);
    place_orders(key_of(1, 1, 1, 0), 60, placed);
    place_orders(key_of(2, 2, 2, 1), 60, placed);
    wait_book_settled();
    rest_percent = 60;
    install(30, CANCEL_ALL, scope_of(1, -1), sweeps[0]);
    install(31, CANCEL_ALL, scope_of(-1, 2), sweeps[1]);

    // R2 S1 zero credits for a long time while events go on
    accepted_before = model.orders_accepted;
    set_random_traffic(0, 0, 0, 6);
    traffic_on = 1;
    cycles(2000);
    if (cancel_words != words_before)
      fail($sformatf("%0d cancel words left with no credit granted", cancel_words - words_before));
    if (model.orders_accepted - accepted_before < 1200)
      fail("orders stopped flowing while the cancel port had no credits");
    traffic_on = 0;
    wait_book_settled();

    // single credits, spent no earlier than three cycles on
    credit_mode = CREDIT_COUNTED;
    for (int i = 0; i < 8; i++) begin
      words_before = cancel_words;
      credits_to_grant = 1;
      cycles(1);
      given_edge = edge_count;
      cycles(20);
      if (cancel_words != words_before + 1)
        fail($sformatf("one credit gave %0d words", cancel_words - words_before));
      else if (last_word_edge - given_edge < 3)
        fail($sformatf("a credit given in cycle %0d was spent in cycle %0d", given_edge + 1, last_word_edge + 1));
    end

    // trickle, with credits given in the cycles that words are sent
    traffic_on = 1;
    credit_mode = CREDIT_TRICKLE;
    trickle_period = 30;
    words_before = cancel_words;
    granted_before = credits_granted;
    cycles(1200);
    if (cancel_words - words_before < credits_granted - granted_before - 1)
      fail($sformatf("%0d credits granted in the trickle but only %0d words sent", credits_granted - granted_before,
                     cancel_words - words_before));
    credit_mode = CREDIT_RANDOM;
    credit_percent = 20;
    cycles(300);
    traffic_on = 0;
    credit_mode = CREDIT_FULL;
    wait_sweep_done(sweeps[0]);
    wait_sweep_done(sweeps[1]);
    wait_sweep_done(earlier);
    wait_sweep_done(later);
    if (covered.cancels != 1)
      fail($sformatf("P4: the order in both scopes got %0d CANCELs", covered.cancels));
    wait_book_settled();

    // credit count at 31, with surplus credits dropped
    credit_mode = CREDIT_NONE;
    cycles(100);
    rest_percent = 100;
    place_orders(key_of(3, 1, 1, 0), 70, placed);
    wait_book_settled();
    if (credits_outstanding != CREDIT_LIMIT)
      fail($sformatf("bench: %0d credits outstanding before the surplus", credits_outstanding));
    overgrant = 1;
    credits_to_grant = 12;
    cycles(20);
    overgrant = 0;
    words_before = cancel_words;
    install(32, CANCEL_ALL, scope_of(3, -1), sweep);
    cycles(500);
    if (cancel_words - words_before != CREDIT_LIMIT)
      fail($sformatf("the block sent %0d words on a full credit count, expected %0d", cancel_words - words_before,
                     CREDIT_LIMIT));
    credit_mode = CREDIT_FULL;
    wait_sweep_done(sweep);
    wait_book_settled();

    // S1 a marked entry of an earlier start, still in the window, at every window position. The order-state
    // reset leaves the block with no credit.
    credit_mode = CREDIT_NONE;
    reset_block(0, 1);
    for (int round = 0; round < 32; round++)
      due_held_entry();
    drain();
  endtask

  // RUN: EVENT BANKS
  task automatic run_event_banks();
    Message placed[$];
    Action sweep;
    int policies[3] = '{BANKS_ONE, BANKS_PAIRS, BANKS_ONE};
    watchdog_cycles = 20000;
    start_block();
    rest_percent = 100;
    protected_firm = 20;
    place_orders(key_of(20, 1, 1, 0), 200, placed);
    wait_book_settled();

    // S5 R6 REST streams that hold one lane
    for (int round = 0; round < 3; round++) begin
      bank_policy = policies[round];
      fixed_bank = round;
      book_target = 160;
      for (int i = 0; i < 900; i++)
        send(order_message(key_of(21 + round, i % 8, i % 16, i % 2)));
      cycles(150);
      install_timed(8 + round, scope_of(20, -1), sweep);
      wait_sweep_done(sweep, 2000);
      check_sweep_bound(sweep, SWEEP_LOADED_CYCLES, round == 1 ? "bank pairs" : "one bank");
      wait_book_settled();
      bank_policy = BANKS_ROTATE;
      place_orders(key_of(20, 2, 2, 1), 60, placed);
      wait_book_settled();
    end

    // R5 a REST that waits for its bank, ahead of a NONE record and a DONE
    bank_policy = BANKS_ONE;
    fixed_bank = 0;
    pack_random = 1;
    pack_limit = 2;
    none_percent = 100;
    rest_percent = 50;
    install_timed(13, scope_of(20, -1), sweep);
    for (int i = 0; i < 400; i++)
      send(order_message(key_of(24, i % 8, i % 16, i % 2)));
    wait_sweep_done(sweep, 2000);
    check_sweep_bound(sweep, SWEEP_LOADED_CYCLES, "stalled REST before NONE");
    wait_book_settled();
    bank_policy = BANKS_ROTATE;
    pack_random = 0;
    pack_limit = 3;
    rest_percent = 100;
    place_orders(key_of(20, 3, 3, 0), 60, placed);
    wait_book_settled();

    // no event writes
    install_timed(12, scope_of(20, -1), sweep);
    wait_sweep_done(sweep, 1000);
    check_sweep_bound(sweep, SWEEP_QUIET_CYCLES, "no REST");
    wait_book_settled();

    // R2 R6 DENSE SHADOW
    // 1,020 orders rest on rotating banks, so nearly every lane read finds a valid entry, and one in 64,
    // then one in 16, is in scope. The order-state block holds back the GONEs of the cancelled orders,
    // so no event arrives during the walk and each CANCEL may add only its own cycle to the bound.
    book_target = 0;
    protected_firm = -1;
    for (int round = 0; round < 2; round++) begin
      int spacing = round == 0 ? 64 : 16;
      Message covered[$];
      Message others[$];
      book_clear();
      wait_book_settled();
      for (int i = 0; i < 1020; i++)
        if (i % spacing == 0)
          place_orders(key_of(30 + round, i % 8, i % 16, i % 2), 1, covered);
        else
          place_orders(key_of(32, i % 8, i % 16, i % 2), 1, others);
      wait_book_settled();
      hold_cancelled = 1;
      install_timed(14 + round, scope_of(30 + round, -1), sweep);
      wait_sweep_done(sweep, 1000);
      check_sweep_bound(sweep, SWEEP_QUIET_CYCLES, $sformatf("dense shadow, %0d in scope", covered.size()));
      foreach (covered[i])
        if (covered[i].cancels != 1)
          fail($sformatf("dense shadow: order %h at index %0d got %0d CANCELs", covered[i].handle, covered[i].index,
                         covered[i].cancels));
      release_held();
      wait_book_settled();
    end
    drain();
  endtask

  // WATCHDOG
  initial begin
    longint limit;
    @(core_tick);
    limit = watchdog_cycles;
    while (edge_count < limit) begin
      @(core_tick);
      limit = watchdog_cycles;
    end
    fail($sformatf("watchdog: the run did not end within %0d cycles", limit));
    finish_run();
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    trace = $test$plusargs("trace");
    watch_required = $test$plusargs("watch");
    rng = new(seed);
    field_rng = new(seed + 1000);
    model = new();
    handle_salt = rng.next();
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(0.05 + 0.001 * rng.below(1200));
        forever #(os_period / 2.0) os_clk = ~os_clk;
      end
    join_none
    $display("RUN test=%s seed=%0d core_period=%0.6f ns", test_name, seed, core_period);
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "random_mix": run_random_mix();
      "core_reset": run_core_reset();
      "os_reset": run_os_reset();
      "both_resets": run_both_resets();
      "install_burst": run_install_burst();
      "sweep_races": run_sweep_races();
      "window_races": run_window_races();
      "status": run_status();
      "credits": run_credits();
      "event_banks": run_event_banks();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

