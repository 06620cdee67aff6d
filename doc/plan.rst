=================
Orpiment-KSE plan
=================

Design
======

Orpiment-KSE is the mass-cancel and kill-switch scope evaluator of the exchange gateway
chip. It sits between the session parsers (west) and the matching-engine link (east), and
it follows the order book through events from the order-state block (north). The chip
carries four copies, one for each group of member sessions.

Each copy holds up to 64 mass actions in slots. A block-new rejects new orders in its
scope until it is released. A cancel-all rejects them too, and it also cancels every
resting order in its scope and then ends by itself. A scope names a firm and a trader,
each of which may be a wildcard, a mask of the 128 instrument groups and a mask of the two
sides.

The block does two jobs.

* **Lookup.** Every NEW order reads one row from each of three transposed mask tables
  (firm, trader, instrument group). The AND of the three 64-bit words with the side and
  active masks gives the slots that match, and the lowest one gives the verdict. The
  block judges one order a cycle at 1031.25 MHz.
* **Sweep.** A shadow of the 1,024 resting orders sits in four SRAM banks, kept current by
  REST and GONE events. A starting cancel-all walks all four banks at once and sends a
  CANCEL for each resting order in its scope. A 32-entry window of orders that have left
  the verdict stage but have not yet rested is checked against the cancel-all when it
  starts, so no order slips between the verdict and the sweep.

The ports, message formats and ordering rules are given in *Orpiment-KSE interface*.

Units
=====

One module per file. The estimates are ASAP7 cells after synthesis, before buffering.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Unit
     - Function
     - Estimate
   * - ``kse_ingress``
     - Ingress register (L0), tag decode, table read addresses, window credits, compile
       register count and the other stalls, all decided before acceptance
     - 1,500
   * - ``kse_lookup``
     - Read-data registers, compile-register compares, AND of the words with the side,
       active and compare terms, priority pick, verdict
     - 5,000
   * - ``kse_compiler``
     - Slot table and side masks in flops, eight compile registers on one row walk,
       refusals, sweep dispatch
     - 9,000
   * - ``kse_descriptor_pipe``
     - The 256-bit message from L1 to L4, aligned with the lookup
     - 1,500
   * - ``kse_egress``
     - Egress queue of 8 messages with the egress register (L5) at its head, window push,
       credit return for rejected orders
     - 3,500
   * - ``kse_window``
     - 32-entry FIFO of order keys with a cancel-due mark and slot per entry, checked in
       one cycle against a starting cancel-all
     - 10,000
   * - ``kse_event_cdc``
     - Event input register and 8-word asynchronous FIFO, ``os_clk`` to core_clk
     - 1,200
   * - ``kse_events``
     - Applies up to three records a cycle: window pops, shadow writes and valid bits,
       due CANCELs, protocol checks
     - 2,000
   * - ``kse_shadow``
     - Four bank wrappers, 1,024 valid and 1,024 cancel-sent flops, bank arbitration
       between event writes and lane reads
     - 5,000
   * - ``kse_sweep``
     - Four lane read pipelines, OR of the contexts' matches, lowest slot
     - 2,000
   * - ``kse_sweep_context``
     - Scope registers, start rows, walk count and end condition of one cancel-all
     - 1,300 each
   * - ``kse_cancel_queue``
     - Due store (32), lane queue (16), pending STATUS and sticky bits, output priority,
       credit count
     - 4,500
   * - Wrappers
     - ``kse_mask_ram``, ``kse_shadow_ram``, ``kse_clock_gate``, ``kse_sync``,
       ``kse_reset_sync``
     - 300

The sum is about 45,500 cells plus 1,300 for each sweep context: 48,100 with two contexts,
50,700 with four and 55,900 with eight. About 15,700 of the cells are flops at eight
contexts. On these estimates four contexts come nearest the chip's figure of 50,000, and
the trial synthesis sets ``SWEEP_CONTEXTS`` within 2 to 8. If the design is then still off
that figure, its planned size is corrected here and nothing is added to reach it.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 30 16 24

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_firm_table``
     - fakeregfile_128x64, 1R1W, bit write mask
     - 8.36 x 33.6
     - Row = firm
   * - ``u_trader_table_low``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - Traders 0 to 127
   * - ``u_trader_table_high``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - Traders 128 to 255
   * - ``u_group_table``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - Row = instrument group
   * - ``u_shadow_bank0`` to ``3``
     - fakeram_256x64, 1RW, no mask
     - 16.72 x 42.0
     - Bank = index[1:0], row = index[9:2]

The tables sit behind ``kse_mask_ram`` and the banks behind ``kse_shadow_ram``. Every pin
is on the macro's west edge on M4, so a macro faces its logic by orientation (R0 or MY).
The kit ships LEF and a typical-only Liberty, so the macro arcs take a 10% derate and
every figure that rests on them is an estimate: clock to output 218 ps (240 ps derated),
setup and hold 50 ps. Our own behavioural models read before they write when a read and a
write meet on one row.

Bit s of firm row f is set when slot s names firm f or any firm, and likewise for trader
rows. Bit s of group row g is bit g of the slot's group mask. A shadow row holds the
static key of a resting order: handle (32), firm (7), trader (8), group (7) and side (1),
55 of the 64 bits.

Pipeline
========

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Stage
     - Work
     - Placed at
   * - L0
     - Ingress register (the acceptance edge). Tag decode drives the table read
       addresses. The compile-register compare terms are computed from the L0 key.
     - West edge
   * - L1
     - The tables' own input registers. INSTALL and RELEASE take effect here. The active
       and compiling masks are sampled and the compare hits registered.
     - Mask tables
   * - L2
     - Read-data registers at each table's pin edge
     - Table channel
   * - L3
     - AND of the four words with the side, active and compare terms (the trader word is
       taken from the low or high table by trader bit 7)
     - Table channel
   * - L4
     - Priority pick and, from release 1.2, the block-new flag; verdict register
     - Table channel, east side
   * - L5
     - Egress register at the head of the egress queue, window push
     - East edge

