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

Every figure names the run that made it and the report that holds it, so that it can be
replaced from the final release run:

* **release-4** is the release build of the last layout: a clean checkout of commit 3fd6c12
  built with ``make gds handoff``, the whole sign-off run on it at commit 48c1d88, and our own
  layout checks run on the same build with the sign-off's parasitics. Its figures come from
  the sign-off's ``report.json`` (named by key below) and from the FIGURE lines of the own
  checks.
* **handoff-1** is our loading of release-4's hand-off views as the chip loads them, with
  ``make check-handoff-views`` (see What was run). Its figures are the FIGURE lines of that
  target.

Figures that rest on the SRAMs' typical-only timing view, or on the power of 4 mW per SRAM,
are marked *estimate*.

Hand-off views
==============

``make handoff`` writes the views into ``build/kse/handoff/`` from the final layout (the ECO
run's database). Each corner is written in a session that loads that corner alone, because a
session with several corners puts the slow clock-to-output into every view. The constraints
that the views are written from leave out ``set_driving_cell``, since the timing model would
otherwise count the driver of each input into every arc.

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
     - The final netlist with the scan chains stitched: 95,998 standard cells and the
       eight SRAMs (handoff-1 links 96,006 instances). Tap and filler cells are not in it.
   * - Timing model
     - ``kse_slow.lib``, ``kse_typical.lib``, ``kse_fast.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, in mode ``func`` only
     - OpenROAD's ``write_timing_model`` on the routed netlist with that corner's SPEF.
       It holds the port arcs (setup and hold at every input, clock to output at every
       output, early and late), the clock-tree insertion of both clocks and a minimum
       period. It has no OCV derate, which the chip applies, no power data and no shift
       mode. The SRAMs' timing at every corner is their typical view with a 10% derate,
       so the minimum period is an estimate (no port arc passes through an SRAM). At SS it
       gives ``core_clk`` 949.6 ps and ``os_clk`` 756.8 ps (release-4, ``kse_slow.lib``).
   * - Parasitics
     - ``kse_slow.spef``, ``kse_typical.spef``, ``kse_fast.spef``
     - SS, TT, FF
     - The router's extraction with the platform's rules, coupling included. The rules
       have one RC corner, so the three files are equal but for rounding. They carry
       128.8 pF of wire capacitance, 9.6% more than the sign-off's extraction (117.5 pF,
       ``wire_capacitance_SS_pf``), so timing on them reads a few ps pessimistic.
   * - Constraints
     - ``kse.sdc``
     - mode ``func`` only
     - ``write_sdc`` of the functional constraints as read in the slow session. Port
       delays refer to a register clock pin near the mean clock arrival
       (``-reference_pin``), and no input has a driving cell. There is no shift-mode
       SDC (see Open items).

Timing on the hand-off views
----------------------------

handoff-1 loaded each corner in a fresh session: the abstract with the kit's technology,
cell and SRAM LEF, the timing model with the kit's Liberty of that corner, and then the
netlist with that corner's SPEF and the functional SDC. Every loaded net was annotated, no
endpoint was left unconstrained, and the timing model's pins, the abstract's and the
netlist's ports agree.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Mode ``func``
     - Setup, handoff-1
     - Hold, handoff-1
     - Setup, release-4
     - Hold, release-4
   * - SS
     - +24.9 ps
     - +16.2 ps
     - +32.1 ps
     - +29.6 ps
   * - TT
     - +193.1 ps
     - +9.3 ps
     - +190.7 ps
     - +18.8 ps
   * - FF
     - +258.9 ps
     - +4.9 ps
     - +260.1 ps
     - +9.2 ps

release-4's slacks are the sign-off's (``setup_slack_func_SS_ns`` and the like), with the
sign-off's extraction and a BUFx4 driving every input. The setup figures include paths into
and out of the SRAMs and are estimates. Setup on the hand-off views reads 7.2 ps lower at SS
because their SPEF carries more wire capacitance (see the table above).

The worst hold path on the hand-off views is an input port (``ingress_data[130]`` into its
L0 register) at every corner, because the hand-off SDC gives the inputs an ideal edge. With
the sign-off's BUFx4 added on every input, the same views gave +29.9 ps at SS and +10.0 ps
at FF, with the worst hold inside the block (handoff-1, diagnostic copy of the SDC). The
chip's own driver and wire on the ingress port therefore add to the 4.9 ps at FF, and the
hold margin inside the block is about 10 ps at FF.

