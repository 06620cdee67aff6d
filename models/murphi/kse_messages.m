-- SIZES
const
  SLOTS: 2;
  ORDERS: 3;
  KEYS: 2;
  WINDOW_ENTRIES: 2;
  SHADOW_ENTRIES: 2;   -- one per bank
  CONTEXTS: 2;
  DUE_ENTRIES: 2;
  LANE_ENTRIES: 1;
  EVENT_DEPTH: 1;
  CREDITS: 1;
  INSTALLS: 2;   -- ingress budget, cut from an open stream to keep the run short
  RELEASES: 1;

-- TYPES
type
  slot_t: 0..SLOTS-1;
  order_t: 0..ORDERS-1;
  key_t: 0..KEYS-1;
  scope_t: 1..3;   -- bit k covers key k
  entry_t: 0..SHADOW_ENTRIES-1;
  context_t: 0..CONTEXTS-1;

  slot_state_t: enum { FREE, BLOCKING, WAITING, SWEEPING };
  life_t: enum { UNUSED, PENDING, RESTING, DEAD };
  record_kind_t: enum { REST, DONE, GONE };
  word_kind_t: enum { CANCEL, SWEEP_DONE, STATUS };

  window_entry_t: record
    order: order_t;
    delivered: boolean;   -- egress word taken by the order-state block
    due: boolean;
    due_slot: slot_t;
  end;

  event_t: record
    kind: record_kind_t;
    entry: entry_t;
    order: order_t;       -- stands for the check bits
  end;

  shadow_t: record
    valid: boolean;
    sent: boolean;
    order: order_t;
  end;

  word_t: record
    kind: word_kind_t;
    order: order_t;
    entry: entry_t;
    slot: slot_t;
  end;

  context_state_t: record
    busy: boolean;
    slot: slot_t;
    ahead: 0..WINDOW_ENTRIES;   -- window entries still ahead of the recorded tail
    read: array[entry_t] of boolean;
  end;

-- STATE
var
  slot_state: array[slot_t] of slot_state_t;
  slot_scope: array[slot_t] of scope_t;
  status_pending: boolean;
  installs_left: 0..INSTALLS;
  releases_left: 0..RELEASES;

  window: array[0..WINDOW_ENTRIES-1] of window_entry_t;
  window_count: 0..WINDOW_ENTRIES;

  events: array[0..EVENT_DEPTH-1] of event_t;
  event_count: 0..EVENT_DEPTH;

  shadow: array[entry_t] of shadow_t;
  context: array[context_t] of context_state_t;

  due_store: array[0..DUE_ENTRIES-1] of word_t;
  due_count: 0..DUE_ENTRIES;
  lane_queue: array[0..LANE_ENTRIES-1] of word_t;
  lane_count: 0..LANE_ENTRIES;
  credits: 0..CREDITS;

  receiver: array[0..CREDITS-1] of word_t;
  receiver_count: 0..CREDITS;
  receiver_free: 0..CREDITS;   -- buffers not yet granted as credits

-- order-state block's view and checker state
  next_order: 0..ORDERS;
  order_key: array[order_t] of key_t;
  life: array[order_t] of life_t;
  rest_entry: array[order_t] of entry_t;
  owed: array[order_t] of array[slot_t] of boolean;
  cancel_queued: array[order_t] of boolean;

-- HELPERS
function covers(scope: scope_t; key: key_t): boolean;
begin
  return scope = 3 | scope = key + 1;
end;

function action_hit(key: key_t): boolean;
begin
  return exists s: slot_t do slot_state[s] != FREE & covers(slot_scope[s], key) end;
end;

procedure refuse();
begin
  status_pending := true;
end;

procedure pop_window();
begin
  for i: 0..WINDOW_ENTRIES-1 do if i < WINDOW_ENTRIES-1 then window[i] := window[i+1]; end; end;
  undefine window[WINDOW_ENTRIES-1];
  window_count := window_count - 1;
  for c: context_t do
    if context[c].busy & context[c].ahead > 0 then
      context[c].ahead := context[c].ahead - 1;
    end;
  end;
