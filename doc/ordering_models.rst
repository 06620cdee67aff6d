Ordering models
===============

The block's ordering rules are checked in two Murphi models before the window, events and sweep RTL is
written. The message model treats every action of the block and of the order-state block as one atomic
step, and it finds protocol faults such as deadlocks and lost CANCELs. The pipeline model steps the
block cycle by cycle, with the lookup stages, the compile walk, the window, the shadow banks, the lane
read pipeline and the cancel port, and it finds faults of timing within a cycle. Both run with
``make model`` (rumur, C compiled with ``-O2 -mcx16``, 4 threads) and leave their logs in
``build/model/``.

Message model
-------------

``models/murphi/kse_messages.m`` holds the ingress (NEW, INSTALL of either kind, RELEASE), the verdict,
the window FIFO, REST, DONE and GONE records from the order-state block, the sweep contexts and lanes,
the due store, the lane queue, the credited cancel port with CANCEL, SWEEP_DONE and STATUS, and the
receiver. The receiver keeps each word in a buffer until it has handled it, and for a CANCEL of a live
order it queues the GONE first. A record that the block's state does not expect (REST or DONE with an
empty window or wrong check bits, GONE of an invalid index, REST into a valid index) fails an
assertion, as does a CANCEL that reaches the receiver before the order rests or with a wrong index.

Pipeline model
--------------

``models/murphi/kse_pipeline.m`` has one rule, a clock edge, whose inputs are the ingress message, one
record from the order-state block and one credit pulse. It holds:

- L0 to L3, with INSTALL and RELEASE effective at L1, the active and compiling masks and the compile
  compare term sampled at L1, the table word read at L2 (read before write) and the verdict at L3.
- The compile walk, writing one row of the table a cycle for every compiling slot.
- The window push at egress, the context start with its window check and due-store room check, and
  the pop in the same cycle.
- Per bank the write-first arbitration with the rule that a lane denied in the previous cycle takes
  the bank, a two-stage lane read pipeline and the judge against the valid and cancel-sent flops.
- The due store ahead of the lane queue on the cancel port, SWEEP_DONE and the slot freed with it.

A checker field carries, with every NEW, the actions ahead of it at L1, computed from the slot scopes
directly and not through the tables.

Checks
------

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
     - Model
   * - Ownership
     - a slot has at most one context; a context holds a sweeping slot; a sweeping slot has a context
     - both
   * - Ownership
     - cancel credits are conserved; window credits bound the window
     - messages; pipeline
   * - Data
     - at SWEEP_DONE, every order that was live and covered at the action's start, and had no CANCEL
       queued then, has had a CANCEL sent
     - both
   * - Data
     - no CANCEL before the order rests; a CANCEL carries the index at which its order rests
     - both
   * - Data
     - at most one CANCEL is queued for one resting order
     - both
   * - Order
     - REST and DONE match the window head; the verdict names exactly the lowest action ahead of the order
     - both; pipeline
   * - Deadlock
     - no state without an enabled rule short of a quiet end; from every state the block can go quiet
       (no cancel-all waiting or sweeping, window and queues empty)
     - messages

Sizes and results
-----------------