Verdict stage
-------------

L4 forms the verdict byte from the L3 hit vector and the slot kinds that travel with it
(sampled at L1 with the active and compiling masks, and carried to L3 beside the hit). The
priority pick finds the lowest-numbered hit in eight groups of eight slots and then across
the groups, as one-hot AND-OR trees, and gives reject (any hit) and the slot number.

Bit 6 follows *Orpiment-KSE interface*, section Verdict byte. Releases 1.0 and 1.1 took the
kind of the picked slot through the same one-hot trees. From release 1.2 bit 6 is the OR over
the 64 slots of hit AND kind, beside the pick: it needs no priority and is shallower than the
pick. In the RTL it is ``pick_block_new = |(l3_hit & l3_kind)`` in ``kse_lookup``. On the
layout of release 1.2 it is four gates from the L3 flip-flops to the ``l4_verdict[6]``
flip-flop (32 OA22 on the QN outputs of two slots' hit and kind, two levels of AND4 and a
NAND2), made as an ECO on the routed database of release 1.1; the cells of the old kind pick
are gone. The flag loads with the rest of the verdict under the L4 clock gate, whose enable
is the L3 valid, so the stage's gating is unchanged.

The egress register loads five edges after acceptance, against the specification's limit
of 8 counted from the first edge at which the message is presented. The tables are read
only for NEW orders. The pipeline never stalls. INSTALL, RELEASE and CONFIG leave it at
L1, and NEW and OTHER enter the egress queue at L5 whether or not ``egress_ready`` is
high. The ingress closes early enough that the queue never overflows: it keeps room for
every message in L0 to L4 and one more accepted before the ready register can fall.

Event path
----------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Step
     - Clock
     - Work
   * - Input
     - ``os_clk``
     - Event input register, loaded at the transfer edge
   * - Write
     - ``os_clk``
     - FIFO entry write at the next edge, Gray write pointer
   * - Sync
     - core_clk
     - Two synchronizer stages on the write pointer
   * - Read
     - core_clk
     - Word register in ``kse_events``
   * - Apply
     - core_clk
     - Records applied, window pops counted into ``window_pops``

The read pointer returns through two ``os_clk`` stages for the full flag. From the event
transfer to the pop takes at most 6.32 core_clk periods, which sets the order-state
block's budget in *Orpiment-KSE interface*, section Window budget.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - R0
     - Lane row address into the bank, after arbitration with event writes
   * - R1
     - Read data registered at the bank's pins
   * - R2
     - Match register: each active context compares the entry with its scope. The entry
       must be valid and not cancel-sent, and no GONE or REST may have reached its index
       since R0. The matches of all contexts are ORed and the lowest slot kept.
   * - R3
     - Lane queue write, and the entry is marked cancel-sent

Compile walk
============

An INSTALL loads one of eight compile registers at L1 with its scope and the walk's
current row as its start row. One circular walk over the 128 rows writes row r of all
four tables in one cycle (trader high gets row r + 128), with one write-mask bit for each
compiling slot. The walk advances only while some register is compiling. A slot is compiled once
the walk has written all 128 rows from its start row.

While a slot compiles, its table bit is ignored and the compare term is used instead. The
term is computed from the order at L0 against every compile register and registered at
L1, so a row written in the same cycle as a lookup of it never matters. The compiling bit
clears at the edge of the last row write, and the first lookup that uses the table bit
reads one edge later, because a read in the cycle of the write returns the old row. At
that same edge the register is free and a new INSTALL can load it, so eight INSTALLs fit
in every 128 cycles. The ingress counts a register that frees by the next L1 edge as free.

A block-new frees its register when its compile ends. A cancel-all keeps its register
until its compile has ended and a sweep context has taken its scope. A RELEASE of a
compiling block-new frees its register at L1, and the walk stops writing that slot.
Rows left half written are ignored until an INSTALL compiles the slot again.

Window, shadow and sweep
========================

Window
------

An accepted NEW order takes a window credit at the ingress. When it enters the egress
queue at L5 with reject 0 its key is pushed into the window, and a rejected order returns
its credit at that edge, whether or not messages wait ahead of it in the queue.
A REST writes the window head's key into the shadow at the record's index and pops it in
the same cycle, and a DONE pops it. Each pop returns a credit through ``window_pops``.

A cancel-all becomes eligible when its INSTALL reaches L5. By then every order accepted
ahead of it is in the window, in the shadow or gone. The compiler offers the oldest
eligible cancel-all to the sweep, and a free context takes it when the due store can hold
its marks. In the start cycle the whole window is checked against the scope and the
matching entries are marked cancel-due, with no CANCEL yet. The check sees the window as
it was before that cycle's pops, and an entry popped in that cycle carries its new mark.

The due store holds 32 CANCELs. A start marks entries only if the marked entries already
in the window, the due-store entries and the new marks number at most 32, else the start
waits. When a marked entry rests, its CANCEL goes into the due store with the shadow index
and the entry enters the shadow marked cancel-sent. When it leaves by DONE, the mark and
its room are dropped. Event processing therefore never waits for the queue or for
credits.

Shadow
------

A shadow entry is a row of 55 static key bits in its bank and two flops, valid and
cancel-sent. A REST writes the bank and sets valid. A GONE writes no bank and clears
valid at once. Event processing applies up to three records a cycle in order and stops at
the first record that cannot go in this cycle (a second REST into one bank, or a bank
reserved for its lane).

