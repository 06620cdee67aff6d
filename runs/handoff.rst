Hand-off views loaded as the chip loads them (handoff-1)
========================================================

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
------------------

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
     - **missing**: ``make handoff`` does not write it
     - not loaded
   * - SPEF, each corner
     - loaded, every loaded net annotated in whole (37 drivers without parasitics, none with
       a load)
     - none

Slacks
------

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
------------------------------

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
---------

``make check-handoff-views-bad`` removes the ``*D_NET`` of ``ingress_valid`` from the slow SPEF
and runs the SS ``func`` check on it, which must fail:

.. code-block:: text

   FAIL 1 loaded nets without parasitics and 0 in part from .../handoff/bad/net_removed.spef: ingress_valid
   PASS -f .../signoff/checks/handoff.mk check-handoff-views-SS-func ... fails on the bad input

Misses and proposed changes
---------------------------

* The shift-mode SDC is missing from ``make handoff``. We propose that the hand-off target run
  the hand-off script once more in the slow corner with the shift constraints (less
  ``set_driving_cell``) and a mode setting, so that it writes ``kse_shift.sdc`` beside
  ``kse.sdc``. The functional file could then be named ``kse_func.sdc``, with
  ``HANDOFF_SDC_func`` changed to match.
* The shift constraints, loaded as they are in OpenSTA, leave 16,851 endpoints unconstrained.
  The hand-off shift SDC should hold the scan flops' select pins at 1 rather than the
  ``scan_en`` port, or the integration notes must tell the chip how to time the mode.
* The timing model covers the functional mode only, which the integration notes state.

Not run: the timing model was not timed in a chip context, the GDS and the abstract were not
placed in a chip, and no view was checked against the sign-off's own parasitics.
