Hand-off views loaded as the chip loads them (handoff-1 to handoff-4)
=====================================================================

handoff-1: release-4
--------------------

``make check-handoff-views`` ran on the hand-off views of release-4 (``build/kse/handoff/`` of
the clean build of commit 3fd6c12), read-only, with the kit set-up of the same build. Each
corner and mode ran in a fresh OpenROAD session (26Q2, 4 threads), which loaded in this order:

1. the kit's technology, cell and SRAM LEF, then the block's abstract ``kse.lef``,
2. the kit's Liberty of the corner with the SRAMs' views, then ``kse_slow.lib``,
   ``kse_typical.lib`` or ``kse_fast.lib``,
3. the netlist ``kse.v``, linked as ``kse``,
4. the mode's SDC, ``kse.sdc`` for ``func`` and ``kse_shift.sdc`` for ``shift``,
5. the corner's SPEF, ``kse_slow.spef``, ``kse_typical.spef`` or ``kse_fast.spef``.

The check compares the abstract's signal pins, the timing model's pins and the netlist's ports,
then fails on a loaded net without parasitics (``report_parasitic_annotation``) or on an
unconstrained endpoint (``check_setup -unconstrained_endpoints``), and prints the worst setup and
hold slack with the clock arrival range of each clock. A full pass took 3 min 42 s.