Each bank gives a write priority over its lane's read, except that a lane denied in the
previous cycle takes the bank. A lane therefore reads at least every other cycle. When the
order-state block rotates index[1:0] through all four banks over consecutive RESTs, no word
puts two RESTs into one bank, and outside a sweep every word is applied in one cycle.

During a sweep a REST written to bank b denies lane b, which then reserves the bank for the
next cycle. A word of three RESTs applied in the cycle after another such word always meets
two reserved banks, so it takes two cycles. The 8-word event FIFO absorbs this within the
window budget, because RESTs come at most one a core cycle and the order-state block can
hold back only those of the last 12 ``os_clk`` cycles, about 16, or six words.

Sweep
-----

Each lane has its own row pointer. A context's start row in each lane is the lane's first
read after the start, and its walk ends when every lane has read its 256 rows from there.
Every active context judges each entry that a lane reads. The lane ORs the matches and
queues one CANCEL with the lowest matching slot, so one read gives at most one CANCEL for
each lane, and the number of CANCELs does not depend on ``SWEEP_CONTEXTS``. A lane reads
only when the 16-entry lane queue has room for every read in flight that can still produce
a CANCEL. The room flag is registered, so it keeps one place for each lane and each of the
two cycles that it looks ahead, and then counts a read at R1 only when its entry is valid
and not cancel-sent, and at R2 only when some context matches it.

A context records the window tail at its start. It ends when its walk has ended, the
window head has passed that tail, and the due store and lane queue have sent every entry
that they held when those two conditions were met. It then queues its SWEEP_DONE. The
cancel port sends STATUS first, then due CANCELs, lane CANCELs and SWEEP_DONE words.

After ``os_rst_n`` alone, every context keeps its scope and restarts its walk from row 0 of
each lane. The shadow is then empty, so the walk finds nothing and the context ends with
its SWEEP_DONE.

Clocks, resets and clock gating
===============================

Clocks
------

* The core_clk root sits at the die centre. The tree target is 350 ps insertion and 80 ps
  skew. Each SRAM clock pin has its own gate, which the tree script puts in the place of a
  leaf cell, so the macros are clocked at the registers' level and not on a tree of their
  own.
* The ``os_clk`` domain holds only the event input register, the FIFO entries and write
  pointer, and their synchronizers, on a small tree at the north edge centre.
* Every crossing goes through ``kse_sync`` (two flops) or through the Gray pointers of the
  event FIFO.

Both modes' constraints limit the slew on every clock-tree pin to 70 ps (set_max_transition
-clock_path), at every corner. The tree is built to meet it at the slow corner, and the
sign-off limit of 60 ps at the register clock pins at the typical corner follows from it.
The value comes from the library's transition tables and the leaf wires:

* Over output slews of 20 to 120 ps, the typical corner's transition is at most 0.76 of the
  slow corner's, for the tree buffer (BUFx12) and the clock gates (ICGx1 to ICGx4).
* A pin's slew combines the driver's transition and the wire's own part roughly as a root
  sum of squares, and only the driver's part scales with the corner. On the release-4 layout
  the wire part at a register clock pin was at most about 21 ps at both corners
  (``u_shadow.stage2_candidate[3]``: 31.9 ps at its driver and 37.8 ps at the pin at the
  slow corner).
* A pin at 70 ps at the slow corner with a wire part w reads
  sqrt(0.76^2 (70^2 - w^2) + w^2) at the typical corner, which stays under 60 ps for any w
  up to 42 ps, twice the largest seen.

The tree builder is given an aim of 60 ps at the register clock pins at the slow corner, as a
setting of the flow, 10 ps inside the limit for what extraction adds over its estimate. Taking
the aim from the limit itself (53.9 ps at the leaves) left 74.0 ps on a trunk wire on
release-7; with the aim, the worst tree pin read 60.1 ps at the slow corner on release-8 (run
records, clock-tree slew). Every tree net that spans more than 50 um also gets a rule of twice
the width and spacing on M4 to M7, but the router writes those wires at the least width, so
the rule does not lower their resistance as planned. A rule that the router can honour is
open.

Resets
------

Each raw reset enters a ``kse_reset_sync`` in each domain, four in all. In the core
domain, ``protocol_reset`` is the registered OR of both synchronized resets and
``core_reset`` is the registered core reset alone. In the ``os_clk`` domain
``os_side_reset`` is the registered OR of both. Flops use a synchronous reset, because the
ASAP7 scan flops have none, and no raw reset reaches a flop except through
``kse_reset_sync``.

``protocol_reset`` clears the protocol state of every core unit. ``core_reset`` also clears
the slot table, compile registers, contexts and sticky bits. After a reset the core side
raises a restart flag, which ``kse_sync`` carries into ``os_clk``. ``event_ready`` waits for
that flag and for ``os_side_reset`` to end, and ``ingress_ready`` waits for
``restart_busy`` to fall. The minimum reset length of 10.24 ns (11 core_clk or 8
``os_clk`` cycles) is derived in *Orpiment-KSE interface*, section Resets.

Clock gating
------------

Every register group that loads only on an event sits behind a ``kse_clock_gate``, and so
does every SRAM clock pin. A gate's enable is a signal that the design already has for the
group's load, or an OR of registers that covers every cycle in which the group can load.
Every gate's test enable is ``scan_en``. A gated group with a synchronous reset has that reset
in its enable: every registered enable is forced to 1 by the synchronized reset, and every other
enable names its reset term. Groups that hold only data (scopes, keys, words) have no reset.

A gate of more than 64 registers is placed beside the clock root by the tree script, so that
its whole group hangs below it and the tree up to the gates stays small. Such a gate sees its
clock well before a leaf register launches its enable, and its enable must come from registers
with at most a few levels of logic (section Gate enables). A smaller gate stays beside its
group as a leaf gate, and its clock comes late enough for an enable from deeper logic.

