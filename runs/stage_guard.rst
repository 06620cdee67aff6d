Flow's post-route figure against sign-off's extracted slack (guard-1 to guard-6)
================================================================================

The stage guard holds the flow's final figure, the worst setup slack at SS in the final report of
the ECO run (``6_finish.rpt``), to within 20 ps of sign-off's extracted slack. On release-4 the
flow read +20.31 ps and sign-off +32.10 ps, a gap of 11.8 ps. It was 4.0 ps on release-2 and
14.9 ps on release-3. Every figure below is the worst setup slack at SS in func mode, on the
final layout of each release as built, timed again offline. Nothing in the flow was changed.

The flow's figure comes from the stock final report run by the router. It loads the filled
database and its SDC, sources the RC set, extracts the routed wires with the router's own
extraction engine and the platform's rules file, writes ``6_final.spef``, reads it once for
all corners and reports. The flow's ``finish.tcl`` reads the same file again for each corner
afterwards and gives the same +20.3 ps in ``6_final_corners.rpt``. Sign-off extracts with OpenRCX in
openroad, on the same rules file, with the kit's via resistances set on the cut layers, and
times in openroad.

Two causes
----------

guard-1 timed the release-4 layout with each timer on each extraction. The router ran with the
flow's database and SDC, and also with the final DEF and ``constraints/kse_func.sdc``, which gave
the same slacks. openroad ran ``setup_correlation.tcl`` at its extracted stage, on the final DEF:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Timer
     - Flow's SPEF (ps)
     - Sign-off's SS SPEF (ps)
   * - Router, as the flow runs it
     - 20.31
     - 27.00
   * - Router, shared-input adder off
     - 24.84
     - 32.02
   * - openroad, as sign-off times
     - 24.89
     - 32.10

The timer's part is 4.5 ps. The router times the inputs of a gate that carry one net as switching
together and adds delay for it, and sign-off does not. On the flow's worst path, into
``u_lookup.l1_compare_term[27]``, the cell ``u_lookup._06063_`` (OA332x1) has A1 and B1 on one net
(``u_lookup._03030_``), and its falling arc reads 71.26 ps against openroad's 65.00 ps on the same
parasitics. Every other stage of that path agrees within 0.2 ps. With the adder off, the router
reads sign-off's SPEF within 0.1 ps of sign-off. The setting is not kept in the database, so each
session must make it.

The extraction's part is 7.2 ps. On the same timer the flow's SPEF costs 7.2 ps at the worst
endpoint (24.84 against 32.02) and 6.7 ps on the path above (27.44 against 34.12).

guard-2 compared the two SPEF files net by net (96,902 nets, both written from the same routes):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sum over the nets
     - Flow
     - Sign-off
     - Ratio
   * - Capacitance (pF)
     - 128.77
     - 117.53
     - 1.096
   * - of which grounded (pF)
     - 97.98
     - 61.70
     -
   * - of which coupling (pF)
     - 30.79
     - 55.83
     -
   * - Resistance
     -
     -
     - 0.981

Over the 66,674 nets above 0.1 fF the flow's capacitance over sign-off's has a median of 1.138
(10th percentile 1.068, 90th 1.276). It is lower on 1.3% of them, and more than 5% lower on 139.
The ratio falls with length:

.. list-table::
   :header-rows: 1

   * - Routed length
     - Nets
     - Flow over sign-off
   * - under 5 um
     - 72,606
     - 1.193
   * - 5 to 20 um
     - 13,700
     - 1.115
   * - 20 to 50 um
     - 6,644
     - 1.086
   * - 50 to 100 um
     - 3,633
     - 1.065
   * - over 100 um
     - 319
     - 1.038

