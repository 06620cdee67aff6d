======================
Orpiment-KSE interface
======================

Orpiment-KSE judges the new orders of one group of member sessions against up to 64
mass actions (cancel-all or block-new) and sends a cancel command for every resting order
that a cancel-all covers. Orders and actions arrive on the west ingress, judged orders
leave on the east egress with a verdict byte, the order-state block reports resting and
departing orders on the north event port, and cancel commands leave on the east cancel
port. The design behind these ports is in *Orpiment-KSE plan*.

Every bit position below is also held by the package ``kse_pkg``.

Ports
=====

All ports except the clocks, resets and scan are registered inside the block, and no path
runs from one port to another. Data ports are sampled and driven on the rising edge of
their clock. An external delay applies to every port on its edge, in both directions,
counted from the mean clock arrival at the port registers, with a minimum of 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 17 6 5 9 7 40 10

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
     - External delay
   * - ``core_clk``
     - 1
     - in
     -
     - west
     - Core clock, 969.697 ps (1031.25 MHz)
     -
   * - ``core_rst_n``
     - 1
     - in
     - async
     - south
     - Core reset, active low
     -
   * - ``os_clk``
     - 1
     - in
     -
     - north
     - Order-state clock, 1280 ps (781.25 MHz), asynchronous to ``core_clk``
     -
   * - ``os_rst_n``
     - 1
     - in
     - async
     - north
     - Order-state reset, active low
     -
   * - ``ingress_data``
     - 256
     - in
     - core_clk
     - west
     - Ingress message, tag in bits 255:252
     - 390 ps
   * - ``ingress_valid``
     - 1
     - in
     - core_clk
     - west
     - ``ingress_data`` holds a message
     - 390 ps
   * - ``ingress_ready``
     - 1
     - out
     - core_clk
     - west
     - The block takes a message in this cycle
     - 390 ps
   * - ``egress_data``
     - 256
     - out
     - core_clk
     - east
     - NEW or OTHER message, unchanged
     - 435 ps
   * - ``egress_verdict``
     - 8
     - out
     - core_clk
     - east
     - Verdict byte of the message on ``egress_data``
     - 435 ps
   * - ``egress_valid``
     - 1
     - out
     - core_clk
     - east
     - ``egress_data`` and ``egress_verdict`` hold a message
     - 435 ps
   * - ``egress_ready``
     - 1
     - in
     - core_clk
     - east
     - The matching-engine link takes a message in this cycle
     - 435 ps
   * - ``cancel_data``
     - 64
     - out
     - core_clk
     - east
     - Cancel word (CANCEL, SWEEP_DONE or STATUS)
     - 435 ps
   * - ``cancel_valid``
     - 1
     - out
     - core_clk
     - east
     - One word is sent in this cycle and one credit is spent
     - 435 ps
   * - ``cancel_credit``
     - 1
     - in
     - core_clk
     - east
     - One credit for each cycle in which it is high
     - 435 ps
   * - ``event_data``
     - 64
     - in
     - os_clk
     - north
     - Event word of three records
     - 640 ps
   * - ``event_valid``
     - 1
     - in
     - os_clk
     - north
     - ``event_data`` holds a word
     - 640 ps
   * - ``event_ready``
     - 1
     - out
     - os_clk
     - north
     - The block takes a word in this cycle
     - 640 ps
   * - ``scan_en``
     - 1
     - in
     - shift
     - south
     - Scan shift enable, 0 in mode ``func``
     - 2.5 ns in shift
   * - ``scan_in``
     - 16
     - in
     - shift
     - south
     - Scan chain inputs, chain 15 on the ``os_clk`` flops
     - 2.5 ns in shift
   * - ``scan_out``
     - 16
     - out
     - shift
     - south
     - Scan chain outputs (tied low in the RTL, chains are stitched on the layout)
     - 2.5 ns in shift

In mode ``shift`` both clocks run at 10 ns and ``scan_en`` is 1.

Handshakes
==========

Valid and ready
---------------

The ingress, egress and event ports use the same valid/ready rule. A transfer happens at
a rising edge of the port's clock at which valid and ready are both high. We number the
cycles of a clock by the edge that ends them, so "a message accepted in cycle n" was
transferred at the edge that ends cycle n.

* The sender holds valid high and the data unchanged from the first cycle in which it
  raises valid until the transfer. Only a reset of the sender may withdraw it. The
  order-state block may withdraw a presented word at either reset.
* Ready may rise or fall whether or not valid is high. ``ingress_ready`` and
  ``event_ready`` come straight from registers and never depend on the valid input in
  the same cycle.
