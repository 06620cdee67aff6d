-- SIZES
const
  SLOTS: 2;
  ORDERS: 2;
  ROWS: 2;             -- table rows, one per key
  WINDOW_ENTRIES: 2;
  BANKS: 2;            -- one shadow row per bank
  CONTEXTS: 2;
  DUE_ENTRIES: 2;
  LANE_ENTRIES: 2;
  CREDITS: 1;
  INSTALLS: 2;         -- ingress budget, cut from an open stream to keep the run short
  RELEASES: 1;

-- TYPES
type
  slot_t: 0..SLOTS-1;
  order_t: 0..ORDERS-1;
  key_t: 0..ROWS-1;
  scope_t: 1..3;       -- bit k covers key k
  bank_t: 0..BANKS-1;
  context_t: 0..CONTEXTS-1;
  hits_t: array[slot_t] of boolean;

  slot_state_t: enum { FREE, BLOCKING, WAITING, SWEEPING };
  message_kind_t: enum { NEW, INSTALL, RELEASE };
  life_t: enum { UNUSED, PENDING, RESTING, DEAD };
  event_kind_t: enum { REST, DONE, GONE };

  stage_t: record
    full: boolean;
    kind: message_kind_t;
    order: order_t;
    slot: slot_t;
    blocking: boolean;
    scope: scope_t;
    active: hits_t;      -- masks sampled at L1
    compiling: hits_t;
    compare: hits_t;
    word: hits_t;        -- table read data at L2
    expected: hits_t;    -- checker: actions ahead of the order at L1
    reject: boolean;
    verdict: slot_t;
  end;

  window_entry_t: record
    order: order_t;
    due: boolean;
    due_slot: slot_t;
  end;

  event_t: record
    full: boolean;
    kind: event_kind_t;
    bank: bank_t;
    order: order_t;
  end;

  read_t: record
    full: boolean;
    order: order_t;          -- bank data captured at issue
    contexts: array[context_t] of boolean;
    match: array[context_t] of boolean;
  end;

  word_t: record
    order: order_t;
    bank: bank_t;
    slot: slot_t;
  end;

  context_state_t: record
    busy: boolean;
    slot: slot_t;
    ahead: 0..WINDOW_ENTRIES;
    read: array[bank_t] of boolean;
  end;

-- STATE
var
  slot_state: array[slot_t] of slot_state_t;
  slot_scope: array[slot_t] of scope_t;
  eligible: array[slot_t] of boolean;   -- INSTALL has reached egress
  compiling: array[slot_t] of boolean;
  rows_written: array[slot_t] of 0..ROWS;
  table: array[key_t] of hits_t;
  walk_row: key_t;

  l0, l1, l2, l3: stage_t;

  window: array[0..WINDOW_ENTRIES-1] of window_entry_t;
  window_count: 0..WINDOW_ENTRIES;
  event: event_t;

  shadow_valid: array[bank_t] of boolean;
  shadow_sent: array[bank_t] of boolean;
  shadow_data: array[bank_t] of order_t;
  lane_denied: array[bank_t] of boolean;
  read1, read2: array[bank_t] of read_t;
  context: array[context_t] of context_state_t;

  due_store: array[0..DUE_ENTRIES-1] of word_t;
  due_count: 0..DUE_ENTRIES;
  lane_queue: array[0..LANE_ENTRIES-1] of word_t;
  lane_count: 0..LANE_ENTRIES;
  credits: 0..CREDITS;

  next_order: 0..ORDERS;
  installs_left: 0..INSTALLS;
  releases_left: 0..RELEASES;

-- order-state block's view and checker state
  life: array[order_t] of life_t;
  rest_bank: array[order_t] of bank_t;
  egressed: 0..ORDERS;     -- orders seen by the order-state block
  reported: 0..ORDERS;     -- of those, answered by REST or DONE
  egress_order: array[order_t] of order_t;
  owed: array[order_t] of hits_t;
  cancel_queued: array[order_t] of boolean;

-- HELPERS
function covers(scope: scope_t; key: key_t): boolean;
begin
  return scope = 3 | scope = key + 1;
end;

function order_key(o: order_t): key_t;
begin
  return o % ROWS;
end;