Loads and warnings
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Load
     - Result
     - Warnings
   * - Kit LEF, abstract
     - loaded, ``kse`` a BLOCK of 155.466 x 217.620 um, 693 signal pins, VDD and VSS
     - none (the kit's cell LEFs repeat their site, ODB-0394, an INFO)
   * - Kit Liberty
     - loaded
     - 30 of STA-1212 (timing group from output port) in the kit's SIMPLE libraries, every
       corner
   * - Timing model
     - loaded, 693 pins, 1,386 timing arc sets, at every corner
     - none
   * - Netlist
     - linked, 96,006 instances, ports equal to the abstract's and the model's pins
     - none
   * - ``kse.sdc``
     - loaded
     - none
   * - ``kse_shift.sdc``
     - **missing**: ``make handoff`` did not write it then
     - not loaded
   * - SPEF, each corner
     - loaded, every loaded net annotated in whole (37 drivers without parasitics, none with
       a load)
     - none

Slacks
~~~~~~

.. code-block:: text

   FIGURE setup_slack_ps_SS_func 24.9
   FIGURE hold_slack_ps_SS_func 16.2
   FIGURE setup_slack_ps_TT_func 193.1
   FIGURE hold_slack_ps_TT_func 9.3
   FIGURE setup_slack_ps_FF_func 258.9
   FIGURE hold_slack_ps_FF_func 4.9
   FAIL cannot read SDC file .../build/kse/handoff/kse_shift.sdc
   FAIL hand-off views: check-handoff-views-SS-shift check-handoff-views-TT-shift check-handoff-views-FF-shift

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Corner, mode
     - Setup
     - Hold
     - ``core_clk`` arrival
     - ``os_clk`` arrival
     - Sign-off on release-4 (setup, hold)
   * - SS ``func``
     - +24.9 ps
     - +16.2 ps
     - 204.6 to 269.5 ps
     - 86.0 to 107.3 ps
     - +32.1, +29.6 ps
   * - TT ``func``
     - +193.1 ps
     - +9.3 ps
     - 151.0 to 202.6 ps
     - 62.8 to 78.5 ps
     - +190.7, +18.8 ps
   * - FF ``func``
     - +258.9 ps
     - +4.9 ps
     - 120.4 to 164.3 ps
     - 49.8 to 64.1 ps
     - +260.1, +9.2 ps
   * - every corner, ``shift``
     - not timed
     - not timed
     -
     -
     - +532.3 ps at SS, hold as in ``func``

The worst setup path at SS runs from ``u_window.head[2]`` to ``u_shadow.write_key[1][25]``, and
at TT and FF from ``egress_ready``. The worst hold path at every corner is the input
``ingress_data[130]`` into ``u_ingress.l0_data[130]``. Setup slacks include the paths into and
out of the SRAMs and are estimates.

Setup reads 7.2 ps below the sign-off at SS. The input driver does not change it (below), so
the difference lies in the parasitics: the hand-off SPEF is the router's extraction, with
128.8 pF of wire capacitance against the sign-off's 117.5 pF. Hold at the input ports reads
lower because the hand-off SDC has no driving cell. With the sign-off's BUFx4 added on every
input of ``kse.sdc`` (a diagnostic copy), the same views gave +24.9 ps setup and +29.9 ps hold
at SS, and +254.6 ps setup and +10.0 ps hold at FF, with the worst hold paths inside the block.
The latest ``core_clk`` arrival at SS rose from 269.5 to 302.9 ps.

Shift mode with a stand-in SDC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To time the shift mode anyway, a stand-in ``kse_shift.sdc`` was written as ``make handoff``
writes the functional one: the shift constraints of release-4 without ``set_driving_cell``, read
in an OpenROAD session on the final DEF with the kit's SS cells, and written with ``write_sdc``.
OpenROAD chose no reference pin there, so the port delays were given the functional SDC's
reference pins (``u_compiler.compile_scope[101]`` for ``core_clk``,
``u_event_cdc.memory[0][30]`` for ``os_clk``) by a script. The stand-in then loaded, and every
net was annotated, but at every corner:

.. code-block:: text

   FAIL 16851 unconstrained endpoints in mode shift: egress_data[0], egress_data[100], ...

``set_case_analysis 1`` on ``scan_en`` holds every clock gate's test enable at 1, and OpenSTA
passes no clock edge through a gate held so, which leaves the gated registers without a clock.
With the case analysis moved to the scan flops' ``SE`` pins (a second diagnostic copy), the
clock gates pass the clock and every endpoint was constrained:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``shift``, stand-in
     - Setup
     - Hold
     - Worst setup path
   * - SS
     - +526.1 ps
     - +16.2 ps
     - ``u_event_cdc.memory[6][62]`` to ``u_events.records_pending`` (the 969.7 ps bound)
   * - TT
     - +677.7 ps
     - +9.3 ps
     - the same
   * - FF
     - +758.3 ps
     - +4.9 ps
     - the same

Bad input
~~~~~~~~~

``make check-handoff-views-bad`` removes the ``*D_NET`` of ``ingress_valid`` from the slow SPEF
and runs the SS ``func`` check on it, which must fail:

.. code-block:: text

   FAIL 1 loaded nets without parasitics and 0 in part from .../handoff/bad/net_removed.spef: ingress_valid
   PASS -f .../signoff/checks/handoff.mk check-handoff-views-SS-func ... fails on the bad input

Misses and what was changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The shift-mode SDC was missing from ``make handoff``. The hand-off target now runs the
  hand-off script once more in the slow corner with the shift constraints (less
  ``set_driving_cell``) and ``MODE=shift``, and writes ``kse_shift.sdc`` beside the functional
  file, which is now named ``kse_func.sdc`` (``HANDOFF_SDC_func`` matches).
* The shift constraints, loaded as they are in OpenSTA, left 16,851 endpoints unconstrained.
  That session now lifts the case analysis from ``scan_en`` and holds the scan flops' select
  pins at 1 instead, so the written ``kse_shift.sdc`` leaves ``scan_en`` free. The integration
  notes tell the chip to do the same in constraints of its own.
* The timing model covers the functional mode only, which the integration notes state.

Not run: the timing model was not timed in a chip context, the GDS and the abstract were not
placed in a chip, and no view was checked against the sign-off's own parasitics.

handoff-2: release-5
--------------------

``make check-handoff-views`` ran as a step of release-5 on that build's views. The four runs
at SS and TT passed in both modes, with every endpoint of the new ``kse_shift.sdc``
constrained. The check stopped at FF: the release run was killed while the FF ``func`` session
read the kit's Liberty, after the disk had filled earlier in the run and the shell that ran it
was restarted. The FF runs, the bad case and the target's closing line never ran, and the
layout of release-5 was replaced (closure-3), so its figures are not carried forward.

handoff-3: release-6
--------------------

``make check-handoff-views`` is a step of release-6, ``make signoff`` on a clean checkout of
commit a022569. So that the release could be recorded while the idle-power check still ran, it
also ran beside ``make signoff`` on the same build, with its own output folder, and loaded that
build's views (``build/kse/handoff/``) with the load order of
handoff-1, ``kse_func.sdc`` for ``func`` and ``kse_shift.sdc`` for ``shift``. ``make handoff``
wrote every view, and the shift file again from a slow-corner session of its own:

.. code-block:: text

   Shift constraints: case analysis on 15992 scan flop enables

Every view loaded at every corner and mode. The only warnings were 30 STA-1212 from the kit's
Liberty files. The netlist linked 95,830 instances and 693 ports, matching the abstract and the
model; every loaded net was annotated (37 drivers without parasitics, none with a load); no
endpoint was unconstrained:

.. code-block:: text

   FIGURE clock_arrival_ps_core_clk_SS_func 203.5 272.0
   FIGURE setup_slack_ps_SS_func 66.3
   FIGURE hold_slack_ps_SS_func 11.2
   INFO worst hold path: ingress_data[253] to u_ingress.l0_data[253]$_DFF_P_/D
   FIGURE setup_slack_ps_FF_func 278.7
   FIGURE hold_slack_ps_FF_func 8.6
   INFO worst hold path: ingress_data[152] to u_ingress.l0_data[152]$_DFF_P_/D
   PASS hand-off views at every corner and mode

The bad case, which drops the net of ``ingress_valid`` from the slow SPEF, failed as it must:

.. code-block:: text

   FAIL 1 loaded nets without parasitics and 0 in part from .../bad/net_removed.spef: ingress_valid

What the views hold, read from the files:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - release-6
   * - ``kse.lef``
     - equal to release-5's, a BLOCK of 155.466 x 217.620 um
   * - ``kse_slow.lib``
     - ``minimum_period`` 907.1 ps on ``core_clk`` and 746.5 ps on ``os_clk``, clock-tree
       arcs 214.2 to 259.0 ps on ``core_clk`` at a zero-slew rising edge
   * - ``kse_slow.spef``, ``kse_typical.spef``, ``kse_fast.spef``
     - 96,727 ``*D_NET`` entries each, 129.73 pF of wire capacitance in each (the totals
       summed for this record), 9.5% above the sign-off's 118.47 pF
       (``wire_capacitance_SS_pf``)

The views against the sign-off of release-6:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Corner, mode
     - Setup, sign-off
     - Hold, sign-off
     - Hand-off views
   * - SS ``func``
     - +77.2 ps
     - +24.0 ps
     - +66.3 ps setup, +11.2 ps hold
   * - SS ``shift``
     - +537.6 ps
     - +24.0 ps
     - +535.2 ps, +11.2 ps
   * - TT ``func``
     - +216.7 ps
     - +16.0 ps
     - +223.0 ps, +11.4 ps
   * - TT ``shift``
     - +686.5 ps
     - +16.0 ps
     - +685.0 ps, +11.4 ps
   * - FF ``func``
     - +275.8 ps
     - +10.0 ps
     - +278.7 ps, +8.6 ps
   * - FF ``shift``
     - +766.0 ps
     - +10.0 ps
     - +764.7 ps, +8.6 ps

The sign-off's figures are ``setup_slack_func_SS_ns`` and the like in release-6's
``report.json``. The flow's final report of the ECO run, which times the router's extraction
that the hand-off SPEF carries, read +66.3 ps at SS, and the views read the same +66.3 ps. The
sign-off's worst hold path at every corner lies inside the block (at FF
``u_event_cdc.input_data[32]`` into the scan input of ``u_event_cdc.memory[6][54]``), while on
the views, whose SDC gives the inputs an ideal edge, an ``ingress_data`` port is the worst hold
path at every corner.