* The block holds ``egress_valid``, ``egress_data`` and ``egress_verdict`` until the
  transfer. A reset of the block is the only case in which ``egress_valid`` falls without
  a transfer.

``ingress_ready`` is low only in these cases:

* either reset is in progress, or the block has not yet restarted after one (see Resets);
* an INSTALL beyond the INSTALL burst limit was accepted in an earlier cycle and still
  waits at L0 for a compile register;
* no window credit is left (32 credits, taken by every accepted NEW order);
* the egress queue (8 messages, the egress register included) has no room for every
  message in flight and one more. A NEW or OTHER message is in flight from its acceptance
  to the cycle after its transfer.

The ready register cannot see the message that will come, so each case closes the
ingress to every kind of message. For the same reason ``ingress_ready`` stays high while
all eight compile registers are busy: within the INSTALL burst limit a register is always
free when an INSTALL arrives. None of the cases arises when the host keeps the
INSTALL burst limit, ``egress_ready`` is high, and the order-state block answers within the
window budget (see Throughput and latency).

``event_ready`` is low only during and after a reset (see Resets) or when the 8-word event
FIFO is full. The FIFO never fills while the order-state block keeps the bank rule of
Integration rules and its window budget.

Credits on the cancel port
--------------------------

The cancel port has no ready. The block holds a credit count, which is 0 after either
reset. Each cycle in which ``cancel_credit`` is high adds one credit, so a pulse of k cycles
gives k credits. Each cycle in which ``cancel_valid`` is high sends one word and spends one
credit. ``cancel_data`` has a meaning only while ``cancel_valid`` is high.

* The block raises ``cancel_valid`` only while it holds at least one credit.
* A credit given in cycle n can be spent by a word in cycle n + 3 at the earliest.
* A credit given and a word sent in one cycle both count.
* The receiver grants at most 31 credits beyond the words it has received. A credit that
  would take the count above 31 is dropped.

Ingress messages
================

Every ingress message is 256 bits wide with its tag in bits 255:252. NEW and OTHER are
forwarded unchanged on ``egress_data``. INSTALL, RELEASE and CONFIG are consumed and never
appear on the egress. Bits that a format leaves unnamed are ignored, and the sender
should drive them to 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Tag
     - Message
     - Handling
   * - 4'h1
     - NEW
     - Judged, then forwarded with its verdict
   * - 4'h2
     - INSTALL
     - Takes a slot for a mass action, consumed
   * - 4'h3
     - RELEASE
     - Frees a block-new slot, consumed
   * - 4'h4
     - CONFIG
     - Acts on the status registers, consumed
   * - any other
     - OTHER
     - Forwarded unjudged with verdict 0

NEW
---

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - handle
     - Order handle, unique among live orders
   * - 38:32
     - firm
     - Firm, 0 to 127
   * - 46:39
     - trader
     - Trader, 0 to 255
   * - 53:47
     - group
     - Instrument group, 0 to 127
   * - 54
     - side
     - 0 buy, 1 sell
   * - 251:55
     - payload
     - Passed through unchanged
   * - 255:252
     - tag
     - 4'h1

Bits 54:0 are the order key that the window and the shadow keep.

INSTALL
-------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - slot
     - Slot to take, 0 to 63
   * - 6
     - kind
     - 0 cancel-all, 1 block-new
   * - 13:7
     - firm
     - Firm in scope
   * - 14
     - firm_any
     - 1 matches every firm
   * - 22:15
     - trader
     - Trader in scope
   * - 23
     - trader_any
     - 1 matches every trader
   * - 25:24
     - side_mask
     - Bit 24 buy, bit 25 sell
   * - 153:26
     - group_mask
     - Bit 26 + g set puts group g in scope
   * - 251:154
     -
     - Ignored
   * - 255:252
     - tag
     - 4'h2

A slot whose side mask or group mask is 0 matches nothing. Such an INSTALL is still
valid, and a cancel-all of that kind sweeps and ends with its SWEEP_DONE.

RELEASE
-------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - slot
     - Slot to free
   * - 251:6
     -
     - Ignored
   * - 255:252
     - tag
     - 4'h3

CONFIG
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - status_clear
     - 1 clears the four sticky status bits
   * - 1
     - status_report
     - 1 queues a STATUS word with reason 4
   * - 251:2
     -
     - Ignored
   * - 255:252
     - tag
     - 4'h4

When both bits are set, the bits are cleared first, so the report shows only what is set
after the CONFIG.

Verdict byte
============