.. list-table::
   :header-rows: 1
   :widths: 24 18 36 10 12

   * - Gate
     - Group
     - Enable
     - Flops
     - Place
   * - descriptor ``g_stage[1..4]``
     - stages L1 to L4
     - registered, a cycle ahead
     - 256 each
     - root
   * - lookup ``u_l1_gate`` to ``u_l4_gate``
     - read addresses, read data, AND terms, verdict
     - registered, a cycle ahead
     - 8 to 449
     - root, L4 leaf
   * - compiler ``u_install_gate``, ``u_request_gate``
     - compile scopes and kinds, sweep request
     - registered L0 INSTALL enable, registered request enable
     - 1,488, 156
     - root
   * - compiler ``u_table_gate``
     - slot table (active, compiling, sweeping)
     - ``core_reset``, L0 INSTALL or RELEASE valid, sweep request or SWEEP_DONE valid, any
       register compiling
     - 192
     - root
   * - compiler ``u_walk_gate``
     - compile counts, row walk
     - ``core_reset``, L0 INSTALL valid, any register compiling
     - 63
     - leaf
   * - sweep ``u_scope_gate``
     - start scope and context
     - ``check_start``
     - 155
     - root
   * - context ``u_scope_gate``, ``u_walk_gate``
     - lane scopes, walk counts
     - registered, a cycle ahead
     - 594, 43
     - root, leaf
   * - window ``u_array_gate``
     - entry keys, marks
     - registered, a cycle ahead
     - 1,984
     - root
   * - window ``u_staging_gate``
     - push stage
     - ``window_push`` (a register)
     - 55
     - leaf
   * - window ``u_track_gate``
     - occupancy, check flags
     - ``protocol_reset``, staging valid, ``records_pending``, ``check_start``
     - 64
     - leaf
   * - events ``u_word_gate``
     - current event word
     - FIFO read valid
     - 63
     - leaf
   * - shadow ``u_state_gate``, ``u_read_gate``, ``u_command_gate``
     - valid and cancel-sent flops, lane reads, commands
     - registered (a record applied or a lane candidate next, a sweep active next or a
       grant), ``records_pending``
     - 2,048, 320, 291
     - root
   * - cancel queue ``g_lane_input[0..3]``
     - lane input registers
     - the lane's ``lane_cancel``
     - 48 each
     - leaf
   * - cancel queue ``g_due_input[0..2]``
     - due input registers
     - the record's ``due_cancel_valid``
     - 48 each
     - leaf
   * - cancel queue ``u_lane_gate``, ``u_due_gate``
     - lane queue, due store
     - registered, a cycle ahead
     - 768, 1,536
     - root
   * - cancel queue ``u_output_gate``
     - cancel word, SWEEP_DONE slot
     - ``send`` (a credit and a pending STATUS, due or lane CANCEL, or SWEEP_DONE)
     - 70
     - root
   * - cancel queue ``u_done_gate``
     - SWEEP_DONE counts
     - ``protocol_reset``, any context end, any SWEEP_DONE pending
     - 36
     - leaf
   * - egress ``u_fifo_gate``, ``u_head_gate``
     - egress queue, L5 register
     - registered, a cycle ahead
     - 1,903, 264
     - root
   * - ingress ``u_l0_gate``
     - L0 register
     - ``ingress_valid`` and ``ingress_ready``
     - 256
     - root
   * - event crossing ``u_input_gate``
     - event input register (``os_clk``)
     - ``event_valid`` and ``event_ready``
     - 64
     - leaf
   * - event crossing ``g_entry[0..7]``
     - one FIFO entry each (``os_clk``)
     - registered write select, a cycle ahead
     - 64 each
     - leaf
   * - table ``u_read_gate``, ``u_write_gate``
     - one SRAM clock pin each
     - the table's read enable from L0, ``table_write_enable`` (any register compiling)
     - pin
     - leaf
   * - bank ``g_bank_gate[0..3]``
     - one SRAM clock pin each
     - the bank's chip enable (the lane's grant or the registered write)
     - pin
     - leaf

The flop counts are those of the synthesized netlist. An SRAM's gate stands where the tree
would have put a leaf cell for the pin, so the macro is clocked at the registers' level. The
kit's models show that the gated pins read or write only when their own enable is high, so
gating changes no access, and the macros' timing views have no check that a gated clock
breaks.

The ingress register has no earlier enable than the port's own handshake, so its gate takes
``ingress_valid`` and ``ingress_ready``. With 256 flops the gate stands at the root. The port's
valid arrives 390 ps after the mean clock arrival at the port registers, about 300 ps, and the
root gate captures at about 40 ps in the next cycle, less setup and uncertainty. That leaves
about 250 ps for the input buffer, the AND and the 78 um from the west edge to the centre,
which release 1.0 met.

Power
=====

Idle is links up, clocks running, no orders and no sweep. The specification's limit for
standard-cell power there is 15% of the workload's, and release 1.1 aims at 10% without
raising the workload's standard-cell power. At idle the tables are not read, the banks are
not accessed, and every gate of the section Clock gating holds. What still toggles is the
clock tree up to the gates, the gates' own clock pins, and the flops that no gate covers:
270 on core_clk and 35 on ``os_clk`` in the synthesized netlist, out of about 16,000. They
are the synchronizers, the gates' enable registers, valid bits, pointers and counts, and the
credit and status registers, each of which can change in any cycle. On release-7 the idle
figure was 6.77% (1.42 against 20.95 mW, own idle check), and the tree up to the gates took
almost half of it.

Release 1.0 gated fewer groups. Its layout had 1,306 ungated core_clk flops and 92 on
``os_clk``, which took half of the idle standard-cell power, and its twelve SRAM clock pins
toggled every cycle (run idle-power-1 and release-6).

The grid has these layers:

* M1 and M2 rails along the rows;
* M5 and M6 straps;
* M8 and M9 top straps, with the block's supply pins on M9.

Signals stay on M1 to M7. The static drop may be at most 2% a rail, 12.6 mV at 0.63 V,
taking 4 mW for each of the eight SRAMs accessed every cycle. The SRAMs alone then draw
32 mW, about 51 mA. The macros' supply pins are horizontal M4 stripes across their whole
width, which the M5 straps cross and join.

Every macro has its M4 pins along one edge, and an M5 strap within a few tracks of that edge
leaves the pins no via site. The grid script therefore places the core M5 strap pairs so that
all eight pin edges lie in gaps between pairs, as far from a strap as the edges allow, while
keeping 0.2 um between the core straps and the macro grids' own M5 straps over the macros. The
choice steps by whole M5 tracks, and the flow stops if a strap ends up within two tracks of a
pin edge. No later stage cuts a strap.

Scan
====

We use full scan with 16 chains. Chains 0 to 14 hold the core_clk flops, about 1,000 each,
and chain 15 holds the ``os_clk`` flops, so no chain crosses a domain and no lockup latch is
needed. Flops are swapped to scan flops after the floorplan and the chains are stitched by
location after the first global placement, by scripts on the database. ``scan_en`` drives
every clock gate's test enable through a buffer tree. No chain ends on a synchronizer's
first stage. Shift runs at 10 ns with ``scan_en`` at 1, and the scan ports sit on the south
edge with 2.5 ns of external delay.

The 54 spare flops of section Spare cells are the one exception: they are scan flops outside
the chains, with their scan enable and scan input tied low, so that a metal-only ECO can use
one as a plain register. The scan shift check leaves them out of its count and fails unless
there are exactly 54.

Approved cells
==============

The kit script builds the approved cell list and the don't-use list from the installed kit. It
bars every cell that the kit's own flow bars, with two exceptions that the design needs: scan
flops (SDF*), because full scan puts one in place of every flop, and clock gates (ICG*), which
the clock gating instantiates. Their SLVT versions stay barred for hold margin at FF, as do
SLVT flops and latches, the flops without a scan twin and the fractional drives (``*xp*``,
``*x1p*``). Every stage of the flow loads the don't-use list with its libraries, so that no
stage or hook that inserts or sizes cells can reach a barred one. Our own approved-cell check
holds every instance of the placed database (in CI) and of every saved stage database and the
final one (in ``make signoff``) to the approved list, the SRAMs and the physical cells of that
list, and it fails on any barred or unknown cell.

Floorplan
=========

Outline
-------

The outline is a rectangle at 1.4:1 with west and east as the long edges, sized for 52%
starting utilization, which we count as cells and macros over the core area. At 50,000
cells it is derived as follows. A scan flop (SDFHx1) is 0.3645 um2, and we take 0.08 um2
for an average logic cell (a NAND2xp5 is 0.058 um2 and an AO22x1 0.131 um2).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - 14,500 scan flops at 0.3645 um2
     - 5,285
   * - 35,500 logic cells at 0.08 um2
     - 2,840
   * - Four shadow banks at 16.72 x 42.0 um
     - 2,809
   * - Four mask tables at 8.36 x 33.6 um
     - 1,124
   * - Total
     - 12,058
   * - Core at 52%
     - 23,188

A width of 128.7 um and a height of 180.2 um give 1.4:1. We round to 129 um (north and
south) by 181 um (west and east). The trial synthesis fixes the final outline.

Placement
---------

* **North band.** The four shadow banks sit along the north edge, y = 139 to 181 um, in two
  mirrored pairs. Bank 0 (MY) is flush with the west edge and faces bank 1 (R0) across a
  14 um channel that holds both banks' registers. Bank 2 (MY) faces bank 3 (R0) in the same
  way, with bank 3 flush with the east edge. The 34 um gap between the pairs holds the
  event FIFO and the north pins.
* **Table column.** The four mask tables sit at the centre west, x = 30 to 62.7 um,
  y = 57.8 to 125 um. ``u_firm_table`` and ``u_group_table`` (MY) are stacked on the west
  side, and ``u_trader_table_low`` and ``u_trader_table_high`` (R0) on the east side, all
  facing a central channel of 16 um that holds the read-data registers, the AND cone and
  the priority pick. The column's top is 14 um below the north band.
* **West strip.** The ingress register, tag decode and compiler lie between the table
  column and the west edge.
* **Below the north band.** The sweep lanes and contexts, with the cancel queue at the
  upper east edge next to the ``cancel_`` pins.
* **East and south east.** The descriptor pipeline, egress queue and window, with the
  ``egress_`` pins on the east edge below the cancel pins.
* **Pins.** The west edge takes the 258 ingress pins and the east edge the 332 egress and
  cancel pins, all between y = 0 and 139 um because banks 0 and 3 cover the edges above.
  The north gap takes the event pins and ``os_clk``, and the south edge the scan pins and
  ``core_rst_n``.

Every macro is flush with an edge or another macro, or at least 14 um from the next one.
Room for about five hold buffers an input is kept at each macro's pin edge.

Spare cells
-----------

From release 2.0 the block carries spare cells, so that a later logic change can be made in
the metal layers only. They are put in by the placement hook right after the scan chains are
stitched, in 54 groups on a 26 um grid over the core (6 columns by 9 rows). A group whose centre
falls on a macro or its 3 um halo moves to the nearest free place beside it. Every point of the
core outside the macros is then within 19.4 um of a group's centre.