Abstract
========

The outline is 155.466 um (north and south) by 217.620 um (west and east), 33,833 um2, with
the core 2.16 um inside it on every side (``die_width_um``, ``die_height_um``, release-4).
Every signal pin is a 0.024 x 0.084 um shape on the outline, on M4 on the west and east
edges and on M5 on the north and south edges. Coordinates below are from the block's
lower-left corner.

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

Routed signal wire per layer at release-4 (``wire_length_M2_um`` to ``wire_length_M9_um``):
M2 113.7 mm, M3 184.9 mm, M4 157.4 mm, M5 122.6 mm, M6 96.7 mm, M7 56.3 mm, and none on M1,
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
join M7, M6, M5 and the rails below.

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

Insertion delay
---------------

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
     - 276.7 to 305.3 ps
     - 198.8 to 224.4 ps
     - 154.8 to 178.7 ps
     - release-4, own clock-tree check (``clock_insertion_ps_*``): late arrival, with the
       sign-off's SPEF, a BUFx4 driving the port and 5% OCV
   * - ``core_clk`` skew
     - 28.6 ps
     - 25.6 ps
     - 23.8 ps
     - release-4, own clock-tree check (``clock_skew_ps_*``)
   * - ``core_clk`` mean arrival at the port registers
     - 265.5 ps
     - 192.5 ps
     - 151.5 ps
     - release-4, sign-off (``clock_arrival_core_clk_func_*_ns``)
   * - ``os_clk`` mean arrival
     - 121.8 ps
     - 86.5 ps
     - 67.7 ps
     - release-4, sign-off (``clock_arrival_os_clk_func_*_ns``)
   * - ``core_clk``, register and SRAM clock pins on the hand-off views, earliest early
       to latest late arrival
     - 204.6 to 269.5 ps
     - 151.0 to 202.6 ps
     - 120.4 to 164.3 ps
     - handoff-1 (``clock_arrival_ps_core_clk_*_func``), no driver, 5% OCV
   * - ``os_clk``, the same
     - 86.0 to 107.3 ps
     - 62.8 to 78.5 ps
     - 49.8 to 64.1 ps
     - handoff-1 (``clock_arrival_ps_os_clk_*_func``)

The figures are the same in both modes, because ``scan_en`` changes no clock path. handoff-1's
range is the one that the timing model's clock-tree arcs give once the chip applies 5% OCV to
them (at SS, 215.3 and 256.6 ps for a rising edge at the port). The latest ``core_clk`` pin at
every corner is an SRAM clock pin, so the insertion rests in part on the SRAMs' typical view.
The own check's latest arrival lies 14 ps (FF) to 36 ps (SS) above handoff-1's. Almost all of
it is the BUFx4 driver on the port: with that driver added, the hand-off views gave 302.9 ps at
SS (handoff-1, diagnostic copy of the SDC). A chip that drives ``core_clk`` with a weaker
buffer or a longer wire sees more.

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
spread of clock arrival over the port registers, was 6.5 ps at release-4 (``port_skew_ns``).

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

The chains hold 15,992 flops. Figures from release-4's scan shift simulation of the final
netlist (``SCAN CHAIN`` lines of ``make scan-shift``). The RTL ties ``scan_out`` low, so only
the stitched netlist has the chains.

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
     - 89.1 mW (*estimate*)
     - release-4, sign-off power on the bench workload (``power_mw``)
   * - of which in the eight SRAMs
     - 66.4 mW (*estimate*)
     - release-4, sign-off (``macro_power_mw``)
   * - Standard cells, workload
     - 22.98 mW
     - release-4, own idle-power check (``workload_cell_power_mw``)
   * - Standard cells, idle (links up, no orders, no sweep)
     - 3.39 mW, 14.74% of the workload's
     - release-4, own idle-power check (``idle_cell_power_mw``)
   * - Leakage
     - 1.06 mW
     - release-4, sign-off (``leakage_power_mw``)