``egress_verdict`` goes with every message on the egress.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Bits
     - Field
     - Meaning
   * - 7
     - reject
     - 1 when at least one active slot matches the NEW order
   * - 6
     - block_new
     - 1 when at least one active slot that matches the NEW order is a block-new,
       whichever slot bits 5:0 name
   * - 5:0
     - slot
     - Lowest-numbered matching slot

The byte is 0 for a NEW order that matches nothing and for every OTHER message. Bits 5:0
name only the lowest-numbered matching slot, whatever the kinds of the others; bit 6 looks
at every matching slot, so that the session layer can tell a trader that a block-new is in
force whichever slot the byte names. Bit 6 is 1 only when bit 7 is 1. The set of slots that
bit 6 looks at is the set that bit 7 and bits 5:0 are judged on: the actions active when
the order is accepted (Ordering rules, rule 1).

Rule by release
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Release
     - Bit 6
   * - 1.0 and 1.1
     - ``kind``: the kind of the lowest-numbered matching slot (0 cancel-all, 1 block-new)
   * - 1.2 on
     - ``block_new``, as above

The two differ only for an order that matches a lower-numbered cancel-all and a
higher-numbered block-new: release 1.1 gives bit 6 = 0 and release 1.2 gives 1. Bits 7 and
5:0 are the same in every release.

Matching rule
=============

A NEW order matches slot s when all of these hold:

* slot s is active (see Ordering rules 1 and 3 for when it is);
* firm_any is 1, or the slot's firm equals the order's firm;
* trader_any is 1, or the slot's trader equals the order's trader;
* bit ``group`` of the slot's group mask is 1;
* bit ``side`` of the slot's side mask is 1.

The same rule decides which orders in the window and in the shadow a cancel-all covers.

Event words
===========

The order-state block sends event words on ``os_clk``. A word holds three 21-bit records,
which the block applies in the order 0, 1, 2.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Content
   * - 20:0
     - Record 0
   * - 41:21
     - Record 1
   * - 62:42
     - Record 2
   * - 63
     - 0 (ignored)

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Record bits
     - Field
     - Meaning
   * - 20:19
     - kind
     - 0 NONE, 1 REST, 2 DONE, 3 GONE
   * - 18:9
     - index
     - Shadow index 0 to 1023 (bank = index[1:0], row = index[9:2])
   * - 8:0
     - check
     - Bits 8:0 of the order's handle

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Kind
     - Meaning and effect
   * - NONE
     - No record. Index and check are ignored.
   * - REST
     - The oldest accepted order that has had no REST or DONE now rests at ``index``. The
       block pops the window head and writes its key into the shadow at ``index``.
   * - DONE
     - The oldest accepted order that has had no REST or DONE left without resting. The
       block pops the window head. Index is ignored.
   * - GONE
     - The resting order at ``index`` has left the book. The block clears the shadow entry.
       ``check`` is not compared.

A record that breaks the protocol sets ``protocol_error`` and raises a STATUS event with
reason 3 (one event for all errors of a cycle):

* REST or DONE while the window is empty. The record is dropped.
* REST or DONE whose check differs from bits 8:0 of the window head's handle. The record is
  still applied.
* GONE of an index that holds no resting order. Nothing changes.
* REST into an index that holds a resting order. The new order replaces the old one.

The first two are found at the window and the last two at the shadow. Each place raises its
own event, the shadow's two cycles after the window's for records applied in one cycle, so
one word can raise two.

Cancel words
============

Every cancel word carries its kind in bits 63:62. Unnamed bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Kind (63:62)
     - Word
   * - 1
     - CANCEL
   * - 2
     - SWEEP_DONE
   * - 3
     - STATUS

CANCEL asks the order-state block to cancel one resting order.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - handle
     - Handle of the resting order
   * - 41:32
     - index
     - Its shadow index
   * - 47:42
     - slot
     - Cancel-all that covers it: for a CANCEL found by a sweep, the lowest-numbered
       cancel-all whose scope matched the read, and for a CANCEL from the due store, the
       first cancel-all that marked the window entry
   * - 61:48
     -
     - 0
   * - 63:62
     - kind
     - 1

SWEEP_DONE ends a cancel-all and frees its slot.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - slot
     - Slot of the cancel-all that has ended
   * - 61:6
     -
     - 0
   * - 63:62
     - kind
     - 2

STATUS reports a refused message, a protocol error or a requested report.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - reason
     - 1 INSTALL refused, 2 RELEASE refused, 3 protocol error, 4 report
   * - 9:4
     - slot
     - Slot of the refused INSTALL or RELEASE, else 0
   * - 15:10
     -
     - 0
   * - 16
     - install_refused
     - Sticky bit
   * - 17
     - release_refused
     - Sticky bit
   * - 18
     - protocol_error
     - Sticky bit
   * - 19
     - status_lost
     - Sticky bit
   * - 61:20
     -
     - 0
   * - 63:62
     - kind
     - 3