end;

procedure push_event(kind: record_kind_t; e: entry_t; o: order_t);
begin
  events[event_count].kind := kind;
  events[event_count].entry := e;
  events[event_count].order := o;
  event_count := event_count + 1;
end;

procedure queue_cancel(o: order_t; e: entry_t; s: slot_t; due: boolean);
var word: word_t;
begin
  assert !cancel_queued[o] "second CANCEL for one resting order";
  cancel_queued[o] := true;
  word.kind := CANCEL;
  word.order := o;
  word.entry := e;
  word.slot := s;
  if due then
    assert due_count < DUE_ENTRIES "due store overflow";
    due_store[due_count] := word;
    due_count := due_count + 1;
  else
    lane_queue[lane_count] := word;
    lane_count := lane_count + 1;
  end;
end;

procedure deliver_word(word: word_t);
begin
  assert credits > 0 "word sent without a credit";
  credits := credits - 1;
  receiver[receiver_count] := word;
  receiver_count := receiver_count + 1;
end;

-- INGRESS
-- Order keys alternate, so the scopes alone choose which orders an action covers.
rule "NEW"
  next_order < ORDERS & window_count < WINDOW_ENTRIES
==>
var o: order_t;
    k: key_t;
begin
  o := next_order;
  k := o % KEYS;
  next_order := next_order + 1;
  if !action_hit(k) then
    order_key[o] := k;
    life[o] := PENDING;
    cancel_queued[o] := false;
    for s: slot_t do owed[o][s] := false; end;
    window[window_count].order := o;
    window[window_count].delivered := false;
    window[window_count].due := false;
    window_count := window_count + 1;
  end;
end;

ruleset s: slot_t; blocking: boolean; scope: scope_t do
  rule "INSTALL"
    installs_left > 0
  ==>
  begin
    installs_left := installs_left - 1;
    if slot_state[s] != FREE then
      refuse();
    else
      slot_scope[s] := scope;
      slot_state[s] := blocking ? BLOCKING : WAITING;
    end;
  end;
end;

ruleset s: slot_t do
  rule "RELEASE"
    releases_left > 0
  ==>
  begin
    releases_left := releases_left - 1;
    switch slot_state[s]
      case BLOCKING:
        slot_state[s] := FREE;
        undefine slot_scope[s];
      case WAITING, SWEEPING:
        refuse();
      case FREE:
    end;
  end;
end;

-- CONTEXT START
ruleset c: context_t; s: slot_t do
  rule "context start"
    !context[c].busy & slot_state[s] = WAITING
  ==>
  var marks: 0..WINDOW_ENTRIES;
      marked: 0..WINDOW_ENTRIES;
  begin
    marks := 0;
    marked := 0;
    for i: 0..WINDOW_ENTRIES-1 do
      if i < window_count then
        if window[i].due then
          marked := marked + 1;
        elsif covers(slot_scope[s], order_key[window[i].order]) then
          marks := marks + 1;
        end;
      end;
    end;

    -- a start without due-store room waits and keeps its compile register
    if marked + due_count + marks <= DUE_ENTRIES then
      for i: 0..WINDOW_ENTRIES-1 do
        if i < window_count then
          if covers(slot_scope[s], order_key[window[i].order]) then
            if !window[i].due then
              window[i].due_slot := s;
            elsif s < window[i].due_slot then
              window[i].due_slot := s;
            end;
            window[i].due := true;
          end;
        end;
      end;

      for o: order_t do
        if (life[o] = PENDING | life[o] = RESTING) & !cancel_queued[o] & covers(slot_scope[s], order_key[o]) then
          owed[o][s] := true;
        end;
      end;

      slot_state[s] := SWEEPING;
      context[c].busy := true;
      context[c].slot := s;
      context[c].ahead := window_count;
      for e: entry_t do context[c].read[e] := false; end;
    end;
  end;