Each group holds the kinds below, all LVT, with every input tied low through the group's own
TIELOx1. In all the groups hold 162 OA22, 108 AND4 and 108 NAND2. A change of release 1.2's size
(32 OA22, 10 AND4 and one NAND2 at the lookup unit's L3 registers) takes the OA22 of 11 groups:
on the first trial's placement (t20a) the 32nd nearest OA22 lies 54.8 um from those registers
and the 10th nearest AND4 35.5 um, so such a change would have wires of up to about 55 um.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Kind
     - Count
     - Area (um2)
   * - INVx2, BUFx2
     - 2 each
     - 0.262
   * - NAND2x1, NOR2x1, AND2x2, OR2x2
     - 2 each
     - 0.700
   * - AO21x1, OA21x2
     - 1 each
     - 0.190
   * - AO22x1
     - 2
     - 0.262
   * - OA22x2
     - 3
     - 0.437
   * - AND4x1
     - 2
     - 0.204
   * - SDFHx1 (scan flop)
     - 1
     - 0.365
   * - TIELOx1
     - 1
     - 0.044
   * - Group
     - 23 cells
     - 2.464

The 54 groups add 1,242 cells and 133 um2, 1.0% of the standard-cell area. Outputs stay open.
The names start with ``spare_`` followed by the group's column and row, so that a frozen check
can except them. The gates and ties are dont_touch and are set FIRM once detailed placement has
made them legal, so no repair sizes, moves or removes them. The spare flop has its clock on
``core_clk``, as an ordinary register, because a flop with a tied clock is an unclocked
register to the timer and the flow's constraint check stops on it. It is left out of dont_touch,
since the tree builder stops on a dont_touch sink, and it stays outside the scan chains, so the
scan shift check counts only the other flops. A metal-only ECO cuts a spare's inputs from the tie
net and wires them, and its output, to the changed logic.

The starting utilization stays that of the scan netlist with taps (52%). The spares count in the
placed, routed and signed-off cell counts and areas, and in the utilization and SLVT figures
measured on the layout.

Sizes and margins
=================

Port budgets
------------

The time left inside the block is the period less the external delay and the 30 ps setup
uncertainty. For an output we also take off about 70 ps of clock to output (a DFFHQNx1 at
the slow corner gives 55 to 90 ps).

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 23 23

   * - Edge
     - Period (ps)
     - External (ps)
     - Inputs (ps)
     - Outputs (ps)
   * - West (ingress)
     - 969.7
     - 390
     - 550
     - 480
   * - East (egress, cancel)
     - 969.7
     - 435
     - 505
     - 435
   * - North (event)
     - 1280
     - 640
     - 610
     - 540

Every port register is placed within a few microns of its pins. ``egress_ready`` feeds
the egress queue's advance, a fanout of about 270 flops, within its 505 ps.

Hold at the inputs is repaired against two edges. The sign-off times the inputs behind the
constraints' driving cell (BUFx4), and the hand-off views time them from an ideal edge, which
left release 1.1's views +0.6 ps of hold at FF on ``ingress_data[189]``. After the clock tree
the flow repairs hold once more with the early arrival of the ingress and event inputs taken
20 ps sooner, then sets it back. The views must keep at least +5 ps of hold at every corner in
the functional mode, which our hand-off check judges, and the sign-off at least 0.
``egress_ready`` and ``cancel_credit`` stay out of that pass, because their port buffers also
start setup paths with little slack.

SRAM paths
----------

* **Read.** The read data leaves a table 240 ps after the clock (derated) and is registered
  at the pins (L2), which leaves about 680 ps of the period less uncertainty and flop
  setup. L3 then has a whole cycle for the AND of four words that arrive from registers
  in one channel.
* **Address.** The L0 register launches the address to the tables' input registers 30 to
  60 um away, with 970 - 70 - 30 - 50 = 820 ps for decode and wire.
* **Hold.** Each SRAM input needs 50 ps of hold plus 8 ps of uncertainty and the skew to
  the macro's clock pin, about five buffers. A table has 144 inputs, so it needs about 720
  buffers (52 um2), and a bank has 74 inputs and needs about 370 (27 um2). Placed at half
  density, that is a strip of 3.1 um along a table's 33.6 um pin edge and 1.3 um along a
  bank's 42 um edge, which the 16 um and 14 um channels hold beside their logic.

Gate enables
------------

A gate's enable must settle before the gate's clock rises, less the gate's setup of about
40 ps. The launching register's clock comes from the same tree, so the time left for the
enable's logic and wire depends on where the gate stands.

* **Root gate.** The enable register at a leaf launches with up to 350 ps of insertion,
  and the gate beside the root sees its clock about 40 ps after the port. From the
  969.7 ps period we take 350 - 40 = 310 ps of clock difference, 30 ps of uncertainty,
  70 ps of clock to output and 40 ps of setup, which leaves about 520 ps. This is why a
  root gate's enable comes from registers through at most a few levels of logic, and why
  the insertion limit of 350 ps is also a limit on the enables.
* **Leaf gate.** The gate stands beside its group and sees its clock one gate delay and
  one buffer level before its registers, about 60 ps. The launching register can be
  anywhere on the tree, at most the skew limit of 80 ps later. That leaves
  969.7 - 60 - 80 - 30 - 70 - 40, about 690 ps.
* **Event port.** The event input register's leaf gate takes ``event_valid`` 640 ps
  after the ``os_clk`` edge, which leaves 1280 - 640 - 30 - 40 - 60, about 510 ps for
  the port's buffer, the AND with ``event_ready`` and the wire.

The new gates of release 1.1 and their enables:

.. list-table::
   :header-rows: 1
   :widths: 30 40 12 18

   * - Gate
     - Enable logic
     - Budget (ps)
     - Estimate (ps)
   * - compiler ``u_table_gate`` (root)
     - OR of eight registers and ``core_reset``
     - 520
     - 60
   * - sweep ``u_scope_gate`` (root)
     - start state, request valid and the contexts' busy flags, three levels
     - 520
     - 80
   * - cancel queue ``u_output_gate`` (root)
     - ``send``: credits, pending STATUS, queue counts and the SWEEP_DONE counts, four to six
       levels
     - 520
     - 200
   * - compiler ``u_walk_gate``, cancel queue ``u_done_gate``, window ``u_track_gate``
     - OR of registers, ``check_start``
     - 690
     - 60 to 100
   * - window ``u_staging_gate``, events ``u_word_gate``
     - a register, the FIFO's pointer compare
     - 690
     - 20 to 80
   * - cancel queue ``g_lane_input`` (4)
     - the lane's scope match against every context (firm, trader, 128:1 group bit, side)
     - 690
     - 350
   * - cancel queue ``g_due_input`` (3)
     - the event record's order logic against the window head and bank reservations, and
       the start's new mark from the registered check and counts
     - 690
     - 400
   * - table read and write gates (8), bank gates (4)
     - L0 valid and the trader bit, compiling flags, the lane's grant (from the contexts'
       registered needs and room) or the registered write
     - 690
     - 40 to 150
   * - event crossing ``u_input_gate``
     - ``event_valid`` and ``event_ready``
     - 510
     - 60
   * - event crossing ``g_entry`` (8)
     - registered write select
     - 690
     - 20