The sticky field shows the bits as they stand in the cycle in which the word is sent, so
it includes the bit set by the word's own event.

When several words are ready in one cycle, the block sends them in this priority:

#. STATUS;
#. CANCELs from the due store (orders that a cancel-all marked while they were in the
   window);
#. CANCELs from the lane queue (orders found by a sweep);
#. SWEEP_DONE, in slot order when several are ready.

Status registers
================

The block has no register port. CONFIG writes its control bits and STATUS words report
its status. The registers below are the ones that verification can observe.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Register
     - Set by
     - Cleared by
   * - ``install_refused``
     - An INSTALL into a slot that is not free
     - CONFIG status_clear, ``core_rst_n``
   * - ``release_refused``
     - A RELEASE of a cancel-all before its SWEEP_DONE
     - CONFIG status_clear, ``core_rst_n``
   * - ``protocol_error``
     - An event record that breaks the protocol (see Event words)
     - CONFIG status_clear, ``core_rst_n``
   * - ``status_lost``
     - A STATUS event while a STATUS word is pending
     - CONFIG status_clear, ``core_rst_n``
   * - STATUS pending
     - A STATUS event while none is pending
     - The STATUS word is sent, ``core_rst_n``
   * - Credit count, 0 to 31
     - ``cancel_credit``
     - Each word sent, either reset
   * - Slot state, one per slot
     - INSTALL (see below)
     - RELEASE, SWEEP_DONE, ``core_rst_n``

``os_rst_n`` alone leaves the sticky bits, the pending STATUS word and the slot states as
they are. The pending word is sent once the cancel receiver has reissued credits.

A STATUS event is a refused INSTALL (reason 1), a refused RELEASE (reason 2), the protocol
errors of one cycle (reason 3) or a CONFIG with status_report (reason 4). The block holds
one pending STATUS word. An event while one is pending sets ``status_lost`` and is not
queued, although it still sets its own sticky bit. A STATUS event in the cycle in which
the pending word is sent is queued. When a protocol error meets a STATUS event of an
ingress message (reason 1, 2 or 4) in one cycle with none pending, the ingress message's
event is queued and the protocol error sets ``status_lost``.

Each slot is free, block-new or cancel-all.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - State
     - Entered by
     - Left by
   * - free
     - Reset by ``core_rst_n``, RELEASE, SWEEP_DONE
     - INSTALL
   * - block-new
     - INSTALL with kind 1
     - RELEASE, compiling or compiled
   * - cancel-all
     - INSTALL with kind 0
     - Its SWEEP_DONE (a RELEASE is refused)

A RELEASE of a free slot is ignored and gives no STATUS. An INSTALL into a slot that is
not free is refused and leaves the slot unchanged.

Ordering rules
==============

These rules are the block's contract. Slot state changes at one point of the pipeline,
the lookup's read stage, so an INSTALL or RELEASE acts exactly between two consecutive
messages on the ingress.

#. An order is judged against exactly the actions that are active when it is accepted. A
   block-new is active from its INSTALL until its RELEASE: every order accepted after the
   INSTALL is judged with it and every order accepted after the RELEASE without it. A
   cancel-all is active from its INSTALL until its SWEEP_DONE. Its slot clears in the cycle
   in which the SWEEP_DONE word is sent (``cancel_valid`` high). An order accepted before
   that cycle is judged with the action, an order accepted two or more cycles after it is
   judged without the action, and an order accepted in that cycle or the next may be
   judged either way.
#. A cancel-all covers every order in its scope that was accepted before its INSTALL and
   is live when its sweep starts, whether it is still in the window or rests in the
   shadow. Each such order gets at least one CANCEL, from this action or from another
   cancel-all that sweeps at the same time. A CANCEL is sent only after the block has
   received the order's REST, and it carries the order's shadow index. One shadow entry
   gives at most one CANCEL for each read or write of it, and an order that leaves (DONE
   or GONE) before it is found needs none.
#. New orders in a cancel-all's scope are rejected from its INSTALL until its SWEEP_DONE,
   as rule 1 states. The SWEEP_DONE follows every CANCEL for an order that the action
   covers, from whichever context that CANCEL came.
#. The order-state block reports exactly one REST or DONE for every NEW order that leaves
   the egress with reject 0, in egress order. The window is a FIFO retired at its head,
   and a check that fails sets ``protocol_error``.
#. The order-state block ignores a CANCEL unless the order resting at its index is live
   and carries its handle.