function window_credits_used(): 0..WINDOW_ENTRIES + 4;
var used: 0..WINDOW_ENTRIES + 4;
begin
  used := window_count;
  if l0.full & l0.kind = NEW then used := used + 1; end;
  if l1.full & l1.kind = NEW then used := used + 1; end;
  if l2.full & l2.kind = NEW then used := used + 1; end;
  if l3.full & l3.kind = NEW then used := used + 1; end;
  return used;
end;

function reads_in_flight(): 0..2*BANKS;
var count: 0..2*BANKS;
begin
  count := 0;
  for b: bank_t do
    if read1[b].full then count := count + 1; end;
    if read2[b].full then count := count + 1; end;
  end;
  return count;
end;

function context_needs(b: bank_t): boolean;
begin
  return exists c: context_t do context[c].busy & !context[c].read[b] end;
end;

function sweep_finished(c: context_t): boolean;
begin
  return context[c].busy & context[c].ahead = 0 & due_count = 0 & lane_count = 0
       & reads_in_flight() = 0 & forall b: bank_t do context[c].read[b] end;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.full := false;
end;

procedure queue_cancel(o: order_t; b: bank_t; s: slot_t; due: boolean);
var word: word_t;
begin
  assert !cancel_queued[o] "second CANCEL for one resting order";
  cancel_queued[o] := true;
  word.order := o;
  word.bank := b;
  word.slot := s;
  if due then
    assert due_count < DUE_ENTRIES "due store overflow";
    due_store[due_count] := word;
    due_count := due_count + 1;
  else
    assert lane_count < LANE_ENTRIES "lane queue overflow";
    lane_queue[lane_count] := word;
    lane_count := lane_count + 1;
  end;
end;

procedure receive_cancel(word: word_t);
begin
  assert life[word.order] != PENDING "CANCEL before the order rests";
  if life[word.order] = RESTING then
    assert rest_bank[word.order] = word.bank "CANCEL with a wrong index";
    for s: slot_t do owed[word.order][s] := false; end;
  end;
end;

-- CYCLE
-- Inputs: the ingress message (0 none, 1 NEW, 2..7 INSTALL cancel-all, 8..9 INSTALL block-new of every
-- key, 10..11 RELEASE), the order-state block's report (0 none, 1 DONE, 2..3 REST to a bank, 4..5 GONE
-- of a bank) and one credit pulse.
ruleset message: 0..11; report: 0..5; credit_pulse: boolean do
rule "cycle"
  (message != 1 | (next_order < ORDERS & window_credits_used() < WINDOW_ENTRIES))
  & (message < 2 | message > 9 | installs_left > 0)
  & (message < 10 | releases_left > 0)
  & (report = 0 | !event.full)
  & (report != 1 & report != 2 & report != 3 | reported < egressed)
  & (report != 2 | !exists o: order_t do life[o] = RESTING & rest_bank[o] = 0 end)
  & (report != 3 | !exists o: order_t do life[o] = RESTING & rest_bank[o] = 1 end)
  & (report != 4 | exists o: order_t do life[o] = RESTING & rest_bank[o] = 0 end)
  & (report != 5 | exists o: order_t do life[o] = RESTING & rest_bank[o] = 1 end)
  & (!credit_pulse | credits < CREDITS)
==>
var incoming: stage_t;
    head: event_t;
    popped: boolean;
    written: boolean;
    grant: array[bank_t] of boolean;
    room: 0..LANE_ENTRIES;
    hit: boolean;
    hit_slot: slot_t;
    marks, marked: 0..WINDOW_ENTRIES;
    starter: slot_t;
    start: boolean;
    o: order_t;
    sent: boolean;