Not run: as before, the timing model was not timed in a chip context, the GDS and the
abstract were not placed in a chip, and no view was checked against the sign-off's own
parasitics.

handoff-4: the hand-off SPEF from OpenROAD's extraction
-------------------------------------------------------

The hand-off SPEF of release-6 was the router's own extraction, made in the session that wrote
the timing model. It read 129.73 pF of wire capacitance against the sign-off's 118.47 pF, 9.5%
more, and setup on the views at SS came out at +66.3 ps against the sign-off's +77.2 ps
(handoff-3). OpenROAD's extraction with the platform's rules, which the RC correlation already
runs, gives the sign-off's capacitance.

``make handoff`` now extracts each corner in an OpenROAD session of its own
(``flow/handoff_extract.tcl``) on the final DEF, since OpenROAD can't read the router's
database. The router then writes the corner's timing model in a second session, reading that
SPEF with ``read_spef``. The abstract and both SDC files come from the router's slow and
shift sessions as before, and the constraints still leave out ``set_driving_cell``.

The technology LEF gives the cut layers no resistance. A first extraction without any had the
sign-off's capacitance but 17,335 kohm of resistance summed over all nets, half of the
sign-off's 35,281 kohm. The extraction session therefore first reads the via resistances of our
RC set, which are the values that the sign-off gives the cuts.

We ran ``make handoff`` on a copy of release-6's final layout (``build/kse/final/``) and kit
set-up, in a build of its own, with ``-o`` on the GDS and the kit set-up so that make rebuilt
nothing upstream. The flow scripts are those of commit a022569 with this change. The three
extractions, three timing models and the shift session took 3 min 0 s in all, at 4 threads.
``make check-handoff-views`` then ran one corner and mode at a time (``LAYOUT_CHECK_JOBS=1``,
4 threads) in 5 min 40 s, and ``make check-handoff-views-bad`` after it.