#. The block holds no message once the ingress has accepted it, with one exception: an
   INSTALL beyond the INSTALL burst limit waits at L0 until a compile register frees.
   Every other stall is decided before acceptance through ``ingress_ready``, and the
   latency limit holds whenever ``egress_ready`` is high and the host keeps its limits.
#. A slot takes an INSTALL only when it is free. An INSTALL into a slot that is not free is
   refused with STATUS reason 1. A RELEASE of a cancel-all is refused with STATUS reason 2
   from its INSTALL until its SWEEP_DONE, whether it is compiling or not. A RELEASE of a
   block-new, compiling or compiled, takes effect at once. An INSTALL or RELEASE accepted
   before the cycle in which the slot's SWEEP_DONE is sent meets a busy slot, one accepted
   two or more cycles after it meets a free slot, and one accepted in that cycle or the
   next may meet either.

Throughput and latency
======================

Order rate
----------

The block accepts one message a cycle. With ``egress_ready`` high, the host within its
INSTALL burst limit and the order-state block within its window budget and bank rule,
``ingress_ready`` stays high and the order rate is 100%.

Verdict latency
---------------

The ingress register loads at the acceptance edge (L0) and the egress register at the
fifth edge after it (L5). ``egress_valid`` is high from the cycle after that edge. The
specification's limit counts edges from the first edge at which the message is presented
(``ingress_valid`` high) to the load of the egress register, and it is 8. Under the
conditions above the message is accepted at its first edge, so the count is 5.

INSTALL burst
-------------

The block has eight compile registers. An INSTALL holds one for 128 cycles while its slot
is compiled, and a cancel-all holds its register until a sweep context takes its scope.
The host keeps this limit:

* in every cycle, the INSTALLs accepted in the last 128 cycles, plus the older cancel-all
  INSTALLs whose SWEEP_DONE has not yet been sent, number at most 8.

This allows eight INSTALLs back to back every 128 cycles. A refused INSTALL counts only
for its 128 cycles. Within the limit, ``ingress_ready`` never falls for want of a compile
register, because a register frees in the cycle of its last row write. An INSTALL beyond
the limit is accepted and waits at L0 until a register frees. ``ingress_ready`` is low
from the next cycle until then, and one cycle longer when a RELEASE or a sweep start frees
the register, so the messages behind it wait at the port. An INSTALL beyond the limit
that is accepted in the cycle after a RELEASE that frees a register therefore still closes
the ingress for one cycle. The order of messages is kept, but the latency of the INSTALL
and of the messages behind it exceeds 8. Nothing is lost unless a reset falls while the
INSTALL waits at L0, which can flush it (see Resets).

Window budget
-------------

The window holds 32 orders that have been accepted but whose REST or DONE has not yet
been applied. A NEW order takes a window credit when it is accepted. A rejected order
returns it when it enters the egress queue at L5, whether or not messages wait ahead of
it, and an order with reject 0 returns it when its REST or DONE pops the window. At one
order a cycle, the credit of order k must be back in time for order k + 32, which is
accepted 32 cycles after it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - core_clk cycles
   * - Acceptance to egress transfer (egress register at the fifth edge, transfer at the
       sixth)
     - 6
   * - Egress transfer to the pop of the window head
     - 24
   * - Pop to the credit in the ready register, and the next acceptance
     - 2
   * - Credit loop
     - 32

The window therefore allows 24 core_clk cycles from an order's egress transfer to the
pop that retires it. The block's own event path takes up to 6.32 core_clk periods from the
transfer of the event word to the pop (one ``os_clk`` cycle into the FIFO, up to two
core_clk cycles through the first synchronizer stage, then the second stage, the read
register and the apply stage). That leaves 17.7 cycles (17.1 ns) to the order-state block.

* The order-state block transfers the event word that carries an order's REST or DONE
  within 12 ``os_clk`` cycles (15.36 ns) of the order's egress transfer.

Within this budget window credits never hold ``ingress_ready`` low. A slower order-state
block only lowers the order rate. Nothing is lost.

Sweep bound
-----------

A sweep context starts when a context is free, the cancel-all's INSTALL has reached the
egress register stage, and the due store has room for the window entries that the start
marks (*Orpiment-KSE plan*, section Window, shadow and sweep). When a context is free and
the due store has room, the start comes at most 8 cycles after the INSTALL is accepted,
plus 3 cycles for each older cancel-all that had not started by then. A cancel-all that
waited for a context starts at most 8 cycles after the SWEEP_DONE that frees one.