begin
  -- ORDER-STATE BLOCK
  if report = 1 then
    o := egress_order[reported];
    reported := reported + 1;
    event.full := true; event.kind := DONE; event.bank := 0; event.order := o;
    life[o] := DEAD;
    for s: slot_t do owed[o][s] := false; end;
  elsif report = 2 | report = 3 then
    o := egress_order[reported];
    reported := reported + 1;
    event.full := true; event.kind := REST; event.bank := report - 2; event.order := o;
    life[o] := RESTING;
    rest_bank[o] := report - 2;
  elsif report = 4 | report = 5 then
    for p: order_t do
      if life[p] = RESTING & rest_bank[p] = report - 4 then o := p; end;
    end;
    event.full := true; event.kind := GONE; event.bank := report - 4; event.order := o;
    life[o] := DEAD;
    undefine rest_bank[o];
    for s: slot_t do owed[o][s] := false; end;
  end;

  if credit_pulse then
    credits := credits + 1;
  end;

  -- CANCEL PORT
  -- The port sends at most one word a cycle, due CANCELs first.
  sent := false;
  if credits > 0 & due_count > 0 then
    receive_cancel(due_store[0]);
    for i: 0..DUE_ENTRIES-1 do if i < DUE_ENTRIES-1 then due_store[i] := due_store[i+1]; end; end;
    undefine due_store[DUE_ENTRIES-1];
    due_count := due_count - 1;
    credits := credits - 1;
    sent := true;
  elsif credits > 0 & lane_count > 0 then
    receive_cancel(lane_queue[0]);
    for i: 0..LANE_ENTRIES-1 do if i < LANE_ENTRIES-1 then lane_queue[i] := lane_queue[i+1]; end; end;
    undefine lane_queue[LANE_ENTRIES-1];
    lane_count := lane_count - 1;
    credits := credits - 1;
    sent := true;
  end;

  -- The slot's active bit clears in the cycle in which SWEEP_DONE is presented.
  for c: context_t do
    if !sent & credits > 0 & sweep_finished(c) then
      for p: order_t do
        assert life[p] = UNUSED | !owed[p][context[c].slot] "SWEEP_DONE before a covered order got its CANCEL";
      end;
      slot_state[context[c].slot] := FREE;
      undefine slot_scope[context[c].slot];
      eligible[context[c].slot] := false;
      undefine context[c];
      context[c].busy := false;
      credits := credits - 1;
      sent := true;
    end;
  end;

  -- LANE JUDGE
  -- Valid and cancel-sent are flops read at the judge, so a due mark written after the read issued is seen.
  for b: bank_t do
    if read2[b].full then
      hit := false;
      for c: context_t do
        if read2[b].match[c] then
          if !hit then
            hit_slot := context[c].slot;
          elsif context[c].slot < hit_slot then
            hit_slot := context[c].slot;
          end;
          hit := true;
        end;
      end;
      if hit & shadow_valid[b] & !shadow_sent[b] then
        shadow_sent[b] := true;
        queue_cancel(read2[b].order, b, hit_slot, false);
      end;
    end;
    read2[b] := read1[b];
    if read1[b].full then
      for c: context_t do
        read2[b].match[c] := read1[b].contexts[c] & !isundefined(read1[b].order)
                           & covers(slot_scope[context[c].slot], order_key(read1[b].order));
      end;
    end;
    undefine read1[b];
    read1[b].full := false;
  end;

  -- BANK ARBITRATION
  -- A write goes first, except to a lane denied in the previous cycle.
  head := event;
  written := false;
  room := LANE_ENTRIES - lane_count - reads_in_flight();
  for b: bank_t do
    grant[b] := false;
    if context_needs(b) & room > 0 then
      if head.full & head.kind = REST & head.bank = b & !lane_denied[b] then
        lane_denied[b] := true;
      else
        grant[b] := true;
        lane_denied[b] := false;
        room := room - 1;
      end;
    else
      lane_denied[b] := false;
    end;
  end;

  -- CONTEXT START
  -- The window check sees the window before this cycle's pop, and a popped entry carries its new mark.
  start := false;
  for s: slot_t do
    if !start & slot_state[s] = WAITING & eligible[s] & exists c: context_t do !context[c].busy end then
      marks := 0;
      marked := 0;
      for i: 0..WINDOW_ENTRIES-1 do
        if i < window_count then
          if window[i].due then
            marked := marked + 1;
          elsif covers(slot_scope[s], order_key(window[i].order)) then
            marks := marks + 1;
          end;
        end;
      end;
      if marked + due_count + marks <= DUE_ENTRIES then
        start := true;
        starter := s;
      end;
    end;
  end;

  if start then
    for i: 0..WINDOW_ENTRIES-1 do
      if i < window_count then
        if covers(slot_scope[starter], order_key(window[i].order)) then
          if !window[i].due then
            window[i].due_slot := starter;
          elsif starter < window[i].due_slot then
            window[i].due_slot := starter;
          end;
          window[i].due := true;
        end;
      end;
    end;
    for p: order_t do
      if (life[p] = PENDING | life[p] = RESTING) & !cancel_queued[p] & covers(slot_scope[starter], order_key(p)) then
        owed[p][starter] := true;
      end;
    end;
    slot_state[starter] := SWEEPING;
  end;

  -- LANE ISSUE
  -- A read counts for the contexts already running when it issues, never for one starting now.
  for b: bank_t do
    if grant[b] then
      read1[b].full := true;
      if !isundefined(shadow_data[b]) then
        read1[b].order := shadow_data[b];
      end;
      for c: context_t do
        read1[b].contexts[c] := context[c].busy & !context[c].read[b];
        undefine read1[b].match[c];
        if context[c].busy then context[c].read[b] := true; end;
      end;
    end;
  end;

  -- EVENT PROCESSING
  popped := false;
  if head.full then
    switch head.kind
      case REST:
        if !grant[head.bank] then
          assert window_count > 0 "REST with an empty window";
          assert window[0].order = head.order "REST check bits";
          assert !shadow_valid[head.bank] "REST into a valid index";
          shadow_valid[head.bank] := true;
          shadow_data[head.bank] := head.order;
          shadow_sent[head.bank] := window[0].due;
          if window[0].due then
            queue_cancel(head.order, head.bank, window[0].due_slot, true);
          end;
          -- a write drops the judgement of a read of the same row still in flight
          if read2[head.bank].full then
            for c: context_t do read2[head.bank].match[c] := false; end;
          end;
          popped := true;
          written := true;
        end;
      case DONE:
        assert window_count > 0 "DONE with an empty window";
        assert window[0].order = head.order "DONE check bits";
        popped := true;
        written := true;
      case GONE:
        assert shadow_valid[head.bank] "GONE of an index that is not valid";
        assert shadow_data[head.bank] = head.order "GONE of another order";
        shadow_valid[head.bank] := false;
        shadow_sent[head.bank] := false;
        written := true;
    end;
  end;
  if written then
    undefine event;
    event.full := false;
  end;

  if popped then
    for i: 0..WINDOW_ENTRIES-1 do if i < WINDOW_ENTRIES-1 then window[i] := window[i+1]; end; end;
    undefine window[WINDOW_ENTRIES-1];
    window_count := window_count - 1;
    for c: context_t do
      if context[c].busy & context[c].ahead > 0 then
        context[c].ahead := context[c].ahead - 1;
      end;
    end;
  end;

  if start then
    for c: context_t do
      if start & !context[c].busy then
        context[c].busy := true;
        context[c].slot := starter;
        context[c].ahead := window_count;
        for b: bank_t do context[c].read[b] := false; end;
        start := false;
      end;
    end;
  end;

  -- L3 TO EGRESS
  if l3.full then
    switch l3.kind
      case NEW:
        if !l3.reject then
          window[window_count].order := l3.order;
          window[window_count].due := false;
          window_count := window_count + 1;
          egress_order[egressed] := l3.order;
          egressed := egressed + 1;
          life[l3.order] := PENDING;
          cancel_queued[l3.order] := false;
          for s: slot_t do owed[l3.order][s] := false; end;
        end;
      case INSTALL:
        if slot_state[l3.slot] = WAITING then
          eligible[l3.slot] := true;
        end;
      case RELEASE:
    end;
  end;

  -- L2 TO L3: AND AND PRIORITY PICK
  l3 := l2;
  if l2.full & l2.kind = NEW then
    l3.reject := false;
    for s: slot_t do
      if l2.active[s] & (l2.compiling[s] ? l2.compare[s] : l2.word[s]) & !l3.reject then
        l3.reject := true;
        l3.verdict := s;
      end;
    end;
    hit := false;
    for s: slot_t do
      if l2.expected[s] & !hit then
        hit := true;
        assert l3.reject & l3.verdict = s "verdict misses an action ahead of the order";
      end;
    end;
    assert hit | !l3.reject "verdict names an action not ahead of the order";
  end;

  -- L1 TO L2: TABLE READ
  -- Read before write: a row written in this cycle returns its old word.
  l2 := l1;
  if l1.full & l1.kind = NEW then
    l2.word := table[order_key(l1.order)];
  end;

  -- COMPILE WALK
  if exists s: slot_t do compiling[s] end then
    for s: slot_t do
      if compiling[s] then
        table[walk_row][s] := covers(slot_scope[s], walk_row);
        rows_written[s] := rows_written[s] + 1;
        if rows_written[s] = ROWS then
          compiling[s] := false;
          rows_written[s] := 0;
        end;
      end;
    end;
    walk_row := (walk_row + 1) % ROWS;
  end;

  -- L0 TO L1: EFFECTIVE POINT
  l1 := l0;
  if l0.full then
    switch l0.kind
      case NEW:
        for s: slot_t do
          l1.active[s] := slot_state[s] != FREE;
          l1.compiling[s] := compiling[s];
          l1.compare[s] := slot_state[s] != FREE & covers(slot_scope[s], order_key(l0.order));
          l1.expected[s] := slot_state[s] != FREE & covers(slot_scope[s], order_key(l0.order));
        end;
      case INSTALL:
        if slot_state[l0.slot] = FREE then
          slot_state[l0.slot] := l0.blocking ? BLOCKING : WAITING;
          slot_scope[l0.slot] := l0.scope;
          compiling[l0.slot] := true;
          rows_written[l0.slot] := 0;
        end;
      case RELEASE:
        if slot_state[l0.slot] = BLOCKING then
          slot_state[l0.slot] := FREE;
          undefine slot_scope[l0.slot];
          compiling[l0.slot] := false;
          rows_written[l0.slot] := 0;
        end;
    end;
  end;

  -- INGRESS TO L0
  clear_stage(incoming);
  if message = 1 then
    incoming.full := true;
    incoming.kind := NEW;
    incoming.order := next_order;
    next_order := next_order + 1;
  elsif message >= 2 & message <= 9 then
    incoming.full := true;
    incoming.kind := INSTALL;
    incoming.slot := (message - 2) % SLOTS;
    incoming.blocking := message >= 8;
    incoming.scope := message >= 8 ? 3 : (message - 2) / SLOTS + 1;
    installs_left := installs_left - 1;
  elsif message >= 10 then
    incoming.full := true;
    incoming.kind := RELEASE;
    incoming.slot := message - 10;
    releases_left := releases_left - 1;
  end;
  l0 := incoming;