SPEF totals
~~~~~~~~~~~

The totals are each file's ``*D_NET`` capacitances and ``*RES`` values summed by a short script
for this record.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - SPEF
     - ``*D_NET`` entries
     - Wire capacitance
     - Resistance, all nets
   * - Sign-off of release-6, ``SS.spef``, ``TT.spef``, ``FF.spef``
     - 96,726
     - 118.47 pF
     - 35,281 kohm
   * - Hand-off of release-6 (router's extraction), each corner
     - 96,727
     - 129.73 pF
     - 34,622 kohm
   * - Hand-off of handoff-4, each corner
     - 96,726
     - 118.47 pF
     - 35,281 kohm

Past the ``*DATE`` line, ``kse_slow.spef``, ``kse_typical.spef`` and ``kse_fast.spef`` are each
equal byte for byte to the sign-off's SPEF of the same corner (``cmp``). The one net that only
the router wrote is ``event_data[63]``, an input without a load, so the check now counts 38
drivers without parasitics instead of 37, none of them with a load.

Slacks
~~~~~~

Every view loaded at every corner and mode, with no warning but the 30 STA-1212 of the kit's
Liberty, and no endpoint was unconstrained:

.. code-block:: text

   INFO annotation: 38 drivers without parasitics (0 with a load), 0 in part
   FIGURE clock_arrival_ps_core_clk_SS_func 205.5 274.5
   FIGURE setup_slack_ps_SS_func 77.1
   INFO worst setup path: u_window.entry_key[5][47]$_DFFE_PP_/QN to u_window.check_match[5]$_DFFE_PP_/D
   FIGURE hold_slack_ps_SS_func 10.2
   FIGURE setup_slack_ps_FF_func 279.0
   FIGURE hold_slack_ps_FF_func 9.1
   INFO worst hold path: ingress_data[253] to u_ingress.l0_data[253]$_DFF_P_/D
   PASS hand-off views at every corner and mode

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner, mode
     - Sign-off, release-6 (setup, hold)
     - Views of release-6, handoff-3
     - Views of handoff-4
   * - SS ``func``
     - +77.2, +24.0 ps
     - +66.3, +11.2 ps
     - +77.1, +10.2 ps
   * - SS ``shift``
     - +537.6, +24.0 ps
     - +535.2, +11.2 ps
     - +537.6, +10.2 ps
   * - TT ``func``
     - +216.7, +16.0 ps
     - +223.0, +11.4 ps
     - +223.6, +11.1 ps
   * - TT ``shift``
     - +686.5, +16.0 ps
     - +685.0, +11.4 ps
     - +686.5, +11.1 ps
   * - FF ``func``
     - +275.8, +10.0 ps
     - +278.7, +8.6 ps
     - +279.0, +9.1 ps
   * - FF ``shift``
     - +766.0, +10.0 ps
     - +764.7, +8.6 ps
     - +766.0, +9.1 ps

Setup on the views now matches the sign-off at SS to 0.1 ps and in ``shift`` at every corner.
At TT and FF in ``func`` the views' worst setup path starts at the input ``egress_ready``, which
they give an ideal edge against the sign-off's BUFx4, and reads 6.9 and 3.2 ps above it. Hold
moved by 1.0 ps at most, and its worst path is still an ``ingress_data`` port into its L0
register at every corner, for the reason given in handoff-3. The ``core_clk`` arrival on the
views rose by about 2 ps (205.5 to 274.5 ps at SS, from 203.5 to 272.0). We did not trace which
part of the parasitics moved it.

The timing models changed with the parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``kse_slow.lib``
     - release-6
     - handoff-4
   * - ``minimum_period``, ``core_clk``
     - 907.1 ps
     - 896.4 ps
   * - ``minimum_period``, ``os_clk``
     - 746.5 ps
     - 730.5 ps
   * - Clock-tree arcs of ``core_clk`` at a zero-slew rising edge
     - 214.2 to 259.0 ps
     - 216.3 to 261.4 ps
   * - Clock-tree arcs of ``os_clk``, the same
     - 54.5 to 77.8 ps
     - 54.6 to 77.2 ps

The bad case, which drops the net of ``ingress_valid`` from the slow SPEF, failed as it must:

.. code-block:: text

   FAIL 1 loaded nets without parasitics and 0 in part from .../handoff/bad/net_removed.spef: ingress_valid

Not run: ``make signoff`` was not run again, since the sign-off extracts the layout itself and
reads no hand-off view. The flow's final report and the stage guard still time the router's
extraction (+66.3 ps at SS on release-6). As before, the timing model was not timed in a chip
context, and the GDS and the abstract were not placed in a chip.