Both models use 2 slots, 2 keys (an order's key is its number modulo 2), a window of 2, 2 shadow
entries in 2 banks, 2 sweep contexts, a due store of 2, one cancel credit, and an ingress budget of
2 INSTALLs and 1 RELEASE. Results of the committed models:

.. list-table::
   :header-rows: 1

   * - Model
     - Orders
     - Queues
     - States
     - Rules fired
     - Run time
     - Result
   * - messages
     - 3
     - lane queue 1, event FIFO 1 record
     - 5,488,453
     - 24,517,431
     - 104 s
     - no error
   * - pipeline
     - 2
     - lane queue 2, event register 1 record
     - 4,567,176
     - 22,239,860
     - 76 s
     - no error

``make model`` took 3 min 12 s in all, compilation included.

What the models leave out
-------------------------

- Both: resets, CONFIG and the status_lost bit, more than one row per bank, and handles that are
  used again. The ingress budget ends each run, so a long stream of actions is not covered.
- Messages: all timing within the pipeline, the compile registers and the ingress stalls, and the
  packing of three records a word.
- Pipeline: STATUS, egress backpressure, L4 (merged with L3, one cycle less from verdict to egress),
  more than one record a cycle, and the receiver's GONE before it frees a buffer. A block-new always
  covers every key. The liveness check did not finish within five minutes on 4.6 million states, so
  deadlock freedom rests on the message model.

Findings and decisions
----------------------

Writing the models forced these rules, which the specification states:

1. A REST of a due-marked entry never waits. Its CANCEL goes into the due store, whose room was
   reserved at the context start. With a single queue for due and lane CANCELs the block deadlocks
   against a receiver that must queue a GONE before it frees a buffer (case M1).
2. The window check at a context start sees the window before that cycle's pop. A popped entry
   carries the new mark into both the due store and its shadow cancel-sent bit in the same cycle
   (case P3).
3. The set of contexts that judge a lane read is fixed when the read issues, and a read issued in a
   context's start cycle does not count for it.
4. The lane judge reads the valid and cancel-sent flops, not a copy taken at issue. A REST write to a
   row drops the judgement of any read of that row still in flight. Without this the judge combines
   the old order's key with the new entry's flops (case P2).
5. A lane issues a read only when the lane queue has room for it and for every read already in flight
   that can still produce a CANCEL, counted over all lanes in the same cycle. The model counts every
   read in flight, which is the stricter form.
6. The cancel port sends STATUS, then due CANCELs, then lane CANCELs, then SWEEP_DONE. A context
   presents SWEEP_DONE once its walk has ended, the window head has passed its recorded tail, no lane
   read is in flight, and the due store and lane queue are empty.
7. The masks sampled at L1 travel with the order to the AND at L3, which never uses the live active
   mask (case P1). A slot's compiling bit clears at the edge that writes its last row.
8. An order that already has a CANCEL queued or sent when a cancel-all starts needs none from that
   action (case P4). This is ordering rule 2's "from this action or another cancel-all".

Counterexamples and directed tests
----------------------------------

Each case below becomes a directed test of the testbench. The broken variants were run once under
``build/model/`` and are not part of the repository. Each failed as listed, which shows that the
checks can fail.

.. list-table::
   :header-rows: 1

   * - Case
     - Found in
     - Failing check
     - Scenario
   * - M1
     - messages, with one queue for due and lane CANCELs
     - deadlock (179,103 states)
     - A CANCEL for live order X sits in the receiver's only buffer. The receiver needs the event FIFO
       for GONE(X), the FIFO head is a REST of due order Z, which waits for the lane queue, which holds
       CANCEL(Y) and waits for the credit that X's buffer holds.
   * - P1
     - pipeline, with the live active mask at L3
     - verdict misses an action ahead (8,042 states)
     - A cancel-all over an empty window presents SWEEP_DONE while a NEW in its scope, accepted three
       cycles earlier, is between L1 and L3. The NEW must be rejected.
   * - P2
     - pipeline, without dropping in-flight reads on a write
     - second CANCEL for one order (1,011,732 states)
     - X leaves its index while a lane read of that row is in flight, and Y rests there. The judge sends
       CANCEL(X) again with Y's index and marks Y cancel-sent, so a later cancel-all skips Y.
   * - P3
     - pipeline, with the shadow write taking the mark from before the window check
     - second CANCEL for one order (1,349,713 states)
     - W rests in the cycle its cancel-all starts. The due CANCEL leaves, the shadow entry is not
       marked cancel-sent, and the walk sends W a second CANCEL.
   * - P4
     - pipeline as first written (the checker, not the design)
     - SWEEP_DONE before a covered order got its CANCEL
     - A second cancel-all starts while a CANCEL of the first for the same order is queued. The
       checker now counts that CANCEL (decision 8).
