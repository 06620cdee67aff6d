==============================
Orpiment-KSE integration notes
==============================

Orpiment-KSE is the mass-cancel and kill-switch scope evaluator of the exchange gateway chip.
The chip takes it as four instances of one hard block, ``kse``, one for each group of member
sessions. Each instance has its own ports, clocks, resets and scan chains, and the instances
share nothing. The block is signed off flat at its own level on ASAP7, and it is the first
block through the flow that later blocks will take as their template.

These notes give what the chip's integration and timing engineers need to place, connect,
time and power the block. The ports, message formats, handshakes and resets are specified in
*Orpiment-KSE interface*, and the floorplan, clocking and derivation of the budgets in
*Orpiment-KSE plan*.

Every figure names the run that made it and the report that holds it:

* **release-8** is the run of release 1.1, ``make signoff`` on a clean checkout of commit
  2d2ab63. It builds the block from the RTL to GDS with the ECO stage, writes the hand-off
  views, and then runs the whole sign-off, the scan shift and reset simulations, our own layout
  checks on the sign-off's parasitics and the hand-off check. Its figures come from the
  sign-off's ``report.json`` (named by key below), from the sign-off's own reports (the
  ``power``, ``ir``, ``timing`` and ``activity`` folders), from the flow's final report and
  from the log of ``make signoff``.
* **release-7** was the first build of release 1.1, ``make signoff`` on commit 83d992a. Its
  clock tree missed the 70 ps slew limit at SS (74.0 ps), and commit 3e98e0a fixed that by
  giving the tree builder a slew aim of 60 ps. Release-8 has the same RTL, outline, pins, grid
  and placement, and differs only in the clock tree, the routing and the repairs after the
  tree.
* **release-6** is the run of release 1.0, ``make signoff`` on a clean checkout of commit
  a022569, on the layout before the clock gating of release 1.1. Figures of our own checks
  that are marked release-6 come from its FIGURE lines and from the log of ``make signoff``.
* **handoff-4** is ``make handoff`` on release-6's final layout with the hand-off SPEF
  extracted by OpenROAD, followed by the hand-off check, ``make check-handoff-views``, which
  loads the views as the chip loads them. Figures marked handoff-4 are those of release 1.0's
  layout. Release-6's own views carried the router's extraction, and their hand-off check
  (handoff-3 in the run records) ran beside the later steps of ``make signoff`` (see What was
  run).

Figures that rest on the SRAMs' typical-only timing view, or on their power (see SRAM power),
are marked *estimate*.

Release 1.1
===========

Release 1.1 puts every register group that loads only on an event, and every SRAM clock pin,
behind a clock gate inside the block (*Orpiment-KSE plan*, section Clock gating). For the chip
this means:

* The gates are internal. The ports, their clocks and budgets, the outline and every signal
  and supply pin are those of release 1.0 (the pins of release-8's final DEF equal
  release-6's), so the chip's connections do not change.
* The workload's power fell from 89.0 mW on release-6 to 66.8 mW on release-8 (``power_mw``),
  mostly in the SRAMs, because the SRAM models charge their clock energy only when their clock
  pin toggles (see SRAM power). The static drop fell with it.
* The event input register and the event FIFO entries are now clocked behind gates, and the
  tree is built for a slew of 60 ps at its leaves, so the mean ``os_clk`` arrival at SS rose by
  85 ps from release-6 to release-8 (``clock_arrival_os_clk_func_SS_ns``, see Insertion delay
  and slew).
* The sign-off's setup slack at SS fell from +77.2 ps on release-6 to +55.6 ps on release-8
  (``setup_slack_ns``). Its worst path runs from register to register inside the block, from
  the L0 ingress register into the lookup's compare term (see Timing on the hand-off views).
* The hand-off's timing models, netlist and SPEF are release 1.1's, written from release-8's
  layout. The SPEF is OpenROAD's extraction, as the sign-off extracts, where release 1.0's
  views carried the router's.
* The least hold margin of the block is at an ``ingress_data`` port, +0.6 ps at FF on the
  hand-off views, which give the input an ideal edge (see Timing on the hand-off views).

Release 1.2
===========

Release 1.2 changes one rule of the specification after freeze: bit 6 of ``egress_verdict``
(*Orpiment-KSE interface*, section Verdict byte). For the chip this means:

* From release 1.2, bit 6 (``block_new``) is 1 when at least one active slot that matches the
  NEW order is a block-new, whichever slot bits 5:0 name. In releases 1.0 and 1.1 it was the
  kind of the lowest-numbered matching slot. The two differ only for an order that matches a
  lower-numbered cancel-all and a higher-numbered block-new. Bits 7 and 5:0, the zero byte of
  OTHER messages and of orders that match nothing, the latency and the order rate are those of
  release 1.1.
* The change is an ECO on release 1.1's routed database: 43 cells added at the lookup's L4
  stage, 34 cells of the old kind pick removed, no other cell moved or resized, and 272 nets
  rerouted. The sign-off's frozen check holds the ports, the pin shapes and their order, the
  outline, the clock tree and the placement of every other start cell to release 1.1's, so the
  chip's connections, the abstract's pins and the clock insertion do not change.
* The hand-off views of release 1.2 are written from the ECO's database into
  ``build/kse_eco/handoff/``, in the same way as release 1.1's (see Hand-off views): the
  netlist holds the new cells (95,243 standard cells and the eight SRAMs), and the timing
  models and SPEF are those of the ECO's layout. ``make handoff`` still writes release 1.1's
  views into ``build/kse/handoff/``.
* The timing of the ECO's layout equals release 1.1's in the sign-off's worst figures (setup
  +55.6 ps at SS, hold +9.4 ps at FF against +9.5 ps, release-9), since no worst path passes
  through the changed logic. The ECO's hand-off views load at every corner and mode and give
  the figures of release 1.1's views: setup +55.3 ps at SS and hold +0.6 ps at FF in the
  functional mode, on the ``ingress_data`` input with its ideal edge (see Timing on the
  hand-off views), and shift setup +534.0 ps at SS (release-9, ``make eco-handoff-views``).
  The figures of the sections below are release-8's unless they name a run of release 1.2.