The estimates are for the enables as they are written, before placement. The deepest are
the lane and due inputs, which are leaf gates for that reason and keep about 300 ps. A
group that would need a root gate for a deeper enable would first get its enable
registered a cycle ahead, as the release 1.0 groups have.

Channels
--------

Rows in a channel narrower than 14 um get no well taps from the tap insertion, which
leaves them unusable. Macros are therefore flush with an edge or with another macro, or
at least 14 um apart. The tap insertion also keeps rows 2 um from every macro edge, so a
14 um channel has 10 um of rows.

RC set and correlation data
---------------------------

The flow estimates wires with a per-layer RC set, ``flow/layer_rc.tcl``. ``make rc-fit`` fits
its capacitances and resistances on a routed layout: the routed wires are extracted with the
platform's rules as sign-off extracts them, the database that the flow wrote after global route
and its repairs is estimated in the flow's router one layer at a time, and a least-squares fit
on the relative error, trimmed in rounds, picks the values that put the most nets over 20 um
within 10%. ``make check-rc-correlation`` then holds the committed set to the requirement on
the final layout: estimated wire capacitance at global route within 10% of extraction for 90%
of those nets, matched by name and pins, with nets made or rewired after global route reported
apart. ``make rc-split`` lays each miss to its length part or its capacitance-per-micron part.
The data (the extracted and estimated SPEF, the length and pin reports) is the correlation data
handed on with the flow.

About half of each net's extracted capacitance is coupling to its neighbours, and the set's
error follows that share, which a value per layer and micron cannot follow. Three attempts are
recorded in the run records (rc-fit-1 to rc-fit-3). The last put 64.9% of the nets within 10%
on the layout it was fitted on and 67.7% on release-6, and 85% of the misses come from the
capacitance per micron, so a per-layer set does not reach 90% on this block.

Verification plan
=================

The specification and the reference model ``kse_ref`` come before the RTL. The testbench
``kse_tb`` is self-checking, written from the specification by someone other than the RTL's
author, and runs in Verilator. It drives the ports only and compares every egress message,
verdict and cancel word with the reference model. An order-state model answers REST, DONE
and GONE within the interface's budgets, and a cancel receiver model grants credits. Each
run is chosen by ``+test=NAME +seed=N``, has a watchdog, and ends with ``BENCH PASS`` or
``BENCH FAIL``. All runs together take under 40 s.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - workload
     - At least 2,000 back-to-back NEW orders with ``egress_ready`` high, RESTs on rotating
       banks, three records a word, INSTALLs within the limit. Prints
       ``FIGURE order_rate_pct`` and ``FIGURE verdict_latency_cycles``, and gives the
       activity for power.
   * - idle
     - Links up with no orders and no sweep, then the first order after a long idle
   * - random_mix
     - Random tags, scopes, RELEASEs and egress back-pressure against the reference model
   * - core_reset
     - ``core_rst_n`` alone in mid-traffic at the minimum length, from a random start, and
       an access on every port in the first cycle after it
   * - os_reset
     - ``os_rst_n`` alone in mid-traffic and during a sweep, in each cycle of an event
       transfer, and the first access after it
   * - both_resets
     - Both resets together and overlapping in either order, at the minimum length
   * - install_burst
     - Eight INSTALLs back to back every 128 cycles with orders between, and a burst
       beyond the limit
   * - sweep_races
     - Overlapping cancel-alls, SWEEP_DONE against NEW, INSTALL and RELEASE of its slot,
       GONE and REST against lane reads in flight
   * - window_races
     - Window check against pops in the start cycle, marked entries resting or leaving,
       due-store room at a start
   * - status
     - Refused INSTALL and RELEASE, each protocol error, ``status_lost``, CONFIG clear
       and report
   * - credits
     - Credits at zero, at 31, and given in the cycle a word is sent, with a receiver that
       holds credits back while events continue
   * - event_banks
     - RESTs into one bank, lanes denied by writes, and the sweep bound under full event
       load

Two Murphi models check the ordering rules before the window and sweep RTL is written,
at the smallest size at which requests collide: two slots, two contexts, a window of two
entries and two banks of two rows. The message model treats any message that a state does
not expect as an error. The pipeline model steps the lookup, window, event and lane stages
cycle by cycle with only the stalls and bypasses that this plan states. Both check
ownership of slots, data, order and deadlock. Each counterexample becomes a directed test
in one of the runs above.