end;

-- EVENT PROCESSING
rule "apply record"
  event_count > 0
==>
var head: event_t;
begin
  head := events[0];
  for i: 0..EVENT_DEPTH-1 do if i < EVENT_DEPTH-1 then events[i] := events[i+1]; end; end;
  undefine events[EVENT_DEPTH-1];
  event_count := event_count - 1;

  switch head.kind
    case REST:
      assert window_count > 0 "REST with an empty window";
      assert window[0].order = head.order "REST check bits";
      assert !shadow[head.entry].valid "REST into a valid index";
      shadow[head.entry].valid := true;
      shadow[head.entry].order := head.order;
      shadow[head.entry].sent := window[0].due;
      if window[0].due then
        queue_cancel(head.order, head.entry, window[0].due_slot, true);
      end;
      pop_window();
    case DONE:
      assert window_count > 0 "DONE with an empty window";
      assert window[0].order = head.order "DONE check bits";
      pop_window();
    case GONE:
      assert shadow[head.entry].valid "GONE of an index that is not valid";
      assert shadow[head.entry].order = head.order "GONE of another order";
      undefine shadow[head.entry];
      shadow[head.entry].valid := false;
  end;
end;

-- SWEEP LANES
ruleset e: entry_t do
  rule "lane read"
    lane_count < LANE_ENTRIES & exists c: context_t do context[c].busy & !context[c].read[e] end
  ==>
  var hit: boolean;
      hit_slot: slot_t;
  begin
    hit := false;
    for c: context_t do
      if context[c].busy then
        context[c].read[e] := true;
        if shadow[e].valid & !shadow[e].sent then
          if covers(slot_scope[context[c].slot], order_key[shadow[e].order]) then
            if !hit then
              hit_slot := context[c].slot;
            elsif context[c].slot < hit_slot then
              hit_slot := context[c].slot;
            end;
            hit := true;
          end;
        end;
      end;
    end;

    if hit then
      shadow[e].sent := true;
      queue_cancel(shadow[e].order, e, hit_slot, false);
    end;
  end;
end;

-- CANCEL PORT
rule "send STATUS"
  credits > 0 & status_pending
==>
var word: word_t;
begin
  word.kind := STATUS;
  deliver_word(word);
  status_pending := false;
end;

rule "send due CANCEL"
  credits > 0 & !status_pending & due_count > 0
==>
begin
  deliver_word(due_store[0]);
  for i: 0..DUE_ENTRIES-1 do if i < DUE_ENTRIES-1 then due_store[i] := due_store[i+1]; end; end;
  undefine due_store[DUE_ENTRIES-1];
  due_count := due_count - 1;
end;

rule "send lane CANCEL"
  credits > 0 & !status_pending & due_count = 0 & lane_count > 0
==>
begin
  deliver_word(lane_queue[0]);
  for i: 0..LANE_ENTRIES-1 do if i < LANE_ENTRIES-1 then lane_queue[i] := lane_queue[i+1]; end; end;
  undefine lane_queue[LANE_ENTRIES-1];
  lane_count := lane_count - 1;
end;

ruleset c: context_t do
  rule "send SWEEP_DONE"
    credits > 0 & !status_pending & due_count = 0 & lane_count = 0
    & context[c].busy & context[c].ahead = 0
    & forall e: entry_t do context[c].read[e] end
  ==>
  var word: word_t;
      s: slot_t;
  begin
    s := context[c].slot;
    for o: order_t do
      assert life[o] = UNUSED | !owed[o][s] "SWEEP_DONE before a covered order got its CANCEL";
    end;

    word.kind := SWEEP_DONE;
    word.slot := s;
    deliver_word(word);

    slot_state[s] := FREE;
    undefine slot_scope[s];
    undefine context[c];
    context[c].busy := false;
  end;
end;