* **release-9** is ``make signoff`` on a clean checkout of commit 4fa8741: release 1.1 rebuilt
  (its final DEF equals release-8's), the ECO on it, the views of both and both sign-offs with
  every own script.

Release 2.0
===========

Release 2.0 is a new layout, built from the RTL to GDS again (release-10). For the chip:

* The verdict byte is release 1.2's (bit 6, ``block_new``, from every matching slot), now in
  the RTL. Every other port behaviour, the latency and the order rate are unchanged.
* The ports, their clocks and budgets, the outline and every pin shape and place are those of
  release 1.1 and 1.2: the PINS section of release-10's final DEF equals release 1.1's byte for
  byte, and the die is 155.466 by 217.620 um.
* The netlist carries 54 spare groups named ``spare_<column>_<row>_*`` on a 26 um grid, each
  with 21 gates (INVx2, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, AO21x1, OA21x2, AO22x1, OA22x2,
  AND4x1, all LVT), one SDFHx1 and one TIELOx1 whose output ties every spare input low. The
  spare flops are clocked by ``core_clk`` and stand outside the scan chains, so the chip's
  scan patterns see 15,999 chained flops as before. Spare outputs are open. A metal-only change
  of the block can use them (*Orpiment-KSE plan*, section Spare cells).
* Every cell is on the approved list: no stage of the layout holds a cell of the don't-use
  list (release 1.1's final netlist held 17,721), and scan flops and clock gates are the only
  cells used that the kit's own flow bars (*Orpiment-KSE plan*, section Approved cells).
* Long clock-tree wires carry a double-spacing rule that the router keeps, so the insertion
  figures of section Insertion delay and slew now come from a tree whose trunk is ruled as
  drawn.
* Hold at the inputs is repaired against the hand-off views' ideal edge as well as against the
  BUFx4 of the constraints. On release-10's views the worst hold in the functional mode is
  +8.6 ps at FF, on an internal scan-input path (release 1.1: +0.6 ps on ``ingress_data[189]``),
  and every input's hold is larger.
* The sign-off's setup slack at SS is +37.0 ps (release 1.1 and 1.2: +55.6 ps), on the same
  register-to-register path family as before, from ``u_ingress.l0_data[47]`` into
  ``u_lookup.l1_compare_term[44]``; hold at FF is +8.6 ps (``hold_slack_ns``) and the workload
  power 67.3 mW (``power_mw``, estimate).
* The figures of the sections below are release-8's unless they name release-10.

Release 2.1
===========

Release 2.1 mends two defects of the sweep logic in the RTL and is a new layout from the RTL
again (release-11). For the chip:

* After ``os_rst_n`` alone every cancel-all ends with its SWEEP_DONE, also when the reset
  falls in the cycle in which its sweep would start, and a STATUS word that waits for a credit
  is kept over it, as *Orpiment-KSE interface*, section Resets, states. Release 2.0 could
  leave a slot a cancel-all until ``core_rst_n`` and lose that STATUS word.
* A cancel-all meets the sweep bound in a full shadow. Release 2.0's lanes stopped for each
  CANCEL, so a sweep with 16 CANCELs among 1,020 resting orders ended 13 cycles past the
  bound.
* The order-state block's rules are stated more exactly (*Orpiment-KSE interface*, section
  Integration rules): it ignores a CANCEL unless the order resting at its index is live and
  carries its handle, rests no order at an index whose previous order carried the same handle,
  and rotates index[1:0] through all four banks over consecutive RESTs. The minimum reset
  length stays 10.24 ns.
* The ports, their clocks and budgets, the outline, the pin scripts and the spare groups are
  those of release 2.0. The sign-off's setup slack at SS is +35.9 ps (release 2.0: +37.0 ps) on
  the same path family, hold at FF +8.9 ps (``hold_slack_ns``), and the workload power
  67.6 mW (``power_mw``, estimate).
* On release-11's hand-off views the worst hold in the functional mode is +6.7 ps at FF, on the
  ``egress_ready`` input with its ideal edge (+12.4 ps at TT, +19.4 ps at SS). The flow's
  second hold repair against the ideal edge covers the ingress, event and scan inputs only,
  because the port buffers of ``egress_ready`` and ``cancel_credit`` also start setup paths
  with little slack. A chip whose ``egress_ready`` driver and wire add no delay at FF keeps
  6.7 ps there.
* The figures of the sections below are release-8's unless they name release-10 or
  release-11.


Hand-off views
==============

``make handoff`` writes the views into ``build/kse/handoff/`` from the final layout (the ECO
run's database). Each corner is written in sessions that load that corner alone, because a
session with several corners puts the slow clock-to-output into every view. OpenROAD first
extracts the corner's SPEF from the final DEF, and the router then writes the corner's timing
model from that SPEF. The constraints that the views are written from leave out
``set_driving_cell``, since the timing model would otherwise count the driver of each input
into every arc. Release 1.1's views are written in this way by release-8 from its own final
layout, so the netlist, the timing models and the SPEF hold the clock gates of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 52

   * - View
     - File
     - Corners, modes
     - Made by, and what it does not model
   * - Layout
     - ``kse.gds``
     - all
     - The merged GDS of the final layout. The kit's SRAMs (fakeram_256x64,
       fakeregfile_128x64) have no layout of their own, so their cells are empty in the
       GDS and the chip's merge must supply or accept them as the block's sign-off did.
   * - Abstract
     - ``kse.lef``
     - all
     - OpenROAD's abstract writer with every occupied layer bloated to the outline (see
       Abstract). It has no antenna data on its pins.
   * - Netlist
     - ``kse.v``
     - all
     - The final netlist with the scan chains stitched: 95,234 standard cells and the
       eight SRAMs (``placed_cells``, release-8). Tap and filler cells are not in it.
   * - Timing model
     - ``kse_slow.lib``, ``kse_typical.lib``, ``kse_fast.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, in mode ``func`` only
     - OpenROAD's ``write_timing_model`` on the routed netlist with that corner's SPEF.
       It holds the port arcs (setup and hold at every input, clock to output at every
       output, early and late), the clock-tree insertion of both clocks and a minimum
       period. It has no OCV derate, which the chip applies, no power data and no shift
       mode. The SRAMs' timing at every corner is their typical view with a 10% derate,
       so the minimum period is an estimate (no port arc passes through an SRAM). On release
       1.0's layout it gave ``core_clk`` 896.4 ps and ``os_clk`` 730.5 ps at SS (handoff-4,
       ``minimum_period`` arcs of ``kse_slow.lib``).
   * - Parasitics
     - ``kse_slow.spef``, ``kse_typical.spef``, ``kse_fast.spef``
     - SS, TT, FF
     - OpenROAD's extraction of the final DEF with the platform's rules, coupling included,
       and the RC set's via resistances, which is how the sign-off extracts. The rules have
       one RC corner, so the three files are equal. The sign-off's extraction of release-8
       holds 121.82 pF of wire capacitance (``wire_capacitance_SS_pf``). On release 1.0's
       layout each hand-off file equalled the sign-off's SPEF of its corner past the date in
       the header (handoff-4). The router's extraction, which release-6's own views carried,
       read 129.73 pF there against the sign-off's 118.47 pF.
   * - Constraints
     - ``kse_func.sdc``, ``kse_shift.sdc``
     - ``func``, ``shift``
     - ``write_sdc`` of each mode's constraints as read in a session of the slow corner.
       Port delays refer to a register clock pin near the mean clock arrival
       (``-reference_pin``), and no input has a driving cell. The shift copy holds the
       select pins (``SE``) of every scan flop at 1 (15,992 on release-6) and leaves
       ``scan_en`` free with its port delays (see Scan).