The bench reaches the design through its ports alone. Our own runs of it (``make sim``)
also bind a watch into every clock gate cell and shadow bank. In ``idle`` the watch holds every
gated clock and every bank quiet for 3,000 cycles, as the section Power states, and in
``sweep_races`` it requires a walk to read each bank row exactly once. Mutants that change only
a gate's activity are caught there, and a mutant of the event crossing that no port can see is
proved equal to the frozen RTL instead. ``make watch-mutants`` holds every gate of release 1.1
open in turn and requires the watched ``idle`` run to fail on each.

Our equivalence check proves the synthesized and placed netlists equal to the RTL at the
outputs and the SRAM pins (``make equiv`` and ``make equiv-placed``, run in CI), with the
registers not paired, so it does not compare register next states one by one. On release-6 the
sign-off's RTL comparison left ten compare points to random cycles, the next states of
``u_window.due_count[4:0]`` and ``u_window.new_mark_count[4:0]``. Nothing proves these ten as
compare points: only their effect at the ports and the SRAM pins is proved.

Our own scripts cover the scan shift through every chain, a four-state reset simulation
in which no control output is unknown after reset (every enable starts unknown), the clock
slew, insertion and skew, utilization, SLVT share, idle power ratio, RC correlation, the
stage guard bands and the loading of every hand-off view.

Trial synthesis
===============

The first synthesis ran at ``SWEEP_CONTEXTS`` = 8 on the full RTL, at the slow corner, with
register names and clock gates kept. It gave 101,778 cells, about twice the planned 50,000.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Plan estimate
     - Cells, 8 contexts
     - Cells, 2 contexts
   * - ``kse_shadow``
     - 1,500
     - 25,044
     - 24,998
   * - ``kse_window``
     - 10,000
     - 13,548
     - 13,482
   * - ``kse_cancel_queue``
     - 3,000
     - 12,771
     - 11,864
   * - ``kse_compiler``
     - 7,000
     - 10,852
     - 10,740
   * - ``kse_egress``
     - 1,500
     - 7,627
     - 7,644
   * - ``kse_lookup``
     - 4,000
     - 4,251
     - 3,927
   * - ``kse_sweep_context`` (all)
     - 1,300 each
     - 20,431
     - 5,261
   * - ``kse_sweep``
     - 1,500
     - 1,587
     - 955
   * - ``kse_event_cdc``
     - 1,000
     - 2,142
     - 2,125
   * - ``kse_descriptor_pipe``
     - 1,500
     - 2,081
     - 2,081
   * - ``kse_events``
     - 1,500
     - 774
     - 754
   * - ``kse_ingress``
     - 1,500
     - 622
     - 623
   * - Total
     - about 43,000
     - 101,778
     - 84,502

A context costs about 2,550 cells, so two contexts come nearest 50,000, and we set
``SWEEP_CONTEXTS`` = 2. The sweep time of one action does not change with it. A third
cancel-all waits in its compile register until a context frees.

The design is still off 50,000 by about 70%, and the difference lies in the fixes of the
second review, not in padding. The shadow's 2,048 valid and cancel-sent flops with their
decoders and read multiplexers take 25,000 cells, the due store and the four-write lane
queue take most of the cancel queue, the eight-message egress queue takes 7,600 and the eight
compile registers most of the compiler. We therefore correct the planned size to about
85,000 cells. The locked ``cells`` figure of 100,000 bounds the size check (at most 1.5 times
it after synthesis) and is not the planned size, which stays at about 85,000.

The outline follows from the area of the netlist that placement starts from by script, at 52%
starting utilization and 1.4:1. Every flop is counted as its scan twin, since the scan swap
follows the floorplan (15,992 flops, 1,166.5 um2 more than the synthesized netlist). The die is
155.466 um (north and south) by 217.620 um (west and east), 33,832 um2, and the core
151.146 x 213.300 um with a 2.16 um margin; with the taps the floorplan holds 52.4%.

The mask-table column snaps to a gap between core M5 strap pairs, which repeat every 5.4 um.
Only every second gap (10.8 um, 225 M5 tracks of 0.048 um) keeps the macro pins in the same
place on the M5 track grid: the gap between them, half a track off, left 1,436 spacing faults
between the pin vias and the tables' own M4 supply bars.

RTL freeze
==========

The RTL of release 1.0 was frozen at commit 094a7f4. The reports of the first full layout pass
asked for no RTL change: the routed block met setup and hold at every corner with the ECO stage,
and the bench, coverage and the mutant draw of the sign-off's default seed passed.

Release 1.1 lifted that freeze for one change, the clock gating of section Clock gating, whose
reason is the idle-power record of release 1.0 (run idle-power-1 and release-6): 14.28% of the
workload's standard-cell power at idle against the limit of 15%, half of it in 1,306 ungated
registers. The gating is commit 0f34399. Commit 782c370 followed it, because the sign-off's RTL
check could not read arrays whose elements each have a clock gate of their own, and made those
elements registers. The RTL is frozen again at commit 782c370. A later RTL change needs a reason
from a report, a review or a failing test, and its commit names it.

Release 1.2 changes one rule of the specification after that freeze: bit 6 of the verdict
byte (*Orpiment-KSE interface*, section Verdict byte) tells whether any matching slot is a
block-new, where release 1.1 gave the kind of the lowest-numbered one, because the session
layer must be able to tell a trader that a block-new is in force whichever slot the byte
names. Release 1.2 made that change as a metal-level ECO on release 1.1's routed database, with
the RTL, reference model and testbench change held as a patch on a copy of the frozen sources;
that build stays in the history at commit 4fa8741.

Release 2.0 lifts the freeze for that one change and folds it into the RTL (``rtl/kse_lookup.sv``,
with the reference model and the testbench). Its reasons are the specification's verdict byte
rule of release 1.2 and the release 1.2 bench, which fails on the frozen release 1.1 RTL
(install_burst, 20 block_new errors, recorded in release-9). The RTL is frozen again at the
commit that applies it; release 2.0's layout is built from it.