The four shadow banks are read in parallel by four lanes, one row of each a cycle, and a
walk reads the 256 rows of every bank once. An event write to a bank takes that bank's
cycle, but a lane that was denied in one cycle reads in the next, so a lane reads at least
every other cycle under any event load. With ``egress_ready`` high, the order-state block
within its budget, and words leaving the cancel port whenever the block holds a credit:

* the SWEEP_DONE is sent at most 520 cycles after the start (512 for the reads and 8 for
  the pipeline), and at most 264 cycles after it when no REST arrives during the sweep;
* each cycle in which another word is sent on the cancel port, and each cycle in which the
  block holds no credit, may add one cycle to either figure.

The bound does not depend on ``SWEEP_CONTEXTS``. That parameter only sets how many
cancel-alls sweep at once. Further cancel-alls wait in their compile registers.

Where requests meet
===================

Each row gives the outcome when two requests meet on one slot, table row, bank, shadow
entry, window entry or queue entry, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Place
     - Requests
     - Outcome
   * - Slot
     - INSTALL in cycle n, NEW in cycle n + 1
     - The NEW is judged with the action. While the slot compiles, its table bit is
       ignored and the compile register is compared directly, so a compile write of the
       order's row in the same cycle changes nothing.
   * - Slot
     - RELEASE in cycle n, NEW in cycle n + 1
     - The NEW is judged without the action. The table bits left behind are ignored
       because the slot is no longer active.
   * - Slot
     - RELEASE of a compiling block-new
     - Takes effect at once and frees its compile register.
   * - Slot
     - RELEASE of a block-new in cycle n, NEW in its scope in cycle n + 1 (release 1.2 on)
     - The NEW is judged without the block-new: it counts neither for bit 7 nor for bit 6.
       A NEW accepted in cycle n or before is judged with it, and bit 6 is 1.
   * - Slot
     - RELEASE of a block-new and INSTALL of a cancel-all into the same slot, then a NEW
       in the scope of both (release 1.2 on)
     - Each NEW is judged with the slot's kind at its acceptance: a NEW accepted before the
       RELEASE sees the block-new (bit 6 = 1), one accepted after the INSTALL sees the
       cancel-all (bit 6 = 0 unless another matching slot is a block-new), whatever the
       lookups still in flight.
   * - Slot
     - INSTALL into a slot that is not free
     - Refused, STATUS reason 1, slot unchanged.
   * - Slot
     - RELEASE of a cancel-all from its INSTALL to its SWEEP_DONE
     - Refused, STATUS reason 2. Around the SWEEP_DONE, rule 7 applies (refused, or ignored
       as a RELEASE of a free slot).
   * - Slot
     - SWEEP_DONE and an INSTALL into the freed slot
     - Rule 7: refused before the SWEEP_DONE cycle, taken from two cycles after it, either
       in between.
   * - Slot
     - SWEEP_DONE and a NEW in its scope
     - Rule 1: rejected before the SWEEP_DONE cycle, judged without the action from two
       cycles after it, either in between.
   * - Slot
     - INSTALLs of two cancel-alls, one after the other
     - Each takes its own slot and compile register. The older eligible one takes the
       first free context. Both may sweep at once, and an order in both scopes gets at
       least one CANCEL, carrying the lower slot when one lane read finds it for both. Each
       SWEEP_DONE follows every CANCEL for the orders in its scope.
   * - Table row
     - Compile write and lookup read of one row in one cycle
     - The read returns the old row. The compiling slot's bit is ignored, so the verdict
       does not depend on the order of the two.
   * - Table row
     - Two compiling slots write one row
     - One write, with the write-mask bits of both slots.
   * - Table row
     - Last compile write of a slot and a lookup of that row
     - The last lookup that compares directly reads in the cycle of the last write, and
       the first lookup that uses the table bit reads one cycle later. Every order after
       the INSTALL is judged with the action.
   * - Compile register
     - Register frees and a new INSTALL takes it
     - Free at the edge of its slot's last row write, and a new INSTALL can load it at that
       edge.
   * - Bank
     - REST write and lane read
     - The write goes first, unless the lane was denied in the previous cycle. The lane
       then reads, and event processing stops at the REST, which goes in the next cycle.
   * - Bank
     - Two RESTs into one bank in one cycle
     - The first is applied. Event processing stops at the second, which goes in the next
       cycle with the records after it.
   * - Shadow entry
     - GONE or REST of an index while a lane read of it is in flight
     - The read gives no CANCEL and marks nothing. A CANCEL queued before the GONE was
       applied still leaves, and rule 5 covers it.
   * - Shadow entry
     - GONE of an index with no resting order
     - Protocol error, nothing changes.
   * - Shadow entry
     - REST into an index that holds a resting order
     - Protocol error, the new order replaces the old one.
   * - Shadow entry
     - Lane read of an entry marked cancel-sent
     - No CANCEL. A CANCEL from a lane also marks the entry cancel-sent.
   * - Window entry
     - Pop (REST or DONE) and a context start's window check in one cycle
     - The check sees the window as it was before the pops, and a popped entry carries its
       new mark. A marked entry that rests gets its CANCEL from the due store and enters
       the shadow marked cancel-sent. A marked entry that leaves by DONE gets no CANCEL and
       returns its due-store room. A lane's first read after the start is its start row.
   * - Window entry
     - Push and a context start's window check in one cycle
     - Free. The pushed order was accepted after the INSTALL and judged with it, so it is
       not in scope.
   * - Window entry
     - Push and pop in one cycle
     - Both happen.
   * - Window
     - REST or DONE with the window empty, or with a failing check
     - Protocol error. The record is dropped when the window is empty, else applied.
   * - Due store
     - Marks at a start against the 32 entries
     - A start marks entries only if marked window entries, due-store entries and new
       marks (matching entries not yet marked) number at most 32. Otherwise the start
       waits and the cancel-all keeps its compile register. The due store is never full
       when a marked entry rests.
   * - Lane queue
     - Lane read against queue room
     - A lane reads only when the 16-entry queue has room for every read in flight that
       can still produce a CANCEL. Event processing never waits for the queue or for
       credits.
   * - Cancel port
     - Several words ready in one cycle
     - Sent in the priority of Cancel words.
   * - Cancel port
     - Word ready with the credit count at 0
     - No word is sent. The word waits for a credit.
   * - Credit count
     - Credit given and word sent in one cycle
     - Both count.
   * - STATUS
     - STATUS event while a STATUS word is pending
     - Not queued. ``status_lost`` is set, and the event's own sticky bit is set.
   * - STATUS
     - CONFIG status_clear while a STATUS word is pending
     - The bits are cleared. The pending word is still sent, with the bits as they then
       stand.
   * - Event FIFO
     - Word presented with the FIFO full
     - ``event_ready`` is low and the word waits.
   * - Egress queue
     - ``egress_ready`` low while messages are in flight
     - The pipeline does not stall. Messages enter the queue, and ``ingress_ready`` falls
       early enough that it never overflows. The queue sends one message in each cycle in
       which ``egress_ready`` is high while it holds one.

