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

* **release-6** is the run of release 1.0, ``make signoff`` on a clean checkout of commit
  a022569. It built the block from the RTL to GDS with the ECO stage, wrote the hand-off views,
  and then ran the whole sign-off, the scan shift and reset simulations and our own layout
  checks on the sign-off's parasitics. Its figures come from the sign-off's ``report.json``
  (named by key below), from the FIGURE lines of the own checks and from the log of ``make
  signoff``.
* **handoff-4** is ``make handoff`` on release-6's final layout with the hand-off SPEF
  extracted by OpenROAD, followed by the hand-off check, ``make check-handoff-views``, which
  loads the views as the chip loads them. The hand-off views and their figures below are
  handoff-4's. Release-6's own views carried the router's extraction, and their hand-off check
  (handoff-3 in the run records) ran beside the later steps of ``make signoff`` (see What was
  run).

Figures that rest on the SRAMs' typical-only timing view, or on their power (see SRAM power),
are marked *estimate*.

Hand-off views
==============

``make handoff`` writes the views into ``build/kse/handoff/`` from the final layout (the ECO
run's database). Each corner is written in sessions that load that corner alone, because a
session with several corners puts the slow clock-to-output into every view. OpenROAD first
extracts the corner's SPEF from the final DEF, and the router then writes the corner's timing
model from that SPEF. The constraints that the views are written from leave out
``set_driving_cell``, since the timing model would otherwise count the driver of each input
into every arc.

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
     - The final netlist with the scan chains stitched: 95,822 standard cells and the
       eight SRAMs (``placed_cells``, release-6). Tap and filler cells are not in it.
   * - Timing model
     - ``kse_slow.lib``, ``kse_typical.lib``, ``kse_fast.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, in mode ``func`` only
     - OpenROAD's ``write_timing_model`` on the routed netlist with that corner's SPEF.
       It holds the port arcs (setup and hold at every input, clock to output at every
       output, early and late), the clock-tree insertion of both clocks and a minimum
       period. It has no OCV derate, which the chip applies, no power data and no shift
       mode. The SRAMs' timing at every corner is their typical view with a 10% derate,
       so the minimum period is an estimate (no port arc passes through an SRAM). At SS it
       gives ``core_clk`` 896.4 ps and ``os_clk`` 730.5 ps (handoff-4,
       ``minimum_period`` arcs of ``kse_slow.lib``).
   * - Parasitics
     - ``kse_slow.spef``, ``kse_typical.spef``, ``kse_fast.spef``
     - SS, TT, FF
     - OpenROAD's extraction of the final DEF with the platform's rules, coupling included,
       and the RC set's via resistances, which is how the sign-off extracts. The rules have
       one RC corner, so the three files are equal. They carry 118.47 pF of wire
       capacitance, the sign-off's figure (``wire_capacitance_SS_pf``, release-6), and past
       the date in the header each equals the sign-off's SPEF of its corner (handoff-4). The
       router's extraction, which release-6's own views carried, read 129.73 pF.
   * - Constraints
     - ``kse_func.sdc``, ``kse_shift.sdc``
     - ``func``, ``shift``
     - ``write_sdc`` of each mode's constraints as read in a session of the slow corner.
       Port delays refer to a register clock pin near the mean clock arrival
       (``-reference_pin``), and no input has a driving cell. The shift copy holds the
       select pins (``SE``) of the 15,992 scan flops at 1 and leaves ``scan_en`` free with
       its port delays (see Scan).

Timing on the hand-off views
----------------------------

The hand-off check loads each corner and mode in a fresh session: the abstract with the kit's
technology, cell and SRAM LEF, the timing model with the kit's Liberty of that corner, and then
the netlist with the mode's SDC and the corner's SPEF. It fails on a loaded net without
parasitics, on an unconstrained endpoint, or where the timing model's pins, the abstract's and
the netlist's ports disagree. On handoff-4 every view loaded at every corner and mode, with no
warning of its own (30 STA-1212 warnings come from the kit's Liberty), every loaded net was
annotated (38 drivers without parasitics, none with a load), and no endpoint was unconstrained.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner, mode
     - Setup, hand-off views
     - Hold, hand-off views
     - Setup, sign-off
     - Hold, sign-off
   * - SS, ``func``
     - +77.1 ps
     - +10.2 ps
     - +77.2 ps
     - +24.0 ps
   * - SS, ``shift``
     - +537.6 ps
     - +10.2 ps
     - +537.6 ps
     - +24.0 ps
   * - TT, ``func``
     - +223.6 ps
     - +11.1 ps
     - +216.7 ps
     - +16.0 ps
   * - TT, ``shift``
     - +686.5 ps
     - +11.1 ps
     - +686.5 ps
     - +16.0 ps
   * - FF, ``func``
     - +279.0 ps
     - +9.1 ps
     - +275.8 ps
     - +10.0 ps
   * - FF, ``shift``
     - +766.0 ps
     - +9.1 ps
     - +766.0 ps
     - +10.0 ps

The views' figures are handoff-4's (``setup_slack_ps_SS_func`` and the like). The sign-off's
figures are release-6's, with the sign-off's extraction and a BUFx4 driving every input
(``setup_slack_func_SS_ns`` and the like). The setup figures include paths into and out of the
SRAMs and are estimates. The views carry the sign-off's parasitics, so setup on them is within
0.1 ps of the sign-off's at SS and equal in ``shift``. At TT and FF the views' worst setup path
in ``func`` starts at the input ``egress_ready``, which they give an ideal edge, and they read
6.9 and 3.2 ps above the sign-off. The flow's own final report of the ECO run times the
router's extraction and read +66.3 ps at SS (``6_finish.rpt`` of release-6), as did the views
of release-6, which carried that extraction.

With a BUFx4 on every input, the sign-off's worst hold paths on release-6 lie inside the block
at every corner (at FF ``u_event_cdc.input_data[32]`` into the scan input of
``u_event_cdc.memory[6][54]``, +10.0 ps). The hand-off SDC gives the inputs an ideal edge, so on
the views the worst hold path is an ``ingress_data`` port into its L0 register at every corner
(``ingress_data[253]`` at FF, +9.1 ps). The chip's own driver and wire on the ingress port add
to that margin.

Abstract
========

The outline is 155.466 um (north and south) by 217.620 um (west and east), 33,833 um2, with
the core 2.16 um inside it on every side (``die_width_um``, ``die_height_um``, release-6).
Every signal pin is a 0.024 x 0.084 um shape on the outline, on M4 on the west and east
edges and on M5 on the north and south edges. Coordinates below are from the block's
lower-left corner, from release-6's ``kse.lef``.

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

Routed signal wire per layer at release-6 (``wire_length_M2_um`` to ``wire_length_M9_um``):
M2 117.7 mm, M3 183.9 mm, M4 155.9 mm, M5 119.5 mm, M6 96.1 mm, M7 60.0 mm, and none on M1,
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
beside an SRAM. On release-6 the nearest strap lay 0.632 um from a pin edge (the grid step's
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

Both modes' constraints limit the slew at every pin of either tree to 70 ps
(``set_max_transition -clock_path 70``), and the hand-off SDC keeps the limit. *Orpiment-KSE
plan*, section Clocks, derives the value from the library. The tree builder aims the leaves at
53.9 ps.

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
     - 280.0 to 308.3 ps
     - 199.7 to 228.9 ps
     - 154.5 to 185.1 ps
     - release-6, own clock-tree check (``clock_insertion_ps_*_func`` and its INFO lines): late
       arrival, with the sign-off's SPEF, a BUFx4 driving the port and 5% OCV
   * - ``core_clk`` skew
     - 28.3 ps
     - 29.2 ps
     - 30.7 ps
     - release-6, own clock-tree check (``clock_skew_ps_*_func``)
   * - Worst slew at a pin of either tree, limit 70 ps
     - 59.5 ps
     - 52.7 ps
     - 49.4 ps
     - release-6, own clock-tree check (``clock_slew_ps_*_func``)
   * - ``core_clk`` mean arrival at the port registers
     - 268.8 ps
     - 195.0 ps
     - 153.3 ps
     - release-6, sign-off (``clock_arrival_core_clk_func_*_ns``)
   * - ``os_clk`` mean arrival
     - 99.5 ps
     - 69.9 ps
     - 54.1 ps
     - release-6, sign-off (``clock_arrival_os_clk_func_*_ns``)
   * - ``core_clk`` on the hand-off views, earliest early to latest late arrival
     - 205.5 to 274.5 ps
     - 151.6 to 209.2 ps
     - 120.8 to 173.0 ps
     - handoff-4, hand-off check (``clock_arrival_ps_core_clk_*_func``), no driver, 5% OCV
   * - ``os_clk``, the same
     - 51.9 to 81.1 ps
     - 39.7 to 59.6 ps
     - 32.7 to 48.0 ps
     - handoff-4, hand-off check (``clock_arrival_ps_os_clk_*_func``)

The figures are the same in both modes, because ``scan_en`` changes no clock path. With a
rising edge of zero slew at the port, the timing model's clock-tree arcs give 216.3 to 261.4 ps
for ``core_clk`` and 54.6 to 77.2 ps for ``os_clk`` at SS (handoff-4, ``kse_slow.lib``), before
the chip's OCV. The latest ``core_clk`` pin is an SRAM clock pin (shadow bank 1 at SS and TT,
shadow bank 0 at FF), so the insertion rests in part on the SRAMs' typical view. The own check
drives the port with a BUFx4, which the hand-off SDC leaves out, so a chip that drives
``core_clk`` with a weaker buffer or a longer wire sees more.

The own clock-tree check judges every tree pin at each corner and mode. On release-6 all six
runs passed, and the worst of the 17,068 tree pins was the clock pin of shadow bank 0 in every
run. The sign-off's own clock slew, at the register clock pins at TT, was 42.4 ps against 60 ps
(release-6, ``clock_slew_ps``).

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
spread of clock arrival over the port registers, was 8.8 ps at release-6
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

The chains hold 15,992 flops. Figures from release-6's scan shift simulation of the final
netlist (``SCAN CHAIN`` lines of ``make scan-shift``), which shifted every chain with each clock
alone and with both together, without a mismatch. The RTL ties ``scan_out`` low, so only the
stitched netlist has the chains.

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
     - 89.0 mW (*estimate*)
     - release-6, sign-off power on the bench workload (``power_mw``)
   * - of which in the eight SRAMs, counted twice (see SRAM power)
     - 66.4 mW (*estimate*)
     - release-6, sign-off (``macro_power_mw``)
   * - Standard cells, workload
     - 22.7 mW
     - release-6, sign-off (``power_mw`` less ``macro_power_mw``)
   * - of which in the clock network, as the sign-off groups it
     - 5.33 mW
     - release-6, sign-off (``clock_power_mw``)
   * - Standard cells, idle (links up, no orders, no sweep)
     - 3.26 mW, 14.28% of the workload's 22.85 mW
     - release-6, own idle-power check (``idle_cell_power_mw``, ``idle_power_ratio_pct``)
   * - Leakage, whole block
     - 1.09 mW, of which 1.03 mW in the SRAMs' models
     - release-6, sign-off (``leakage_power_mw``, ``power/instances.tsv``)

The chip's four instances draw about 356 mW under the workload, with the SRAMs counted twice.
The requirement holds the standard cells' idle power to 15% of their workload power. Our
idle-power check measures it on the final netlist and splits it into the clock tree before and
behind the gates, the ungated and gated registers and the other logic. On release-6 the 1,306
ungated core registers took 50.6% of the idle standard-cell power and the core tree before the
gates 29.4%, and the margin to 15% was 0.16 mW. The SRAMs' idle power is not measured.

SRAM power
----------

The sign-off counts the power of each SRAM twice. It takes the power that the SRAM's own
Liberty model gives under the workload's activity, and then adds the 4 mW of the sign-off
configuration (``macro_mw`` of each SRAM type in ``[power]``), which it adds to every instance
of the macro rather than putting in place of the model. The specification means 4 mW as the
whole power of an SRAM accessed every cycle, so the SRAMs carry about twice the power that it
assumes.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 10 14

   * - Instances
     - Model, internal
     - Model, leakage
     - Model, total
     - Added
     - Counted
   * - ``u_lookup.u_firm_table``, ``u_group_table``, ``u_trader_table_low`` and
       ``u_trader_table_high`` (fakeregfile_128x64), each
     - 5.547 to 5.549 mW
     - 0.129 mW
     - 5.677 to 5.679 mW
     - 4.0 mW
     - 9.677 to 9.679 mW
   * - ``u_shadow.u_ram.u_shadow_bank0`` to ``u_shadow_bank3`` (fakeram_256x64), each
     - 2.779 mW
     - 0.129 mW
     - 2.909 to 2.911 mW
     - 4.0 mW
     - 6.909 to 6.911 mW
   * - All eight
     - 33.31 mW
     - 1.03 mW
     - 34.35 mW
     - 32.0 mW
     - 66.35 mW

The model figures are release-6's, from the sign-off power step's report of each instance
(``power/instances.tsv``), and the model total includes at most 3.4 uW of switching power on
an SRAM's outputs. The added 4 mW is the sign-off configuration's. Their sum is exactly the
sign-off's ``macro_power_mw`` of release-6 (66.35 mW).

Nearly all of a model's power is clock energy. The kit's models charge 1.345 pJ at every rising
and every falling edge of each clock pin, whether or not the SRAM is accessed, and the workload
toggles every SRAM clock pin at the full core clock rate (the power step's activity). That gives
2.77 mW for each clock pin, one on a shadow bank and two (read and write) on a table. The rest
is the models' leakage of 128.9 uW each and a few microwatts on the other pins.

The block's other figures include the doubled SRAM power in the same way:

* The 89.0 mW of the whole block (``power_mw``) is 22.66 mW of standard cells, 34.35 mW of the
  SRAM models and 32.0 mW added. The sign-off's internal power (48.15 mW) holds the models'
  33.31 mW, and its leakage (1.09 mW) the models' 1.03 mW.
* The static drop was computed with the doubled SRAM current. The drop step gives every instance
  the power of the power step, 89.01 mW in all, with 9.68 mW on each table and 6.91 mW on each
  shadow bank (release-6, ``ir/VDD.tcl`` and ``ir/VSS.tcl``, and ``Total power : 8.90e-02 W`` in
  both drop logs). The worst drop of both rails lies at a table, the instances that draw the
  most.

Counted once, with either the models alone or 4 mW alone, the block would draw 57.0 or 54.7 mW.
These are sums from the same report, not runs. The drop was not run again with a single count,
so how far the 1.36% and 1.39% would fall is not known. The figures as signed off are on the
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
     - 9.55 mV, 1.36%
     - 4.5 mV, 0.64%
     - release-6, sign-off ir, at the group table (*estimate*)
   * - VSS
     - 9.76 mV, 1.39%
     - 4.2 mV, 0.61%
     - release-6, sign-off ir (``ir_drop_mv``), at the high trader table (*estimate*)

The sign-off states the drop as a share of 0.70 V, the supply of the typical corner at which
it computes the power, so 2% is 14.0 mV there. At the slow corner's 0.63 V the same 2% is 12.6
mV, and the chip's grid then has 3.1 mV on VDD and 2.8 mV on VSS. The block takes its measured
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
so that its post-route slack can be held to the sign-off's. On release-6 the flow's final
figure was +66.3 ps (``6_finish.rpt`` of the ECO run) against the sign-off's +77.2 ps. The stage
guard judges that gap against 20 ps and passed at 10.85 ps (``setup_estimate_error_ps``).

What was run
============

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
  no layout measured so far has met it. Release-6 put 67.72% of them within 10%
  (``rc_within_10pct_share``). Most misses come from each net's coupling to its neighbours, which no value per layer
  and micron can follow, so the RC set handed on does not meet its target.
* **One RC corner.** The platform's extraction rules have a single corner, so the three
  hand-off SPEF files are equal, as the sign-off's are, and the wires do not change with the
  corner.
* **Hold at the ingress port with an ideal driver.** The worst hold path on the hand-off views
  runs from an ``ingress_data`` port at every corner (+9.1 ps at FF on handoff-4), because the
  hand-off SDC has no driving cell. With a BUFx4 the sign-off's worst hold paths of release-6
  lie inside the block (+10.0 ps at FF).
* **SRAM figures are estimates.** The SRAMs have a typical view only, taken at every corner
  with a 10% derate, and their power rests on their kit models and the sign-off's per-SRAM
  figure. The sign-off reports 66.4 mW in the SRAMs (release-6, ``macro_power_mw``), where
  eight SRAMs at 4 mW give 32 mW, because it adds the 4 mW to each model's own 2.9 or 5.7 mW
  (see SRAM power). Power and the static drop are therefore pessimistic.
* **SRAM cells empty in the GDS.** The kit's SRAMs have no layout, so the chip's merge must
  supply their cells or accept them empty.