The chip's four instances draw about 356 mW under the workload. The idle figure covers the
standard cells only, and the SRAMs' idle power was not measured.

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
     - 8.91 mV, 1.27%
     - 5.1 mV, 0.73%
     - release-4, sign-off ir, at the group table (*estimate*)
   * - VSS
     - 9.78 mV, 1.40%
     - 4.2 mV, 0.60%
     - release-4, sign-off ir (``ir_drop_mv``), at the high trader table (*estimate*)

The sign-off states the drop as a share of 0.70 V, the supply of the typical corner at which
it computes the power, so 2% is 14.0 mV there. At the slow corner's 0.63 V the same 2% is 12.6
mV, and the chip's grid then has 3.7 mV on VDD and 2.8 mV on VSS. The block takes its measured
drop as its share, and the chip's budget at each instance is the rest. The drop rests on the
workload's power, with the SRAMs at 4 mW each in the sign-off configuration, so it is an
estimate.

Flow hand-off
=============

The flow is the template for later blocks. Its tool-specific parts (the make include of the
layout, the synthesis script and the tool versions) are in ``tools/``, and everything else
keeps to OpenROAD's commands and variables.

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
     - ``flow/layer_rc.tcl``, the kit's resistances with capacitances fitted per layer to
       extraction (the kit's own set, ``build/kse/kit/layer_rc.tcl``, is the starting point)
     - ``make rc-fit`` on a routed layout, judged by ``make check-rc-correlation``
   * - Stage margins
     - ``flow/stage_margins.mk``, the setup margin of placement, clock tree and global route,
       with the data they were set from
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

What was run
============

* release-4: the whole sign-off, our own layout checks and the scan shift simulation on the
  release build.
* handoff-1: ``make check-handoff-views`` on release-4's hand-off views, each corner and mode
  in a fresh OpenROAD session, and ``make check-handoff-views-bad``, which removes the net of
  ``ingress_valid`` from the slow SPEF and passes only when the check fails on it. It failed
  as it must.
* The shift mode on the hand-off views was timed only with a stand-in SDC (see Open items).

Not run: no chip-level placement, routing, grid or timing with the block, no timing through
the Liberty model in a chip context, no check of the GDS merge at a chip, and no power or
drop analysis at a corner other than TT.

Open items
==========

* **No shift-mode SDC in the hand-off.** ``make handoff`` writes the functional constraints
  only, so handoff-1 failed the shift mode at every corner on a missing view.
* **Shift mode untimed in OpenSTA as constrained.** With ``scan_en`` held at 1 by case
  analysis, OpenSTA passes no clock edge through a clock gate whose test enable is held at 1,
  and 16,851 endpoints were unconstrained at every corner (handoff-1, stand-in shift SDC). A
  chip that times the shift mode in OpenSTA should hold the scan flops' ``SE`` pins at 1
  instead of the ``scan_en`` port. Done so, the shift mode timed +526.1 ps setup at SS, +677.7
  at TT and +758.3 at FF (the sign-off's shift setup at SS was +532.3 ps), with hold as in
  ``func``.
* **Hold at the ingress port with an ideal driver.** +4.9 ps at FF on the hand-off views
  (handoff-1), against +9.2 ps in sign-off with a BUFx4 driver.
* **SRAM figures are estimates.** The SRAMs have a typical view only, taken at every corner
  with a 10% derate, and their power rests on the sign-off's per-SRAM figure. The sign-off
  reports 66.4 mW in the SRAMs, where eight SRAMs at 4 mW give 32 mW. Why was not examined.
* **Hand-off parasitics.** The SPEF in the hand-off is the router's extraction, 9.6% above
  the sign-off's in wire capacitance, and carries one RC corner.
* **RC correlation.** 63.0% of nets over 20 um within 10% against the 90% required
  (release-4, ``rc_within_10pct_share``), so the RC set handed on does not meet its target.
  The flow's post-route setup figure lay 11.8 ps below the extracted one (release-4,
  ``setup_estimate_error_ps``), within the 20 ps required.
* **Clock slew.** Worst clock-tree slew 74.1 ps at SS at the input of a tree buffer (release-4,
  own clock-tree check). The release-4 constraints set no clock-path slew limit. Both modes'
  constraints now limit it to 70 ps, which no release run has judged yet.