Resets
======

Both resets are asynchronous at the pins and active low. Each one is synchronized by two
stages in each clock domain, and both clocks run during every reset.

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - State
     - ``core_rst_n`` alone
     - ``os_rst_n`` alone
   * - Event FIFO, both sides
     - cleared
     - cleared
   * - Window, shadow valid and cancel-sent bits
     - cleared
     - cleared
   * - Lookup and descriptor pipeline, egress queue (messages accepted but not yet
       transferred on the egress are dropped)
     - cleared
     - cleared
   * - Sweep lanes and walk positions, due store, lane queue
     - cleared
     - cleared
   * - Pending STATUS word
     - cleared
     - kept
   * - Credit count
     - 0
     - 0
   * - Slot table, compile registers, sweep contexts
     - cleared
     - kept
   * - Sticky status bits
     - cleared
     - kept

Both resets together act as ``core_rst_n`` alone. The shadow macros and mask tables are not
cleared. Their contents are ignored until rewritten, because the valid bits and slot
states that qualify them are cleared.

After ``os_rst_n`` alone:

* every sweep context that was running restarts its walk from row 0 once the reset ends,
  finds nothing because the shadow is empty, and ends with its SWEEP_DONE as usual;
* a cancel-all that still waits in its compile register may start at once, because its
  INSTALL may have been dropped from the pipeline before it reached the egress register
  stage;
* its slot stays a cancel-all, and rejects orders in its scope, until that SWEEP_DONE;
* an INSTALL, RELEASE or CONFIG accepted before the reset pin fell has taken effect, except
  an INSTALL beyond the INSTALL burst limit that still waited at L0 when the pin fell. That
  INSTALL is flushed, unless a compile register frees for it by the fourth core_clk edge
  after the fall (``ingress_ready`` is high again at that edge or earlier), when it may have
  taken effect. One accepted after the pin fell, before ``ingress_ready`` dropped, may or
  may not have taken effect.