-- ORDER-STATE BLOCK
function next_egress(): 0..WINDOW_ENTRIES;
var i: 0..WINDOW_ENTRIES;
begin
  i := 0;
  while i < window_count & window[i].delivered do i := i + 1; end;
  return i;
end;

rule "order done"
  next_egress() < window_count & event_count < EVENT_DEPTH
==>
var i: 0..WINDOW_ENTRIES;
    o: order_t;
begin
  i := next_egress();
  o := window[i].order;
  window[i].delivered := true;
  push_event(DONE, 0, o);
  life[o] := DEAD;
  for s: slot_t do owed[o][s] := false; end;
end;

ruleset e: entry_t do
  rule "order rests"
    next_egress() < window_count & event_count < EVENT_DEPTH
    & !exists p: order_t do life[p] = RESTING & rest_entry[p] = e end
  ==>
  var i: 0..WINDOW_ENTRIES;
      o: order_t;
  begin
    i := next_egress();
    o := window[i].order;
    window[i].delivered := true;
    push_event(REST, e, o);
    life[o] := RESTING;
    rest_entry[o] := e;
  end;
end;

ruleset o: order_t do
  rule "order leaves"
    life[o] = RESTING & event_count < EVENT_DEPTH
  ==>
  begin
    push_event(GONE, rest_entry[o], o);
    life[o] := DEAD;
    undefine rest_entry[o];
    for s: slot_t do owed[o][s] := false; end;
  end;

end;

rule "grant credit"
  receiver_free > 0
==>
begin
  receiver_free := receiver_free - 1;
  credits := credits + 1;
end;

-- A live CANCEL frees its buffer only after the order's GONE is queued.
rule "receive word"
  receiver_count > 0
  & !(receiver[0].kind = CANCEL & life[receiver[0].order] = RESTING & event_count = EVENT_DEPTH)
==>
var word: word_t;
begin
  word := receiver[0];
  for i: 0..CREDITS-1 do if i < CREDITS-1 then receiver[i] := receiver[i+1]; end; end;
  undefine receiver[CREDITS-1];
  receiver_count := receiver_count - 1;
  receiver_free := receiver_free + 1;

  if word.kind = CANCEL then
    assert life[word.order] != PENDING "CANCEL before the order rests";
    if life[word.order] = RESTING then
      assert rest_entry[word.order] = word.entry "CANCEL with a wrong index";
      push_event(GONE, word.entry, word.order);
      life[word.order] := DEAD;
      undefine rest_entry[word.order];
      for s: slot_t do owed[word.order][s] := false; end;
    end;
  end;
end;

-- END OF RUN
function quiet(): boolean;
begin
  return window_count = 0 & event_count = 0 & due_count = 0 & lane_count = 0
       & receiver_count = 0 & !status_pending
       & forall s: slot_t do slot_state[s] != WAITING & slot_state[s] != SWEEPING end;
end;

-- The ingress budget runs out, so a quiet end state needs a rule to pass the deadlock check.
rule "idle"
  quiet()
==>
begin
end;

-- RESET STATE
startstate
begin
  undefine slot_scope;
  undefine window;
  undefine events;
  undefine shadow;
  undefine context;
  undefine due_store;
  undefine lane_queue;
  undefine receiver;
  undefine order_key;
  undefine rest_entry;
  undefine owed;

  for s: slot_t do slot_state[s] := FREE; end;
  for e: entry_t do shadow[e].valid := false; end;
  for c: context_t do context[c].busy := false; end;
  for o: order_t do
    life[o] := UNUSED;
    cancel_queued[o] := false;
  end;
  status_pending := false;
  next_order := 0;
  installs_left := INSTALLS;
  releases_left := RELEASES;
  window_count := 0;
  event_count := 0;
  due_count := 0;
  lane_count := 0;
  credits := 0;
  receiver_count := 0;
  receiver_free := CREDITS;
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

invariant "credits conserved"
  credits + receiver_count + receiver_free = CREDITS;

-- DEADLOCK
liveness "the block goes quiet"
  quiet();