Timing on the hand-off views
----------------------------

The hand-off check loads each corner and mode in a fresh session: the abstract with the kit's
technology, cell and SRAM LEF, the timing model with the kit's Liberty of that corner, and then
the netlist with the mode's SDC and the corner's SPEF. It fails on a loaded net without
parasitics, on an unconstrained endpoint, or where the timing model's pins, the abstract's and
the netlist's ports disagree. On release-8 every view loaded at every corner and mode, with no
warning of its own (30 STA-1212 warnings come from the kit's Liberty), every loaded net was
annotated (37 drivers without parasitics, none with a load), and no endpoint was unconstrained.
Release 1.0's views gave the same on handoff-4, with 38 drivers without parasitics.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner, mode
     - Setup, sign-off
     - Hold, sign-off
     - Setup, hand-off views
     - Hold, hand-off views
   * - SS, ``func``
     - +55.6 ps
     - +30.7 ps
     - +55.3 ps
     - +8.9 ps
   * - SS, ``shift``
     - +534.0 ps
     - +30.7 ps
     - +534.0 ps
     - +8.9 ps
   * - TT, ``func``
     - +215.0 ps
     - +18.5 ps
     - +221.4 ps
     - +4.0 ps
   * - TT, ``shift``
     - +683.7 ps
     - +18.5 ps
     - +683.7 ps
     - +4.0 ps
   * - FF, ``func``
     - +264.8 ps
     - +9.5 ps
     - +268.8 ps
     - +0.6 ps
   * - FF, ``shift``
     - +763.5 ps
     - +9.5 ps
     - +763.5 ps
     - +0.6 ps

The sign-off's figures are release-8's, with the sign-off's extraction and a BUFx4 driving
every input (``setup_slack_func_SS_ns`` and the like). The views' figures are release-8's own
hand-off check (``setup_slack_ps_SS_func`` and the like), with the views' SPEF, which is the
sign-off's extraction. Setup on the views came within 0.3 ps of the sign-off at SS and equal in
``shift``. At TT and FF their worst setup path in ``func`` starts at the input ``egress_ready``,
which they give an ideal edge, and reads 6.4 and 4.0 ps above the sign-off. The setup figures
include paths into and out of the SRAMs and are estimates.

On release-8 the sign-off's worst setup path at SS runs from register to register inside the
block, from the L0 ingress register ``u_ingress.l0_data[47]`` into the lookup's compare term
``u_lookup.l1_compare_term[51]`` (+55.6 ps). At TT and FF it starts at the input
``egress_ready`` (``timing/func/*/setup.rpt``). The SS path starts at no port, so the chip's
driver and wire on an input do not enter it. The flow's own final report of the ECO run times
the router's extraction and read +47.3 ps at SS (``6_finish.rpt`` of release-8).

With a BUFx4 on every input, the sign-off's worst hold paths on release-8 lie inside the block
at SS and TT. At FF the worst is the port path from ``ingress_data[120]`` into its L0 register
``u_ingress.l0_data[120]`` (+9.5 ps, ``timing/func/FF/hold.rpt``). The hand-off SDC gives the
inputs an ideal edge, and on the views the worst hold path at every corner runs from
``ingress_data[189]`` into ``u_ingress.l0_data[189]``. At FF it has +0.6 ps, the least hold
margin of the block. The flow repairs hold with the BUFx4 driver of the constraints, and on
release-8 one hold buffer sits on ``ingress_data[189]``, where release-7 had two and its views
held no path below +9.1 ps at FF. A chip whose driver and wire on ``ingress_data`` add no delay
over an ideal edge has no margin there.

Abstract
========

The outline is 155.466 um (north and south) by 217.620 um (west and east), 33,833 um2, with
the core 2.16 um inside it on every side (``die_width_um``, ``die_height_um``, release-8).
Every signal pin is a 0.024 x 0.084 um shape on the outline, on M4 on the west and east
edges and on M5 on the north and south edges. Coordinates below are from the block's
lower-left corner, from release-6's ``kse.lef``. Release-8's final DEF places every pin at the
same point.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - Edge
     - Pins
     - Layer
     - Span along the edge
   * - West
     - ``ingress_data[255:0]``, ``ingress_valid``, ``ingress_ready``, ``core_clk``
     - M4
     - y = 4.6 to 171.2 um, ``core_clk`` at y = 108.828
   * - East
     - ``egress_data[255:0]``, ``egress_verdict[7:0]``, ``egress_valid``, ``egress_ready``
     - M4
     - y = 4.4 to 137.4 um
   * - East
     - ``cancel_data[63:0]``, ``cancel_valid``, ``cancel_credit``
     - M4
     - y = 138.4 to 171.2 um
   * - North
     - ``event_data[63:0]``, ``event_valid``, ``event_ready``, ``os_clk``, ``os_rst_n``
     - M5
     - x = 53.1 to 102.3 um, ``os_clk`` at x = 77.244
   * - South
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``core_rst_n``
     - M5
     - x = 6.4 to 149.1 um, ``core_rst_n`` at x = 77.244

Above y = 173.5 um the west and east edges are covered by the outer shadow banks, and the
north edge outside the central gap by the bank pairs, so no pin sits there.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Layer
     - Use in the block
     - Open to the chip over the block
   * - M1, M2
     - Cell pins and supply rails (M2 carries signals as well)
     - no
   * - M3 to M6
     - Signals, supply straps on M5 (5.4 um pitch, and 2.7 um over the SRAMs) and M6
     - no
   * - M7
     - Signals, and sparse supply straps on a tenth of the tracks (10.8 um pitch)
     - no
   * - M8
     - Supply straps only, 1.6 um wide at 10.8 um pitch
     - no
   * - M9
     - Supply straps only, 1.6 um wide at 10.8 um pitch, which are the block's VDD and
       VSS pins
     - only the chip's supply straps on the block's M9 pins

Routed signal wire per layer at release-8 (``wire_length_M2_um`` to ``wire_length_M9_um``):
M2 115.8 mm, M3 189.0 mm, M4 154.4 mm, M5 125.2 mm, M6 99.4 mm, M7 63.0 mm, and none on M1,
M8 and M9.

The abstract obstructs the whole outline on M1 to M9 and on the threshold-voltage implant
layers, so the chip can place nothing inside it and route no signal across it. Nets between
the block and its neighbours go around it. The abstract has no halo. The block's own rows end
2.16 um inside the outline, so chip cells may abut it. No chip-level placement beside the
block has been tried.

Supply connection
-----------------

The block's supply pins are 14 VDD and 14 VSS stripes on M9, vertical, each 1.6 um wide and
running from y = 2.151 to 215.469 um. VSS stripes start at x = 3.36 um and VDD stripes at
x = 6.56 um, each repeating every 10.8 um. Inside the block they join the M8 straps, which
join M7, M6, M5 and the rails below. The M5 straps over the SRAMs lie on the same tracks as
the core's, and every SRAM pin edge lies in a gap between two strap pairs, so no strap is cut
beside an SRAM. On release-8 the nearest strap lay 0.632 um from a pin edge (the grid step's
line in the log of ``make signoff``).

The chip connects its grid only through these pins. Its M9 straps must land on the
block's M9 stripes, so where the chip's M9 grid runs on across the block it takes the same
10.8 um pitch and offsets there. The chip's M8 straps stop at the outline, because the
block's own M8 straps fill it. The sign-off's drop analysis fed each rail over the whole of
its 14 stripes, which assumes that the chip's M9 covers every stripe along its length.

Clocks
======

Both clocks enter at ports, ``core_clk`` on the west edge (969.697 ps, 1031.25 MHz) and
``os_clk`` on the north edge (1280 ps, 781.25 MHz). They are asynchronous to each other, and
every crossing between them is inside the block. In mode ``shift`` both run at 10 ns. The
``core_clk`` root and its gated groups sit at the die centre, and ``os_clk`` has a small tree
at the north edge centre.

Every register group that loads only on an event, and every SRAM clock pin, has its own clock
gate inside the block. A gate of more than 64 registers stands beside the ``core_clk`` root,
and a smaller one beside its group. The tree script attaches each SRAM's gate to the tree so
that the macro is clocked at the registers' level. The gates make no difference at the ports.
The chip drives ``core_clk`` and ``os_clk`` as before, and ``scan_en`` opens every gate in a
shift.

Both modes' constraints limit the slew at every pin of either tree to 70 ps
(``set_max_transition -clock_path 70``), and the hand-off SDC keeps the limit. *Orpiment-KSE
plan*, section Clocks, derives the value from the library. The tree builder aims the register
clock pins at 60 ps at SS, 10 ps inside the limit. Tree nets that span more
than 50 um carry a wide routing rule (twice the width and spacing on M4 to M7), but the router
kept their wire at the least width and wrote it as taper (9,154 um on release-8, in the routing
step's lines of the log of ``make signoff``), so the tree's wires are of the default width.

Insertion delay and slew
------------------------

The chip balances its tree to the block's clock ports with these figures. The timing model
carries the same insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
each clock pin, so a chip-level timer reads it from the model.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 39

   * - Figure
     - SS
     - TT
     - FF
     - Run and source
   * - ``core_clk``, register and SRAM clock pins, earliest to latest
     - 279.5 to 313.2 ps
     - 199.3 to 225.9 ps
     - 154.3 to 178.7 ps
     - release-8, own clock-tree check (``clock_insertion_ps_*_func`` and its INFO lines): late
       arrival, with the sign-off's SPEF, a BUFx4 driving the port and 5% OCV
   * - ``core_clk`` skew
     - 33.8 ps
     - 26.6 ps
     - 24.5 ps
     - release-8, own clock-tree check (``clock_skew_ps_*_func``)
   * - Worst slew at a pin of either tree, limit 70 ps
     - 60.1 ps
     - 46.7 ps
     - 44.3 ps
     - release-8, own clock-tree check (``clock_slew_ps_*_func``)
   * - ``core_clk`` mean arrival at the port registers
     - 266.9 ps
     - 193.6 ps
     - 152.3 ps
     - release-8, sign-off (``clock_arrival_core_clk_func_*_ns``)
   * - ``os_clk`` mean arrival
     - 184.5 ps
     - 137.3 ps
     - 110.6 ps
     - release-8, sign-off (``clock_arrival_os_clk_func_*_ns``)
   * - ``core_clk`` on the hand-off views, earliest early to latest late arrival
     - 207.2 to 279.4 ps
     - 153.4 to 206.3 ps
     - 121.5 to 166.7 ps
     - release-8, hand-off check (``clock_arrival_ps_core_clk_*_func``), no driver, 5% OCV
   * - ``os_clk``, the same
     - 151.0 to 181.9 ps
     - 115.3 to 137.5 ps
     - 94.0 to 113.7 ps
     - release-8, hand-off check (``clock_arrival_ps_os_clk_*_func``)

The figures are the same in both modes, because ``scan_en`` changes no clock path. On
release-8 the latest ``core_clk`` pin at SS is an SRAM clock pin (the firm table's read clock)
and the earliest an egress register, so the insertion at SS rests in part on the SRAMs' typical
view. At TT and FF the earliest pin is a shadow write register and the latest a register of the
cancel queue. The own check drives the port with a BUFx4, which the hand-off SDC leaves out,
so a chip that drives ``core_clk`` with a weaker buffer or a longer wire sees more.

The mean ``os_clk`` arrival of release-8 lies 85 ps above release-6's 99.5 ps at SS. The event
input register and the FIFO entries are now clocked through their gates, and the tree built for
the aim of 60 ps reaches the ``os_clk`` registers about 25 ps later than the tree of the earlier
aim did on the same placement (192.0 to 197.0 ps against 166.0 to 173.3 ps in the tree
builder's own estimate).

The own clock-tree check judges every tree pin at each corner and mode. On release-8 it passed
at every corner in both modes. The worst of the 17,349 tree pins read 60.1 ps at SS, at the
clock pin of a shadow register (``u_shadow.entry_sent[744]``), at the tree builder's aim,
against the 70 ps limit. At TT and FF the worst pin is the input of a tree buffer of the lookup.
The sign-off's own clock slew, at the register clock pins at TT, was 46.1 ps against 60 ps
(release-8, ``clock_slew_ps``).

Port budgets
------------

Every data port is registered inside the block. The external delay of a port is the time
that the chip may use outside the block, counted from the mean clock arrival at the block's
port registers (the ``-reference_pin`` of the hand-off SDC), so the chip's registers that
talk to the block should be clocked at that arrival. The minimum external delay is 0 ps
everywhere. *Orpiment-KSE plan*, section Port budgets, derives the time left inside.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 14 22

   * - Ports
     - Clock
     - External delay (max)
     - Min
     - Assumed at the pin
   * - ``ingress_data``, ``ingress_valid``, ``ingress_ready``
     - ``core_clk``
     - 390 ps
     - 0 ps
     - BUFx4_ASAP7_75t_R driving each input, 4 fF on each output
   * - ``egress_*``, ``cancel_*``
     - ``core_clk``
     - 435 ps
     - 0 ps
     - the same
   * - ``event_data``, ``event_valid``, ``event_ready``
     - ``os_clk``
     - 640 ps
     - 0 ps
     - the same
   * - ``scan_in[14:0]``, ``scan_out[14:0]``, ``scan_en`` in ``func``
     - ``core_clk``
     - 390 ps
     - 0 ps
     - the same
   * - ``scan_in[15]``, ``scan_out[15]`` in ``func``
     - ``os_clk``
     - 390 ps
     - 0 ps
     - the same
   * - Every data and scan port in ``shift``
     - its clock at 10 ns
     - 2.5 ns
     - 0 ps
     - the same

The driver and load are the sign-off's (``[[timing.port]]`` of the sign-off configuration).
The hand-off SDC keeps the 4 fF loads and drops the driver. The sign-off's port skew, the
spread of clock arrival over the port registers, was 8.1 ps at release-8
(``port_skew_ns``).

Scan
----

Full scan with 16 chains, stitched by location on the placed design. Chains 0 to 14 hold
``core_clk`` flops and chain 15 the ``os_clk`` flops, so no chain crosses a domain. Chain
*n* runs from ``scan_in[n]`` to ``scan_out[n]``. ``scan_en`` drives every scan flop's select
and every clock gate's test enable, so a shift opens every gate. Shift runs at 10 ns with
``scan_en`` at 1 and both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 3, 5, 6, 8, 10, 11, 13
     - ``core_clk``
     - 1,026 each
     - same polarity
   * - 2, 4, 7, 9, 12, 14
     - ``core_clk``
     - 1,027 each
     - inverted
   * - 15
     - ``os_clk``
     - 596
     - same polarity

The chains held 15,992 flops on release-6. The figures are from release-6's scan shift
simulation of the final netlist (``SCAN CHAIN`` lines of ``make scan-shift``), which shifted
every chain with each clock alone and with both together, without a mismatch. The RTL ties
``scan_out`` low, so only the stitched netlist has the chains.

The block's own shift constraints hold ``scan_en`` at 1. A timer then sees a constant on every
clock gate's test enable and passes no clock edge through the gates, which leaves every gated
register without a clock. The hand-off ``kse_shift.sdc`` therefore holds the scan flops'
``SE`` pins at 1 instead and leaves ``scan_en`` free. A chip that writes its own shift
constraints for the block should do the same.

Resets
======

``core_rst_n`` (south edge) and ``os_rst_n`` (north edge) are active low and asynchronous at
the pins. Each is synchronized in both clock domains inside the block, and both clocks must
run while either is asserted. Either reset must last at least 10.24 ns (11 ``core_clk`` or 8
``os_clk`` cycles), alone or together with the other, as *Orpiment-KSE interface*, section
Resets, derives.

The constraints bound the wire from each reset pin to its two synchronizers' first stages to
969.7 ps and check no hold on it, so the chip may release a reset at any time. The hand-off
SDC keeps that bound, and the timing model has a setup arc on each reset pin only.

A reset of either domain restarts the whole protocol state of the block, so the order-state
block and the cancel receiver on the chip must restart with it. The rules that they keep, on
reset and in operation, are those of *Orpiment-KSE interface*, section Integration rules,
which also holds the session layer's rules.

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Run and source
   * - Workload, whole block, TT
     - 66.8 mW (*estimate*)
     - release-8, sign-off power on the bench workload (``power_mw``)
   * - of which in the eight SRAMs, counted twice (see SRAM power)
     - 45.9 mW (*estimate*)
     - release-8, sign-off (``macro_power_mw``)
   * - Standard cells, workload
     - 20.9 mW
     - release-8, sign-off (``power_mw`` less ``macro_power_mw``)
   * - of which in the clock network, as the sign-off groups it
     - 5.00 mW
     - release-8, sign-off (``clock_power_mw``)
   * - Standard cells, idle (links up, no orders, no sweep)
     - 1.52 mW, 7.20% of the workload's 21.10 mW
     - release-8, own idle-power check (``idle_cell_power_mw``, ``idle_power_ratio_pct``)
   * - Leakage, whole block
     - 1.08 mW, of which 1.03 mW in the SRAMs' models
     - release-8, sign-off (``leakage_power_mw``, ``power/instances.tsv``)

The chip's four instances draw about 267 mW under the workload, with the SRAMs counted twice.
The requirement holds the standard cells' idle power to 15% of their workload power. Our
idle-power check measures it on the final netlist and splits it into the clock tree before and
behind the gates, the ungated and gated registers and the other logic. On release-6 the 1,306
ungated core registers took 50.6% of the idle standard-cell power and the margin to 15% was
0.16 mW. Release 1.1 puts all but 272 of them behind gates and gates the SRAM clocks, and on
release-8 the idle figure is 7.20%. The SRAM models then draw 1.05 mW at idle and 13.94 mW in
the workload, against 34.3 mW in both on release-6 (the check's INFO lines); the sign-off itself
reads no idle run.

SRAM power
----------

The sign-off counts the power of each SRAM twice. It takes the power that the SRAM's own
Liberty model gives under the workload's activity, and then adds the 4 mW of the sign-off
configuration (``macro_mw`` of each SRAM type in ``[power]``), which it adds to every instance
of the macro rather than putting in place of the model. The specification means 4 mW as the
whole power of an SRAM accessed every cycle, so the SRAMs carry more power than it assumes.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 10 14

   * - Instances
     - Clock pins active
     - Model, internal
     - Model, leakage
     - Model, total
     - Added
     - Counted
   * - ``u_lookup.u_firm_table`` and ``u_group_table`` (fakeregfile_128x64), each
     - read 89.3%, write 22.7%
     - 3.105 mW
     - 0.129 mW
     - 3.236 mW
     - 4.0 mW
     - 7.236 mW
   * - ``u_lookup.u_trader_table_low`` (fakeregfile_128x64)
     - read 80.5%, write 22.7%
     - 2.863 mW
     - 0.129 mW
     - 2.992 mW
     - 4.0 mW
     - 6.992 mW
   * - ``u_lookup.u_trader_table_high`` (fakeregfile_128x64)
     - read 8.8%, write 22.7%
     - 0.875 mW
     - 0.129 mW
     - 1.004 mW
     - 4.0 mW
     - 5.004 mW
   * - ``u_shadow.u_ram.u_shadow_bank0`` to ``u_shadow_bank3`` (fakeram_256x64), each
     - 26.3 to 26.4%
     - 0.736 to 0.737 mW
     - 0.129 mW
     - 0.867 to 0.870 mW
     - 4.0 mW
     - 4.867 to 4.870 mW
   * - All eight
     -
     - 12.90 mW
     - 1.03 mW
     - 13.94 mW
     - 32.0 mW
     - 45.94 mW

The model figures are release-8's, from the sign-off power step's report of each instance
(``power/instances.tsv``), and the model total includes at most 3.7 uW of switching power on
an SRAM's outputs. A clock pin's share of active cycles is its toggle rate in the power step's
activity (``activity/activity.tcl``) over the two edges of every core clock cycle. The added
4 mW is the sign-off configuration's. Their sum is exactly the sign-off's ``macro_power_mw`` of
release-8 (45.94 mW).

Nearly all of a model's power is clock energy. The kit's models charge 1.345 pJ at every rising
and every falling edge of each clock pin, whether or not the SRAM is accessed, which gives
2.77 mW for a pin that toggles at the full core clock rate. In release 1.0 every SRAM clock pin
did so, and the models drew 34.35 mW (release-6, ``power/instances.tsv``). In release 1.1 each
pin has a gate whose enable is the access itself. A table's read pin toggles only in a cycle
that looks up a NEW order in it (the two trader tables split on the trader's top bit), its
write pin only in the compile walk, and a shadow bank's pin only when the bank is read or
written. The models' power therefore fell to 13.94 mW on release-8, and the block's from
89.0 to 66.8 mW (``power_mw``). The rest of a model's power is its leakage of 128.9 uW and a
few microwatts on the other pins.

The block's other figures include the doubled SRAM power in the same way:

* The 66.8 mW of the whole block (``power_mw``) is 20.90 mW of standard cells, 13.94 mW of the
  SRAM models and 32.0 mW added. The sign-off's internal power (26.41 mW) holds the models'
  12.90 mW, and its leakage (1.08 mW) the models' 1.03 mW.
* The static drop was computed with the doubled SRAM current. The drop step gives every instance
  the power of the power step, 66.84 mW in all, with 5.00 to 7.24 mW on each table and 4.87 mW
  on each shadow bank (release-8, ``ir/VDD.tcl`` and ``ir/VSS.tcl``, and ``Total power :
  6.68e-02 W`` in both drop logs). The worst drop of both rails lies at the group table.

Counted once, with either the models alone or 4 mW alone, the block would draw 34.8 or 52.9 mW.
These are sums from the same report, not runs. The drop was not run again with a single count,
so how far the 1.02% and 0.98% would fall is not known. The figures as signed off are on the
safe side of the specification's 4 mW for each SRAM.

Static IR drop
--------------

The block's drop is measured from its M9 pins, with each rail fed over all of its 14 stripes.
Drops add across levels, so the chip's grid from its bumps to the block's pins gets only what
the block leaves of the total.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Rail
     - Block drop
     - Left of 2%
     - Run and source
   * - VDD
     - 7.13 mV, 1.02%
     - 6.9 mV, 0.98%
     - release-8, sign-off ir (``ir_drop_mv``, ``ir/VDD.voltage.csv``), at the group table
       (*estimate*)
   * - VSS
     - 6.85 mV, 0.98%
     - 7.1 mV, 1.02%
     - release-8, sign-off ir (``ir/VSS.voltage.csv``), at the group table (*estimate*)

The sign-off states the drop as a share of 0.70 V, the supply of the typical corner at which
it computes the power, so 2% is 14.0 mV there. At the slow corner's 0.63 V the same 2% is 12.6
mV, and the chip's grid then has 5.5 mV on VDD and 5.7 mV on VSS. The block takes its measured
drop as its share, and the chip's budget at each instance is the rest. The drop rests on the
workload's power, with each SRAM at its model's power plus 4 mW (see SRAM power), so it is
an estimate and a pessimistic one.

Flow hand-off
=============

The flow is the template for later blocks. Its tool-specific parts (the make include of the
layout, the synthesis script, the hooks and the tool versions) are in ``tools/``, and
everything else keeps to OpenROAD's commands and variables.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Item
     - Where it lives
     - Regenerated by
   * - Technology set-up
     - ``flow/kit/make_kit.tcl`` writes ``build/kse/kit/kit.mk`` (Liberty and LEF lists for
       each corner, signal layers M2 to M7, supply layers M8 and M9) from the installed kit.
       It only removes cells or narrows the layer range against the kit's own settings.
     - ``make kit``
   * - Cell lists
     - ``build/kse/kit/cells.txt`` (approved cells) and ``build/kse/kit/dont_use.tsv`` (each
       barred cell with its reason, SLVT flops, latches and clock gates among them)
     - ``make kit``
   * - RC set
     - ``flow/layer_rc.tcl``, with each signal layer's resistance and capacitance fitted to
       extraction and the kit's via resistances (the kit's own set,
       ``build/kse/kit/layer_rc.tcl``, is the starting point)
     - ``make rc-fit`` on a routed layout (capacitance on the flow's own global route),
       judged by ``make check-rc-correlation``
   * - Stage margins
     - ``flow/stage_margins.mk``, the setup margin of placement (10 ps), clock tree and
       global route (0 ps each), with the data they were set from
     - ``make stage-correlation`` gives the data, ``make check-stage-guard`` judges the
       final run
   * - Correlation data
     - ``build/checks_layout/rc/check/`` (extracted and estimated SPEF, routed and global
       lengths) and ``build/checks_layout/setup/`` (each stage's estimate of the final
       layout)
     - ``make check-rc-correlation`` and ``make stage-correlation``
   * - Flow settings and hooks
     - ``flow/config.mk`` and the floorplan, pin, macro, grid, scan, clock-tree, routing,
       ECO and hand-off scripts in ``flow/``, with the constraints of each mode in
       ``constraints/``
     - ``make gds handoff``

The flow's final report times each input of a gate on its own, as the sign-off's timer does,
so that its post-route slack can be held to the sign-off's. On release-8 the flow's final
figure was +47.3 ps (``6_finish.rpt`` of the ECO run) against the sign-off's +55.6 ps
(``setup_slack_ns``). The stage guard judges that gap against 20 ps, and on release-8 it passed
at 8.24 ps (``setup_estimate_error_ps``).

What was run
============

* release-11: ``make signoff`` on a clean checkout of commit 3aae36a (release 2.1). The
  sign-off gave ``SIGNOFF PASS kse: 29 passed`` with the record compared (17 of 17), and
  ``signoff run signoff/kse.toml --release`` on the same build gave the same. The scan shift,
  the four-state reset runs, the approved-cell check of every stage database, our clock-tree,
  utilization, SLVT, idle-power and stage-guard checks, the hand-off check at all six corners
  and modes, the proof and the 20 watched mutant runs passed, each bad case failed as it must,
  and the RC correlation failed (65.53%). ``make signoff`` ended on that check alone, after
  217 minutes.
* release-8: ``make signoff`` on a clean checkout of commit 2d2ab63. The sign-off gave ``SIGNOFF
  PASS kse: 29 passed`` (not applicable: frozen, antenna, rebuilt, levels, faults) with the
  record compared (17 of 17). The scan shift passed on all 16 chains (15,999 flops), and the
  four-state reset runs passed on the RTL and the synthesis netlist with three seeds each. Our
  clock-tree check passed insertion, skew and slew at SS, TT and FF in both modes (60.1 ps at
  SS against 70). The starting utilization (52.53%), the SLVT share (2.13%), the idle power
  (7.20%) and the stage guard (8.24 ps) passed, and the RC correlation failed (65.93%). The
  hand-off check passed at all six corners and modes, and the event-crossing proof passed.
  Each bad case failed as it must, and all 20 watched mutant runs failed as they must.
  ``make signoff`` ended on the RC correlation alone, after 145 minutes. ``signoff run
  signoff/kse.toml --release`` on the same build gave ``SIGNOFF PASS kse: 29 passed``.
* release-6: ``make signoff`` on the release build. The sign-off gave ``SIGNOFF PASS kse: 29
  passed`` (not applicable: frozen, antenna, rebuilt, levels, faults), and its record check
  passed 17 of 17 figures against the record written from closure-3. The scan shift passed on
  all 16 chains of the final netlist, and the four-state reset runs passed on the RTL and the
  synthesis netlist with three seeds each. Of our own layout checks, the clock-tree check
  passed insertion, skew and slew at SS, TT and FF in both modes, and the starting utilization
  (52.43%) and the SLVT share (2.65%) passed.
* The idle-power check, the bad cases of the own checks and the later steps queue behind the
  netlist bench of the idle-power check, which took about half an hour to build. The RC
  correlation, the stage guard, the hand-off check at all six corners and modes, the
  event-crossing proof and the watched mutant runs, each with its bad case, therefore also ran
  beside ``make signoff`` on the same build and the same sign-off parasitics. The RC
  correlation failed (67.72%), every other one passed, and each bad case failed as it must.
* ``signoff run --release`` on the same build gave ``SIGNOFF PASS kse: 29 passed``.
* handoff-4: ``make handoff`` on a copy of release-6's final layout and kit set-up, with make
  kept from rebuilding the layout, then ``make check-handoff-views`` and ``make
  check-handoff-views-bad``. Every corner and mode passed, and the bad case failed as it must.
  The sign-off was not run again, since it extracts the layout itself and reads no hand-off
  view.

Not run: no chip-level placement, routing, grid or timing with the block, no timing through
the Liberty model in a chip context, no check of the GDS merge at a chip, and no power or
drop analysis at a corner other than TT.

Open items
==========

* **RC correlation.** The target is 90% of the nets over 20 um within 10% of extraction, and
  no layout measured so far has met it. Release-8 put 65.93% of them within 10% (67.72% on
  release-6, ``rc_within_10pct_share``). Most misses come from each net's coupling to its
  neighbours, which no value per layer and micron can follow, so the RC set handed on does not
  meet its target.
* **One RC corner.** The platform's extraction rules have a single corner, so the three
  hand-off SPEF files are equal, as the sign-off's are, and the wires do not change with the
  corner.
* **Hold at the ingress port with an ideal driver.** The worst hold path on the hand-off views
  runs from ``ingress_data[189]`` into its L0 register at every corner, because the hand-off
  SDC has no driving cell. At FF it has +0.6 ps on release-8 (``hold_slack_ps_FF_func``), the
  least hold margin of the block, so a chip whose driver and wire on ``ingress_data`` add no
  delay over an ideal edge has no margin there. The flow repairs hold with the BUFx4 of the
  constraints, and with that driver the sign-off's worst hold path at FF, from
  ``ingress_data[120]``, has +9.5 ps (``hold_slack_func_FF_ns``).
* **SRAM figures are estimates.** The SRAMs have a typical view only, taken at every corner
  with a 10% derate, and their power rests on their kit models and the sign-off's per-SRAM
  figure. The sign-off reports 45.9 mW in the SRAMs (release-8, ``macro_power_mw``), where
  eight SRAMs at 4 mW give 32 mW, because it adds the 4 mW to each model's own 0.9 to 3.2 mW
  (see SRAM power). Power and the static drop are therefore pessimistic.
* **SRAM cells empty in the GDS.** The kit's SRAMs have no layout, so the chip's merge must
  supply their cells or accept them empty.