Ports during and after a reset
------------------------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - From the reset's fall
     - After the later reset ends
   * - ``ingress_ready``
     - Low from the fifth core_clk edge after the fall. Messages accepted before that are
       flushed.
     - Low in at least the first 3 core_clk cycles, high within 8 (unless another case
       holds it low).
   * - ``egress_valid``
     - Low from the sixth core_clk edge after the fall, even without a transfer.
     - Low until a message accepted after the reset reaches the egress register.
   * - ``cancel_valid``
     - Low from the sixth core_clk edge after the fall.
     - Low until the receiver grants credits.
   * - ``cancel_credit``
     - Ignored while the block is in reset.
     - Ignored in the first 3 core_clk cycles, counted from the sixth cycle on.
   * - ``event_ready``
     - Low from the fifth ``os_clk`` edge after the fall.
     - Low in at least the first 2 ``os_clk`` cycles, high within 10.

A port can still complete a transfer at the edge that a row names. A message or event word
that the block accepts at that edge is flushed.

The first access after a reset therefore sees this. A message presented in the first
cycle waits with ``ingress_valid`` high and is accepted when ``ingress_ready`` rises. It is
judged against no slot after ``core_rst_n``, and against the surviving slots after
``os_rst_n`` alone. An event word presented in the first cycle waits for ``event_ready``. A
REST or DONE for an order accepted before the reset finds the window empty and is a
protocol error. A credit given in the first cycle is ignored.

Minimum reset length
--------------------

Each domain's flops use a synchronous reset. The raw reset passes two synchronizer stages
and the registered protocol reset, and the gated groups then need their enable register
forced to 1 before their first reset edge. In the worst case (the first synchronizer stage
resolves late) every flop of a domain is in reset by the sixth core_clk edge or the fifth
``os_clk`` edge after the pin falls, and leaves it no earlier than two periods of its clock
after the pin rises. The reset must last long enough for these:

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Requirement
     - Reset length above
   * - Every core flop, the gated groups included, sees a reset edge (6 - 2 core periods)
     - 3.88 ns
   * - Every ``os_clk`` flop sees a reset edge (5 - 2 os periods)
     - 3.84 ns
   * - The event FIFO read side sees the write side's cleared pointer before it leaves
       reset, because after the first reset its handshake does not hold it (6.40 ns to the
       fifth ``os_clk`` edge, 969.7 ps on the pointer's path and two core periods through
       its synchronizer, 9.31 ns in all, less 1.94 ns)
     - 7.37 ns
   * - The read side is cleared before the write side leaves reset (5.82 ns - 2.56 ns)
     - 3.26 ns
   * - The write side sees the core side's restart flag fall before it leaves reset, so
       that ``event_ready`` cannot rise while the read side is in reset
       (4.85 ns + 3 os periods - 2 os periods)
     - 6.13 ns

We set one figure, with margin, for either reset alone and for both together:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Reset
     - Minimum length
     - core_clk cycles
     - os_clk cycles
   * - ``core_rst_n``
     - 10.24 ns
     - 11
     - 8
   * - ``os_rst_n``
     - 10.24 ns
     - 11
     - 8

With both asserted, each must meet the figure on its own. They may overlap in any way.

Integration rules
=================

Order-state block
-----------------

* Report exactly one REST or DONE for every NEW order that leaves the egress with
  reject 0, in egress order, with bits 8:0 of its handle as the check. Orders with
  reject 1 and OTHER messages get no record.
* Transfer the event word that carries an order's REST or DONE within 12 ``os_clk`` cycles
  of the order's egress transfer.
* Report GONE once for each resting order that leaves, and reuse a shadow index only after
  its GONE. Rest no order at an index whose previous order carried the same handle.
* Rotate index[1:0] through all four banks over consecutive RESTs (0, 1, 2, 3, 0, ...). The
  rate of one order a cycle holds only then.
* Ignore a CANCEL unless the order resting at its index is live and carries its handle.
* Restart the book after either reset, treating every order accepted before it as gone,
  and send no event for those orders.

Cancel receiver
---------------

* Keep at most 31 credits outstanding.
* After either reset, grant credits afresh from zero, starting no earlier than the eighth
  core_clk cycle after the later reset ends. Words sent before the reset are settled.

Session layer
-------------

* Keep ``ingress_valid`` and the data steady until the transfer.
* Keep the INSTALL burst limit.
* Reuse a cancel-all's slot only after its SWEEP_DONE.
* Treat every NEW or OTHER message accepted but not transferred on the egress when a
  reset hits as lost. After ``os_rst_n`` alone, treat an INSTALL, RELEASE or CONFIG sent
  after the reset pin fell as uncertain and send it again. An INSTALL sent beyond the burst
  limit may still have waited at L0 when the pin fell, so it is uncertain too and is sent
  again. A repeated INSTALL is refused with STATUS reason 1 when the first one took effect,
  and a repeated RELEASE of a free slot is ignored.
* After ``core_rst_n``, install every action again.