A least-squares fit of each net's difference on its routed length per layer (from the DEF), its
vias and its pins explains 91% of the variance. It puts 5.9 pF on the vias (0.0053 fF on each of
1,123,027), 3.2 pF on M2 (0.028 fF/um, 16% over sign-off's per-micron value), 1.7, 1.4 and 1.3 pF
on M3, M4 and M5 (about 6%), nothing on M6, -0.4 pF on M7 and -2.1 pF on the pins. The clock-tree
nets read 1.106, the others 1.095. The extra capacitance sits on vias and on the lower layers.
The router's options do not change it (guard-3), and small test layouts point to crossings and
via landings (guard-6).

guard-3 extracted the flow's filled database again in the router with one change at a time:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Extraction
     - Capacitance (pF)
     - Slack (ps)
   * - As the flow runs it (equals the flow's SPEF but for rounding)
     - 128.77
     - 20.31
   * - Without the RC set (an identical SPEF)
     - 128.77
     - 20.31
   * - Coupling threshold 0.1 fF, as OpenRCX keeps couplings
     - 128.77
     - 20.31
   * - Neighbour search of 10 tracks, or 5 layers of context
     - 128.77
     - 20.31
   * - Resistance from the technology LEF
     - 128.77
     - 19.48
   * - Each of the engine's three older versions
     - 125.87
     - 22.54

So the gap does not come from the rules file or its corner (the file holds one model, which both
extractions take), the coupling treatment (both timers ground the couplings, and the threshold
moves nothing), fill (there is no metal fill, and both extract the same filled layout), the RC
set, which only feeds estimates, or how the SPEF is read (the figure is the same read once or per
corner).

guard-6 extracted small test layouts of our own in both engines, with the same rules and pins at
each end of every net. Lone 20 um wires on M2 to M7 and a pair of M2 wires at the minimum pitch
agree within 0.1%, and a row of cells under an M2 wire changes neither engine. A VIA23 landing
adds 0.003 fF in the router against 0.001 fF in OpenRCX. Crossing wires differ net by net, from
0.82 to 1.20 of OpenRCX's figure, and an M4 wire between dense M3 and M5 crossings came to 1.056
with its crossing wires, in all. The excess on the block therefore lies in how the router's engine
reads crossings and via landings. The test layouts and their scripts are not committed.

Across releases
---------------

guard-4 repeated the table's corners on release-2 and release-3 with the router, on the flow's
database and SDC:

.. list-table::
   :header-rows: 1

   * - Release
     - Flow's figure
     - Adder off
     - Adder off, sign-off's SPEF
     - Sign-off
     - Timer part
     - Extraction part
   * - release-2
     - 68.62
     - 69.54
     - 72.72
     - 72.62
     - 0.9
     - 3.2
   * - release-3
     - 56.91
     - 59.49
     - 71.53
     - 71.84
     - 2.6
     - 12.0
   * - release-4
     - 20.31
     - 24.84
     - 32.02
     - 32.10
     - 4.5
     - 7.2

The gap moves with the worst path: the extraction's part with the path's stages and their loads,
the timer's part with the gates on it whose inputs share a net. On release-3 the worst path with
the adder off runs through 17 stages into a mask table's write-data pin
(``u_lookup.u_group_table.u_macro/wdata_in[14]``). Each stage reads 0.1 to 1.4 ps slower on the
flow's SPEF, 10.9 ps in all on the data side and 1.1 ps on the capture clock. The residual between
the router on sign-off's SPEF and sign-off is -0.1 to +0.3 ps.

Why the 20 ps limit holds
-------------------------

Both parts are pessimistic on the flow's side on all three layouts: the flow's extraction reads
more capacitance on the vias and on M2 to M5 and about the same on M6 and M7, and the adder only
adds delay. The flow's figure has so far always been below sign-off's, by 4 to 19% more
capacitance on each net (the shorter the net, the more) and by 6.3 ps at the one gate with two
inputs on one net that was looked at. A worst path with many stages or several such gates could
pass 20 ps, so the limit rests on these three layouts, not on a bound.

The flow's ECO repairs setup until its own figure shows 20 ps, so on release-4 sign-off's slack
came out 11.8 ps above the ECO's target. How many cells that margin cost was not measured.

Flow changes that bring the figure onto the extraction
------------------------------------------------------

1. Turn the shared-input adder off in every router session whose timing should match sign-off:
   the final report of the base and ECO runs and the ECO itself. The command is the router's own,
   so it belongs in a hook in ``tools/`` that the stock final report sources before it extracts
   (``PRE_FINAL_REPORT_TCL``) and that ``flow/eco.tcl`` sources after loading the design. On
   release-4 this moves the flow's figure from +20.31 to +24.84 ps (gap 7.3 ps).
2. Time the final report on OpenRCX's SPEF: extract the final DEF in openroad with the platform's
   rules and the via resistances of ``flow/layer_rc.tcl`` (the values sign-off sets), and have
   ``flow/finish.tcl`` and the ECO read that file for each corner in place of the router's. The
   stock ``6_finish.rpt`` is written before ``finish.tcl`` runs and keeps the router's extraction,
   so the guard then reads the slow setup line of ``6_final_corners.rpt``. With both changes the
   router read sign-off's SPEF within 0.1 ps on release-2 and release-4 and 0.3 ps on release-3.
   This change has an open tool stand in for a step of the router, which the requirements allow
   only where the router was seen to fail at it. The 9.6% of extra capacitance above is what would
   have to count as that failure.

Stage data on release-4 (guard-5)
---------------------------------

``make stage-correlation`` times placement, clock tree and global route in the router and the
extraction in openroad, so its margins carry the adder too. guard-5 ran it on the release-4 final
DEF with sign-off's SS SPEF, in about three minutes, and again with the adder off in a copy of
``setup_correlation.tcl`` for the router's stages:

.. list-table::
   :header-rows: 1

   * - Stage estimate (ps)
     - As committed
     - Adder off
   * - Placement, ideal clocks
     - 33.96
     - 34.17
   * - Clock tree
     - 3.27
     - 4.43
   * - Global route
     - 3.83
     - -13.10
   * - Extracted (openroad)
     - 32.10
     - 32.10

By the rule of ``flow/stage_margins.mk`` the committed column gives 5 ps at placement (1.86 ps
above the extraction, rounded up) and 0 ps at the clock tree and global route. The global route
is timing driven, and with the adder off it routed differently and read 16.9 ps lower, so the
stage data must be taken again with whatever setting the flow keeps. The margins were not changed.

Weaknesses
----------

- The extraction's excess on vias and low layers is a fit on the routes and a few test layouts,
  not a look into the engine.
- Only the worst endpoints and one full path were compared stage by stage.
- The flow itself was not rerun with either change. The figures above are offline timing of the
  layouts as built.

What was changed (closure-2)
----------------------------

The timer's part is a setting of the router that the sign-off's timer does not share, so the
flow's final report now makes it (a hook that ``tools/layout.mk`` passes to the final report).
The router's repairs keep their default, which only errs on the safe side.

The extraction's part was left as it is. The guard compares the flow's own post-route figure
with the extraction, and a final report that read OpenRCX's parasitics would compare the
extraction with itself. The router's extraction reads high, never low, on every release so far,
and the 20 ps limit holds with the 7.2 ps that it cost on release-4. The hand-off SPEF is the
router's extraction too, so it is pessimistic by the same amount (the integration notes say so).

On closure-2 (the flow of commit 07ff421, before the hook), the hook was tried on the ECO run's
final report alone:

.. list-table::
   :header-rows: 1

   * - Figure, closure-2
     - Before the hook
     - With the hook
   * - Flow's final report, worst setup slack at SS
     - +20.57 ps
     - +21.50 ps
   * - Extracted with OpenRCX, timed in openroad (``make stage-correlation``)
     - +31.00 ps
     - +31.00 ps
   * - Gap
     - 10.4 ps
     - 9.5 ps

The stage data of closure-2, with the RC set that the third RC fit left, set the margins in
``flow/stage_margins.mk`` to 10 ps at placement (36.9 ps against 31.0 ps extracted) and 0 ps at
the clock tree and global route (-1.0 and -1.1 ps). The release run is the first built with them.

On release-6 the flow's final report read +66.32 ps against the sign-off's extracted +77.17 ps,
a gap of 10.85 ps (``check-stage-guard``).