end;
end;

-- RESET STATE
startstate
begin
  undefine slot_scope;
  undefine window;
  undefine shadow_data;
  undefine read1;
  undefine read2;
  undefine context;
  undefine due_store;
  undefine lane_queue;
  undefine rest_bank;
  undefine egress_order;
  undefine owed;

  for s: slot_t do
    slot_state[s] := FREE;
    eligible[s] := false;
    compiling[s] := false;
    rows_written[s] := 0;
  end;
  for r: key_t do
    for s: slot_t do table[r][s] := false; end;
  end;
  walk_row := 0;
  clear_stage(l0);
  clear_stage(l1);
  clear_stage(l2);
  clear_stage(l3);
  window_count := 0;
  undefine event;
  event.full := false;
  for b: bank_t do
    shadow_valid[b] := false;
    shadow_sent[b] := false;
    lane_denied[b] := false;
    read1[b].full := false;
    read2[b].full := false;
  end;
  for c: context_t do context[c].busy := false; end;
  due_count := 0;
  lane_count := 0;
  credits := 0;
  next_order := 0;
  installs_left := INSTALLS;
  releases_left := RELEASES;
  for o: order_t do
    life[o] := UNUSED;
    cancel_queued[o] := false;
  end;
  egressed := 0;
  reported := 0;
end;

-- OWNERSHIP
invariant "a slot has at most one context"
  forall c: context_t do forall d: context_t do
    (c != d & context[c].busy & context[d].busy) -> context[c].slot != context[d].slot
  end end;

invariant "a context holds a sweeping slot"
  forall c: context_t do context[c].busy -> slot_state[context[c].slot] = SWEEPING end;

invariant "a sweeping slot has a context"
  forall s: slot_t do slot_state[s] = SWEEPING -> exists c: context_t do context[c].busy & context[c].slot = s end end;

invariant "window credits bound the window"
  window_credits_used() <= WINDOW_ENTRIES;
