Release run (release-1)
=======================

A clean checkout of commit 8ba592a was built with ``make gds handoff`` in 3 min 28 s: floorplan
to global route, detailed route to 0 markers in eight rounds, fill, the ECO stage and the GDS
merge. The flow's own final report gave setup +68.6 ps at the slow corner and hold +10.1 ps at
the fast one. The whole sign-off then ran on it at commit 6120634, which only listed the
crossings and the unread input, in about 40 minutes with four cores. ``runs/signoff.csv`` was
written by that run's ``--record``.

The verdict lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 38 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  lvs          7 of 7 items passed, 306 s
   PASS  crossings    7 of 7 items passed, 471 s
   PASS  equiv        6 of 6 items passed, 475 s
   PASS  electrical   13 of 13 items passed, 838 s
   FAIL  parasitics   0 of 3 items passed, 841 s
   PASS  slack        36 of 36 items passed, 850 s
   PASS  corners      11 of 11 items passed, 850 s
   PASS  bench        16 of 16 items passed, 892 s
   PASS  coverage     3 of 3 items passed, 900 s
   PASS  macros       11 of 11 items passed, 1006 s
   ERROR power        0 of 1 items passed, 1338 s
   ERROR ir           0 of 1 items passed, 1338 s
   PASS  constrained  19 of 19 items passed, 1532 s
   PASS  clocks       16 of 16 items passed, 1532 s
   PASS  rtl          7 of 7 items passed, 1636 s
   PASS  routing      6 of 6 items passed, 1752 s
   PASS  gatesim      24 of 24 items passed, 1916 s
   PASS  drc          3 of 3 items passed, 2107 s
   PASS  mutants      2 of 2 items passed, 2333 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kse (not signed off): 25 passed; failed: power, ir, parasitics; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three failures have one cause. The scan stitch named the port buffers after their ports,
``scan_in[0]_scan_buffer``, and the parasitics and power readers took the bracket as a bus
index and lost the buffer's pins:

.. code-block:: text

   fail SS: 64 of 96520 loaded nets have no or partial parasitics (unrouted or open?):
     scan_in[0], scan_in[10], scan_in[11], scan_in[12], scan_in[13] and 59 more
   error run: the parasitics do not fit the layout (instance scan_in\[0\]_scan_buffer:A not found)

Commit 3bc59b9 names them ``scan_in_0_scan_buffer`` and the like. A rebuild with it gave the
same slacks (+68.6 ps setup, +10.1 ps hold in the flow's report); its sign-off is the next run.

The flow's post-route figure (+68.6 ps) lay 4.0 ps below the sign-off's extracted setup slack
(+72.6 ps), within the 20 ps that the stage margins aim at. The global-route estimate (+37.0
ps) lay 35.6 ps below it, so the margins of the earlier stages are pessimistic on this layout.

Release run (release-2)
-----------------------

A clean checkout of commit 3bc59b9, with the scan port buffers renamed, was built the same way
and gave the same slacks in the flow's report. The whole sign-off on it, at that commit, gave
SIGNOFF PASS, and ``runs/signoff.csv`` is now that run's ``--record`` output. The workload ran at
89.4 mW, and the static drop was 1.28% on VDD and 1.44% on VSS.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  lvs          7 of 7 items passed, 503 s
   PASS  crossings    7 of 7 items passed, 681 s
   PASS  parasitics   3 of 3 items passed, 883 s
   PASS  electrical   13 of 13 items passed, 883 s
   PASS  slack        36 of 36 items passed, 887 s
   PASS  corners      11 of 11 items passed, 887 s
   PASS  macros       11 of 11 items passed, 985 s
   PASS  coverage     3 of 3 items passed, 1088 s
   PASS  bench        16 of 16 items passed, 1454 s
   PASS  rtl          7 of 7 items passed, 1484 s
   PASS  power        4 of 4 items passed, 1649 s
   PASS  constrained  19 of 19 items passed, 1742 s
   PASS  clocks       16 of 16 items passed, 1743 s
   PASS  exceptions   3 of 3 items passed, 1743 s
   PASS  sdc          23 of 23 items passed, 1743 s
   PASS  routing      6 of 6 items passed, 1784 s
   PASS  ir           2 of 2 items passed, 1951 s
   PASS  gatesim      24 of 24 items passed, 2137 s
   PASS  drc          3 of 3 items passed, 2343 s
   PASS  mutants      2 of 2 items passed, 2547 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release run (release-3)
-----------------------

A clean checkout of commit 9d345c7 (core sized for the scan netlist, the table column on every
second strap gap, the RC set refitted with the flow's estimate) was built with ``make signoff``.
The layout closed with 0 router violations; the flow's final report gave setup +56.9 ps at SS
and hold +10.1 ps at FF. The whole sign-off, on that commit, failed only the record check,
since the outline had grown past the recorded one:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1121 s
   PASS  power        4 of 4 items passed, 1366 s
   PASS  ir           2 of 2 items passed, 1672 s
   FAIL  record       15 of 17 items passed, 0 s
           fail core_area_um2: 32239, recorded as 29986 (within 600)
           fail die_area_um2: 33833, recorded as 31523 (within 630)
   SIGNOFF FAIL kse (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup at SS +71.8 ps (TT +223.6, FF +280.4), hold at FF +9.5 ps, shift setup at SS
+537.7 ps, power 89.2 mW, static drop 1.40%, die 155.466 x 217.620 um (33,833 um2), 95,793 placed
cells, clock latency 265 ps and skew 21.9 ps. The run was stopped after the sign-off: the stage
data on its layout (``flow/stage_margins.mk``) set every stage margin to 0, which changes the
layout, so release-4 followed. The sign-off's extracted slack lay 14.9 ps above the flow's
final figure.

Release run (release-4)
-----------------------

The stage data of release-3, estimated by the flow's own router, set every stage margin to 0
(``flow/stage_margins.mk``). A clean checkout of commit 3fd6c12 was built with
``make gds handoff`` in 4 min 55 s and gave the same layout as the trial margins-1 (the final DEFs are equal
but for their date lines): global route +15.8 ps at the routing gate, detailed route to 0
violations, the flow's final report +20.3 ps setup at SS and +10.1 ps hold at FF. The checkout
was then brought to commit 48c1d88, which changed only the CI floorplan check, and the whole
sign-off ran on it with ``--record``, which wrote ``runs/signoff.csv``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  placement    4 of 4 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  crossings    7 of 7 items passed, 155 s
   PASS  lvs          7 of 7 items passed, 333 s
   PASS  grid         7 of 7 items passed, 476 s
   PASS  parasitics   3 of 3 items passed, 734 s
   PASS  electrical   13 of 13 items passed, 734 s
   PASS  slack        36 of 36 items passed, 736 s
   PASS  corners      11 of 11 items passed, 736 s
   PASS  bench        16 of 16 items passed, 748 s
   PASS  coverage     3 of 3 items passed, 796 s
   PASS  macros       11 of 11 items passed, 853 s
   PASS  power        4 of 4 items passed, 1228 s
   PASS  rtl          7 of 7 items passed, 1272 s
   PASS  routing      6 of 6 items passed, 1432 s
   PASS  ir           2 of 2 items passed, 1510 s
   PASS  constrained  19 of 19 items passed, 1596 s
   PASS  clocks       16 of 16 items passed, 1596 s
   PASS  exceptions   3 of 3 items passed, 1597 s
   PASS  sdc          23 of 23 items passed, 1597 s
   PASS  gatesim      24 of 24 items passed, 1764 s
   PASS  drc          3 of 3 items passed, 1954 s
   PASS  mutants      2 of 2 items passed, 2137 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static drop: VDD 1.2734% (8.91 mV at the group table), VSS 1.3974% (9.78 mV at the high trader
table). Workload power 89.1 mW, of which 66.4 mW in the SRAMs.

The own scripts ran on the same build, with sign-off's SPEF at each corner and its report
(``make scan-shift reset-x own-checks`` with the inputs that ``make signoff`` passes):

.. code-block:: text

   SCAN PASS: 16 chains, 15992 flops
   PASS core_clk insertion 305.3 ps (at most 350) at SS func
   PASS core_clk skew 28.6 ps (at most 80) at SS func
   INFO the SDC sets no clock-path slew limit; worst clock slew 74.1 ps against 60 ps
   PASS starting utilization 52.43% (52 +- 1)
   PASS SLVT share 1.02% (at most 32%)
   FIGURE idle_cell_power_mw 3.3866
   FIGURE workload_cell_power_mw 22.9786
   PASS idle standard-cell power 14.74% of the workload's (at most 15%)
   FIGURE rc_within_10pct_share 63.01
   INFO estimated over extracted: median 1.004, 10th percentile 0.879, 90th percentile 1.170
   INFO clock-tree nets: 518 nets, median 1.137, 10th percentile 1.047, 90th percentile 1.232, 30.7% within
   FAIL 63.01% of nets within 10% (at least 90%)
   FIGURE setup_estimate_error_ps -11.79
   PASS extracted worst setup slack within 11.79 ps of the estimate (at most 20)
   FAIL own checks: check-rc-correlation

Each own check's bad case failed as it must. The reset-x run passed on the RTL and on the
synthesized netlist with three seeds each.

Before and after the stage margins (release-3, then release-4): setup at SS +71.8 to +32.1 ps,
hold at FF +9.5 to +9.2 ps, placed cells 95,793 to 95,998, cell area 13,627 to 13,655 um2,
power 89.2 to 89.1 mW; the flow's final figure lay 14.9 and then 11.8 ps below the extracted
slack. Lower margins did not lower the cell count; why was not examined.

The same checkout was then brought to commit d147617, which changed only documents and records,
and ``make signoff`` ran as one command: the layout was up to date, the hand-off views were
written again, and the whole sign-off compared its figures with the recorded ones:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN PASS: 16 chains, 15992 flops
   FAIL own checks: check-rc-correlation
   step failed: own-checks

Every own check gave the figures above again, and the target failed on the RC correlation
alone, as it must while that miss stands. It took 78 minutes.

Release run (release-5), stopped
--------------------------------

A clean checkout of commit be3c71e was built and signed off with ``make signoff``. The layout
was the same as closure-2's (the final DEFs are equal but for their date lines). The whole
sign-off compared its figures with ``runs/signoff.csv`` and passed:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN PASS: 16 chains, 15992 flops

The four-state reset run passed on the RTL and the synthesized netlist with three seeds each.
Setup at SS +32.0 ps, hold at FF +8.9 ps, shift setup +547.9 ps, workload power 88.9 mW, static
drop VDD 1.36% and VSS 1.39%, 95,565 placed cells.

Our clock-tree check then failed at the slow corner:

.. code-block:: text

   INFO worst clock slew 70.2 ps at u_shadow.u_ram.u_shadow_bank1_clk_clock_buffer/A, 17068 tree pins
   FAIL clock slew 70.2 ps (at most 70) at SS func

The pin is the input of the cell that the tree hook adds for each SRAM clock pin, a copy of the
leaf cell of the nearest register, fed from that cell's own input net. The hook placed the copy
at the SRAM pin, so its input wire ran from the leaf level across the bank. The fix places the
copy beside the cell that it copies, where the tree built the input wire, and lets the copy
drive the SRAM pin (``flow/cts_finish.tcl``, closure-3 in ``clock_slew.rst``).

The rest of the run is not valid. The disk filled while the own checks ran, so the netlist
bench of the idle-power check and the RC extraction stopped on write errors, and their bad cases
with them; the stage guard passed at 10.46 ps. The run was then stopped during the hand-off check
(func and shift at SS and TT had passed) when the session's shell was restarted. Old builds
were removed, and the checks ran again in release-6.

Release run (release-6), release 1.0
------------------------------------

A clean checkout of commit a022569, with the SRAM clock copies beside their leaf cells and the
record written again from closure-3, ran ``make signoff`` as one command. The layout and the
hand-off views took about 4.5 minutes, and the whole sign-off compared its figures with
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 822 s
   PASS  clocks       16 of 16 items passed, 1775 s
   PASS  ir           2 of 2 items passed, 1964 s
   PASS  drc          3 of 3 items passed, 2396 s
   PASS  mutants      2 of 2 items passed, 2571 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed too (lock, size, structure, placement, design, grid, equiv, lvs,
crossings, bench, electrical, parasitics, corners, macros, rtl, coverage, power, constrained,
exceptions, sdc, routing and gatesim). Setup at SS +77.2 ps (TT +216.7, FF +275.8), hold at FF
+10.0 ps (SS +24.0, TT +16.0), shift setup at SS +537.6 ps, register clock-pin slew at TT
42.4 ps, workload power 89.0 mW (66.4 mW in the SRAMs), static drop VDD 1.36% (9.55 mV at the
group table) and VSS 1.39% (9.76 mV at the high trader table), 95,822 placed cells, mutants
28 of 30 and 18 of 20, coverage 100% of lines and 99.65% of branches.

The scan shift passed through all 16 chains (15,992 flops), and the four-state reset run on
the RTL and the synthesized netlist with three seeds each. Our clock-tree check passed at every
corner and mode:

.. code-block:: text

   PASS clock slew 59.5 ps (at most 70) at SS func
   PASS core_clk insertion 308.3 ps (at most 350) at SS func
   PASS core_clk skew 28.3 ps (at most 80) at SS func
   PASS clock slew 52.7 ps (at most 70) at TT func
   PASS clock slew 49.4 ps (at most 70) at FF func
   PASS starting utilization 52.43% (52 +- 1)
   PASS SLVT share 2.65% (at most 32%)

The idle-power check builds the netlist bench, which took about half an hour, and the steps
after it queue behind it. So that the release could be recorded in this session, the RC
correlation, the stage guard, the hand-off check, the proof and the watched mutant runs also
ran beside ``make signoff`` on the same build and the same sign-off parasitics, each with its
bad case, writing to a folder of their own:

.. code-block:: text

   FIGURE rc_within_10pct_share 67.72
   INFO 10513 nets longer than 20 um, 7119 within 10%, 0 without an estimate
   INFO 0 of these nets made (0) or rewired (0) after global route
   INFO clock-tree nets: 477 nets, median 1.108, 10th percentile 1.000, 90th percentile 1.213, 45.5% within
   FAIL 67.72% of nets within 10% (at least 90%)
   PASS check-rc-correlation RC_DATA=.../bad/rc fails on the bad input
   INFO post-route estimate 66.32 ps, extracted 77.17 ps
   PASS extracted worst setup slack within 10.85 ps of the estimate (at most 20)
   PASS check-stage-guard FLOW_ESTIMATE_REPORT=.../bad/estimate.rpt fails on the bad input
   PASS hand-off views at every corner and mode
   PASS -f .../handoff.mk check-handoff-views-SS-func HANDOFF_SPEF_SS=.../net_removed.spef ... fails on the bad input
   [event_cdc_settled] summary: successful proof by k-induction.
   [event_cdc_settled] DONE (PASS, rc=0)
   [event_cdc_settled] DONE (FAIL, rc=2)      (formal-bad, as it must)
   walk_test_enable: idle fails as it must
   walk_enable: idle fails as it must
   state_enable: idle fails as it must
   lookup_enable: idle fails as it must
   lane_need: sweep_races fails as it must

On the hand-off views the functional mode gave setup +66.3 ps at SS (the router's extraction,
as the flow's final report), +223.0 at TT and +278.7 at FF, and hold +11.2, +11.4 and +8.6 ps;
the shift mode gave setup +535.2, +685.0 and +764.7 ps.

``make signoff`` itself then ran the same steps and gave the same figures: idle power 14.28%
(3.2634 against 22.8455 mW, PASS), RC correlation 67.72% (FAIL), stage guard 10.85 ps (PASS),
the hand-off views at every corner and mode (PASS), the proof (PASS) and the five watched
mutants, each failing as it must. Every bad case failed as it must. The target ended:

.. code-block:: text

   FAIL own checks: check-rc-correlation
   step failed: own-checks
   make: *** [Makefile:51: signoff] Error 1

It took 126 minutes. ``signoff run signoff/kse.toml --release`` on the same build gave:

.. code-block:: text

   SIGNOFF PASS kse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` on a clean clone of commit ff457a8, documents after the release) passed 7 steps
and failed none, in 14 minutes.

Equivalence with the RTL
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's rtl check of release-6 proved 15,982 of the 15,992 registers' next states in the
final netlist equal to the RTL, and left ten compare points to its random runs, which found no
difference in 64 runs of 20,000 cycles. Both sign-off runs of release-6 gave the same note:

.. code-block:: text

   not a full proof: 10 of 49192 compare points rest on 20000 random cycles (u_window.due_count[0], u_window.due_count[1], u_window.due_count[2] and 7 more)

The check's list of undecided points (``rtl/points.txt``) names the next states of
``u_window.due_count[0]`` to ``[4]`` and ``u_window.new_mark_count[0]`` to ``[4]``. These are
the window's registered counts of due entries and of new marks, each a sum over the 32
entries, which only the sweep's start decision reads. The sign-off proved bit 5 of both. Its
equiv check proved all 15,992 next states of the final netlist, these ten included, equal to
those of the synthesized netlist.

``make signoff`` does not run our own equivalence check, and the release-6 build holds no run
of it. We ran it afterwards, in a folder of its own, on release-6's netlists against the RTL of
commit a022569, as ``make equiv`` runs it, with 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 44 20 18 18

   * - Netlist
     - Compare points
     - Result
     - Time
   * - Synthesized (``build/kse/synth/kse.v``)
     - 1,304
     - pass
     - 21 s
   * - Final, with ``scan_out`` removed and ``scan_en`` held at 0, as ``make equiv-placed``
       compares the placed netlist
     - 1,288
     - pass
     - 23 s

Both passes are whole-design proofs with the registers not paired one to one, from any
start state of the netlist, with an X of the RTL taken as any value and no search for glitches
on clocks and resets. Their compare points are the outputs (348, or 332 without
``scan_out``), the 884 SRAM input pins and 72 further points at sequential cells. The check's
log gives the verdict for the whole design and names no register. Every effect that the ten
counts can have at the ports and the SRAMs is therefore proved, but their own next states are
not compared by our check. As compare points the ten stay unproved, and the sign-off rests
them on its random cycles alone.

The final netlist that we checked is the hand-off netlist. Its 95,822 standard-cell instances
and their connections read the same as in the netlist that the sign-off wrote from the same
layout, whose SRAM instances list their pins in another order.


Release run (release-7), release 1.1
====================================

release-7 is ``make signoff`` on a clean clone of commit 83d992a (release 1.1: the clock gating
of commits 0f34399 and 782c370, the hand-off SPEF from the sign-off's extraction, and the
record of gate-6), in a build folder of its own under ``/var/cache``, with the shared lock beside
the clone.

The sign-off step gave SIGNOFF PASS with 29 passed and the record compared with
``runs/signoff.csv`` (17 of 17). The layout was the same as gate-6's, whose record run gave the
same figures. Setup at SS +30.8 ps (TT +182.0, FF +245.8), hold at FF +9.5 ps (SS +28.5,
TT +19.9), shift setup at SS +534.9 ps, register clock-pin slew at TT 43.6 ps, workload power
66.7 mW (45.9 mW in the SRAMs), static drop VDD 1.05% (7.34 mV) and VSS 0.98% (6.85 mV),
84,861 cells after synthesis and 95,121 placed, mutants 28 of 30 and 17 of 20, coverage 100% of
lines and 97.59% of branches. The RTL comparison again rests ten points on random cycles:

.. code-block:: text

   note: not a full proof: 10 of 49225 compare points rest on 20000 random cycles (u_window.due_count[0], u_window.due_count[1], u_window.due_count[2] and 7 more)
   SIGNOFF PASS kse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The scan shift passed through all 16 chains (15,999 flops), and the four-state reset run on the
RTL and the synthesized netlist with three seeds each. Our clock-tree check met insertion and
skew at every corner and mode and the slew limit at TT and FF, and missed it at SS:

.. code-block:: text

   INFO worst clock slew 74.0 ps at u_shadow.u_ram.g_bank_gate[3].u_gate.u_cell_CLK_clock_buffer/A, 17295 tree pins
   PASS core_clk insertion 318.9 ps (at most 350) at SS func
   PASS core_clk skew 63.8 ps (at most 80) at SS func
   FAIL clock slew 74.0 ps (at most 70) at SS func
   PASS clock slew 62.8 ps (at most 70) at TT func
   PASS clock slew 59.0 ps (at most 70) at FF func
   PASS starting utilization 52.53% (52 +- 1)
   PASS SLVT share 1.71% (at most 32%)

The miss sits on a copy that the tree script placed beside a first-level tree buffer 100 um
from the root, at the far end of the trunk wire, to feed shadow bank 3's clock gate. Our own
extraction for the gate runs had given the cuts no resistance and read 68.6 ps at SS on gate-6,
so the miss was first seen here. gate-7 kept the copies off such cells and read 73.3 ps at a
leaf buffer of the window's root gate, so the change was not kept (``power.rst``), and the row
stands in ``signoff/pending``.

As for release-6, the steps that queue behind the idle check's netlist bench also ran beside
``make signoff`` on the same build and the same sign-off parasitics, each with its bad case,
writing to a folder of their own:

.. code-block:: text

   FIGURE rc_within_10pct_share 65.99
   INFO 10453 nets longer than 20 um, 6898 within 10%, 0 without an estimate
   FAIL 65.99% of nets within 10% (at least 90%)
   PASS check-rc-correlation RC_DATA=.../bad/rc fails on the bad input
   INFO post-route estimate 22.80 ps, extracted 30.83 ps
   PASS extracted worst setup slack within 8.03 ps of the estimate (at most 20)
   PASS check-stage-guard FLOW_ESTIMATE_REPORT=.../bad/estimate.rpt fails on the bad input
   PASS hand-off views at every corner and mode
   PASS -f .../handoff.mk check-handoff-views-SS-func HANDOFF_SPEF_SS=.../net_removed.spef ... fails on the bad input
   [event_cdc_settled] DONE (PASS, rc=0)
   [event_cdc_settled] DONE (FAIL, rc=2)      (formal-bad, as it must)

On the hand-off views the functional mode gave setup +31.6 ps at SS, +186.7 at TT and +247.0
at FF against the sign-off's +30.8, +182.0 and +245.8, and hold +26.2, +13.6 and +9.1 ps; the
shift mode gave setup +534.9, +684.6 and +762.4 ps. All 20 watched mutants of
``tests/cases/watch_mutants.tsv``, five from release 1.0 and one for each gate that release 1.1
added, failed their watched run as they must (``mutants.rst``).

``make signoff`` itself ran the idle check after its netlist bench, and then went on to the
same later steps:

.. code-block:: text

   FIGURE idle_cell_power_mw 1.4188
   FIGURE workload_cell_power_mw 20.9468
   FIGURE idle_power_ratio_pct 6.77
   PASS idle standard-cell power 6.77% of the workload's (at most 15%)

(``power.rst`` has the breakdown by group.) The RC correlation then failed at 65.99%, the stage
guard passed at 8.03 ps, every bad case of the own checks failed as it must, the hand-off views
passed at every corner and mode and their bad case failed, the proof passed and its bad case
failed, and all 20 watched mutants failed their watched run. The target ended on the two misses:

.. code-block:: text

   FAIL own checks: check-clock-tree check-rc-correlation
   step failed: own-checks
   make: *** [Makefile:51: signoff] Error 1

It took 144 minutes.

``signoff run signoff/kse.toml --release`` on the same build, beside the later steps of
``make signoff``, gave:

.. code-block:: text

   SIGNOFF PASS kse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` on a clean clone of commit 0641367, the commit before the record) passed 7 steps
and failed none, in 12.7 minutes.


Release run (release-8), release 1.1
====================================

release-8 is ``make signoff`` on a clean clone of commit 2d2ab63 (release 1.1: the clock gating
of commits 0f34399 and 782c370, the tree's slew aim and the wide rule of commit 3e98e0a, which the router does not honour, and the
record of slew-2), in a build folder of its own under ``/var/cache``, with the shared lock
beside the clone. Its final DEF is byte for byte slew-2's (``clock_slew.rst``), and its
placement release-7's.

The sign-off step gave SIGNOFF PASS with 29 passed and the record compared with
``runs/signoff.csv`` (17 of 17). Setup at SS +55.6 ps (TT +215.0, FF +264.8), hold at FF
+9.5 ps (SS +30.7, TT +18.5), shift setup at SS +534.0 ps, register clock-pin slew at TT
46.1 ps, workload power 66.8 mW (45.9 mW in the SRAMs), static drop VDD 1.02% (7.13 mV) and
VSS 0.98% (6.85 mV), 84,861 cells after synthesis and 95,234 placed, mutants 28 of 30 and 17 of
20, coverage 100% of lines and 97.59% of branches. The RTL comparison again rests ten points on
random cycles:

.. code-block:: text

   note: not a full proof: 10 of 49225 compare points rest on 20000 random cycles (u_window.due_count[0], u_window.due_count[1], u_window.due_count[2] and 7 more)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The scan shift passed through all 16 chains (15,999 flops), and the four-state reset run on the
RTL and the synthesized netlist with three seeds each. Our clock-tree check met insertion, skew
and the slew limit at every corner and mode:

.. code-block:: text

   INFO worst clock slew 60.1 ps at u_shadow.entry_sent[744]$_SDFFE_PP0P_/CLK, 17349 tree pins
   PASS core_clk insertion 313.2 ps (at most 350) at SS func
   PASS core_clk skew 33.8 ps (at most 80) at SS func
   PASS clock slew 60.1 ps (at most 70) at SS func
   PASS clock slew 46.7 ps (at most 70) at TT func
   PASS clock slew 44.3 ps (at most 70) at FF func
   PASS starting utilization 52.53% (52 +- 1)
   PASS SLVT share 2.13% (at most 32%)

``make signoff`` then ran the idle check after its netlist bench, the RC correlation and the
stage guard on the sign-off's parasitics, each own check's bad case, the hand-off check, the
proof and the watched mutant runs:

.. code-block:: text

   FIGURE idle_cell_power_mw 1.5189
   FIGURE workload_cell_power_mw 21.1041
   FIGURE idle_power_ratio_pct 7.20
   PASS idle standard-cell power 7.20% of the workload's (at most 15%)
   FIGURE rc_within_10pct_share 65.93
   INFO 10455 nets longer than 20 um, 6893 within 10%, 1 without an estimate
   FAIL 65.93% of nets within 10% (at least 90%)
   INFO post-route estimate 47.33 ps, extracted 55.57 ps
   PASS extracted worst setup slack within 8.24 ps of the estimate (at most 20)
   FAIL own checks: check-rc-correlation
   PASS hand-off views at every corner and mode
   [event_cdc_settled] DONE (PASS, rc=0)
   [event_cdc_settled] DONE (FAIL, rc=2)      (formal-bad, as it must)

(``power.rst`` has the breakdown by group.) Every bad case of the own checks failed as it must.
The net without an estimate in the RC correlation counts as a miss. The bad case of the idle
check wrote its own run to the good run's log path, and its failure then moved that log to
``idle_power.log.failed``, so after the run the folder held only the bad case's log; the good
run's lines above are from the log of ``make signoff``. Commit 55ad85a gives
the bad case a log of its own.

On the hand-off views the functional mode gave setup +55.3 ps at SS, +221.4 at TT and +268.8
at FF against the sign-off's +55.6, +215.0 and +264.8, and hold +8.9, +4.0 and +0.6 ps, each on
``ingress_data[189]`` into ``u_ingress.l0_data[189]``; the shift mode gave setup +534.0, +683.7
and +763.5 ps. The views give the inputs an ideal edge, and the flow repairs hold with the
constraints' BUFx4 driver, which padded this path with one hold buffer where release-7 had two;
the sign-off's worst hold at FF, with that driver, is ``ingress_data[120]`` at +9.5 ps. On
release-7 the views' worst hold at FF was +9.1 ps, on ``event_data[60]`` into
``u_event_cdc.input_data[60]`` (``README.rst``, Open).

All 20 watched mutants of ``tests/cases/watch_mutants.tsv`` failed their watched run as they
must (``mutants.rst``). The target ended on the one miss:

.. code-block:: text

   FAIL own checks: check-rc-correlation
   step failed: own-checks
   make: *** [Makefile:51: signoff] Error 1

It took 145 minutes.

``signoff run signoff/kse.toml --release`` on the same build, beside the later steps of
``make signoff``, gave:

.. code-block:: text

   SIGNOFF PASS kse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` on a clean clone of commit a94b64d, with an empty home) passed 7 steps and
failed none, in 881 s (14.7 minutes). After the tree builder's options moved into ``tools/``,
CI on a clean clone of commit 71fd930 passed 7 steps and failed none, in 901 s.

Release run of release 1.2 (release-9)
======================================

A clean checkout of commit 4fa8741 (release 1.2, the verdict byte ECO) was built and signed
off with ``make signoff``, with an empty build folder and each sign-off run at four threads.
The build took 13.7 minutes: release 1.1 from the RTL to GDS with its timing ECO stage, its
hand-off views, the verdict byte ECO on that database with its GDS merge, picture and hand-off
views, and the synthesis of the patched copy for the ECO's equiv check. Release 1.1's final
DEF equals release-8's byte for byte, and the ECO's final DEF and netlist equal verdict-3's
(``eco.rst``). The steps of the two configurations then ran side by side from 11:38, the two
sign-off runs one after the other on their lock.

The ECO's steps before its sign-off run:

.. code-block:: text

   equivalence eco-final: exit 0
   equivalence eco-final-bad: exit 1
   eco-equiv-bad: the check finds the inverted flag at egress_verdict[6], as it must
   install_burst: fails on the frozen RTL as it must
   BENCH FAIL: 20 errors in test install_burst
   (the simulator: all twelve runs BENCH PASS on the patched copy)

Release 1.1's sign-off (``signoff/kse.toml``) gave the verdicts of release-8 and ended:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's sign-off (``signoff/kse_eco.toml``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  frozen       7 of 7 items passed, 251 s
   PASS  placement    4 of 4 items passed, 311 s
   PASS  equiv        6 of 6 items passed, 634 s
   PASS  crossings    7 of 7 items passed, 716 s
   PASS  grid         7 of 7 items passed, 927 s
   PASS  lvs          7 of 7 items passed, 985 s
   PASS  power        4 of 4 items passed, 1692 s
   PASS  coverage     3 of 3 items passed, 1695 s
   PASS  macros       11 of 11 items passed, 1953 s
   PASS  ir           2 of 2 items passed, 1966 s
   PASS  parasitics   3 of 3 items passed, 1973 s
   PASS  electrical   13 of 13 items passed, 1973 s
   PASS  slack        36 of 36 items passed, 1977 s
   PASS  corners      11 of 11 items passed, 1978 s
   PASS  bench        16 of 16 items passed, 1993 s
   PASS  rtl          7 of 7 items passed, 2090 s
   PASS  gatesim      24 of 24 items passed, 2696 s
   PASS  clocks       16 of 16 items passed, 2720 s
   PASS  constrained  19 of 19 items passed, 2720 s
   PASS  exceptions   3 of 3 items passed, 2720 s
   PASS  sdc          23 of 23 items passed, 2720 s
   PASS  routing      6 of 6 items passed, 2755 s
   PASS  drc          3 of 3 items passed, 2961 s
   PASS  mutants      2 of 2 items passed, 3155 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal eco-rec-1's, the record's run, in every value but the bench's run time:
setup +55.6 ps at SS, hold +9.4 ps at FF, IR drop VDD 1.019% and VSS 0.979%, power 66.84 mW,
95,243 placed cells, frozen figures 43 added, 34 removed, 0 moved, 0 resized and 272 rerouted
nets, mutants 28 of 30 and 17 of 20 with release 1.1's five survivors.

The ECO's own scripts:

.. code-block:: text

   SCAN PASS: 16 chains, 15999 flops
   rtl seed 1: RESET X PASS ... (seeds 1 to 3, on the patched RTL and on the ECO's netlist)
   PASS core_clk insertion 313.2 ps (at most 350) at SS func
   PASS core_clk skew 33.8 ps (at most 80) at SS func
   PASS clock slew 60.1 ps (at most 70) at SS func
   (TT 225.9, 26.6 and 46.7 ps; FF 178.7, 24.5 and 44.3 ps; the same in the shift mode)
   PASS starting utilization 52.53% (52 +- 1)
   PASS SLVT share 2.13% (at most 32%)
   FIGURE idle_cell_power_mw 1.5190
   FIGURE workload_cell_power_mw 21.1084
   PASS idle standard-cell power 7.20% of the workload's (at most 15%)
   FIGURE rc_within_10pct_share 65.88
   INFO 10455 nets longer than 20 um, 6888 within 10%, 2 without an estimate
   FAIL 65.88% of nets within 10% (at least 90%)
   INFO post-route estimate 47.35 ps, extracted 55.57 ps
   PASS extracted worst setup slack within 8.22 ps of the estimate (at most 20)
   PASS hand-off views at every corner and mode
   PASS 59 gate enables timed for setup at SS, worst 96.9 ps
   PASS 59 gate enables timed for hold at FF, worst 56.9 ps
   PASS verdict register timed for setup at SS, worst 232.1 ps
   PASS verdict register timed for hold at FF, worst 61.8 ps

Every bad case of the ECO's own checks failed as it must. On the ECO's hand-off views the
functional mode gave setup +55.3 ps at SS and hold +0.6 ps at FF (``ingress_data[189]``, the
ideal input edge), as release 1.1's views; the shift mode setup +534.0 ps at SS. The L4 gate,
behind which the new flag sits, reads +680.3 ps setup at SS and +79.1 ps hold at FF. The
ECO's gate-enable, verdict-path and hand-off-view reports were also run by hand on the same build
from 13:47, while the lane was still in the own checks, with the same lines.

Release 1.1's own scripts gave the lines of release-8 (scan shift through 16 chains, the
four-state reset run, clock tree, utilization, SLVT 2.13%, idle power 7.20%, RC correlation
65.93% (the miss), stage guard 8.24 ps, hand-off views, the proof and its bad case, and all 20
watched mutants failing their watched run), and the gate-enable report on release 1.1's layout:

.. code-block:: text

   PASS 59 gate enables timed for setup at SS, worst 96.9 ps
   PASS 59 gate enables timed for hold at FF, worst 56.9 ps
   PASS verdict register timed for setup at SS, worst 212.6 ps
   PASS verdict register timed for hold at FF, worst 60.0 ps

The worst enables are ``u_cancel_queue.g_due_input[2]`` (setup) and a sweep context's walk gate
(hold) on both layouts. Until this run the report had run only on the layout gate-5.

``signoff run signoff/kse_eco.toml --release`` on the same build, after the ECO's sign-off run
and beside the own scripts, gave in 51 minutes:

.. code-block:: text

   SIGNOFF PASS kse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` on a clean clone of commit 4fa8741, with an empty home, beside the release run)
passed 8 steps and failed none, in 1,184 s (19.7 minutes), the ECO configuration's lock, design
and bench on the patched copy among them.

``make signoff`` took 185 minutes (11:24 to 14:29) and ended on the one miss, in both lanes:

.. code-block:: text

   step failed: own-checks          (release 1.1: FAIL own checks: check-rc-correlation)
   step failed: eco-own-checks      (the ECO: FAIL own checks: check-rc-correlation)
   make: *** [Makefile:78: signoff] Error 1

Every other step of both lanes passed.

Release run of release 2.0 (release-10)
=======================================

release-10 is ``make signoff`` on a clean clone of commit 29fe4fc (release 2.0: the verdict
byte change in the RTL, the don't-use list in every stage, the spare groups, the spacing rule on
long clock wires, input hold against the views' ideal edge, and the record of t20e), in a build
folder of its own under ``/var/cache``, with the shared lock beside the clone. It built the
block from the RTL to GDS in 7.5 minutes, and its final DEF equals the trial t20e's byte for
byte (``clock_slew.rst``), whose whole sign-off (t20e-rec) wrote the record.

The sign-off step gave SIGNOFF PASS with 29 passed and the record compared with
``runs/signoff.csv`` (17 of 17). Setup at SS +37.0 ps (TT +204.8, FF +261.7), hold at FF
+8.6 ps (SS +21.4, TT +16.6), shift setup at SS +525.9 ps, register clock-pin slew at TT
45.7 ps, workload power 67.3 mW (45.9 mW in the SRAMs), static drop VDD 1.02% (7.17 mV) and
VSS 0.98% (6.88 mV), 85,605 cells after synthesis and 98,154 placed, mutants 28 of 30 and 17 of
20, coverage 100% of lines and 97.59% of branches, 0 DRC markers beyond the stock rules and 0
router violations. The RTL comparison again rests ten points on random cycles:

.. code-block:: text

   note: not a full proof: 10 of 49225 compare points rest on 20000 random cycles (u_window.due_count[0], u_window.due_count[1], u_window.due_count[2] and 7 more)
   PASS  mutants      2 of 2 items passed, 3091 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup path at SS runs from ``u_ingress.l0_data[47]`` into
``u_lookup.l1_compare_term[44]`` (``timing/func/SS/setup.rpt``): launch clock 276.9 ps, capture
243.9 ps after the edge, 861 ps of data through the compare cone. Release-8's worst, +55.6 ps,
was the same family into ``l1_compare_term[51]``.

The approved-cell check read every stage database and the final one, with 0 barred cells in
each and the 1,242 spares as planned from ``3_3_place_gp`` on; its two bad cases failed as they
must:

.. code-block:: text

   APPROVED CELLS PASS
   PASS check-cells fails on _4021_ as INVxp33_ASAP7_75t_R
   PASS check-cells fails on spare_0_0_and4x1_1 removed and spare_0_1_and4x1_1/B moved off its tie
   SCAN PASS: 16 chains, 15999 flops

The four-state reset run passed on the RTL and the synthesized netlist with seeds 1 to 3. Our
clock-tree check, on the sign-off's parasitics of each corner, met insertion, skew and the slew
limit at every corner and mode:

.. code-block:: text

   PASS core_clk insertion 302.4 ps (at most 350) at SS func
   PASS core_clk skew 36.1 ps (at most 80) at SS func
   PASS clock slew 60.2 ps (at most 70) at SS func
   PASS clock slew 46.8 ps (at most 70) at TT func
   PASS clock slew 45.0 ps (at most 70) at FF func
   PASS starting utilization 52.54% (52 +- 1)
   PASS final utilization 56.09% read
   PASS SLVT share 1.10% (at most 32%)
   FIGURE idle_power_ratio_pct 7.77
   PASS idle standard-cell power 7.77% of the workload's (at most 15%)
   FIGURE rc_within_10pct_share 65.90
   INFO 10551 nets longer than 20 um, 6953 within 10%, 0 without an estimate
   FAIL 65.90% of nets within 10% (at least 90%)
   INFO post-route estimate 28.56 ps, extracted 36.98 ps
   PASS extracted worst setup slack within 8.42 ps of the estimate (at most 20)

TT and FF give insertion 222.5 and 177.8 ps and skew 31.1 and 28.2 ps; the shift mode gives
the same figures. The spares count in the final utilization and lower the SLVT share (release
1.1: 2.13%).

The hand-off views, written one corner a session, loaded at every corner and mode. In the
functional mode they gave setup +36.8, +227.8 and +277.8 ps at SS, TT and FF, and hold +21.2,
+15.8 and +8.6 ps, all over the 5 ps margin. The worst hold at FF is now inside the block, on a
scan-input path (``u_compiler.status_event_slot[2]`` into ``u_cancel_queue.lane_input[184]/SI``),
and at TT on ``egress_ready``; release 1.2's views held +0.6 ps on ``ingress_data[189]``. Both bad
cases of the hand-off check failed as they must (a net taken out of the SPEF, and a margin of
1 ns), and so did the proof's bad case:

.. code-block:: text

   PASS hold 8.6 ps on the views at FF (at least 5)
   PASS hand-off views at every corner and mode
   FAIL hold 8.6 ps on the views at FF, under the 1000 ps margin      (bad case, as it must)
   [event_cdc_settled] DONE (PASS, rc=0)
   [event_cdc_settled] DONE (FAIL, rc=2)                               (formal-bad, as it must)

``signoff run signoff/kse.toml --release`` on the same build, beside the own scripts of ``make
signoff`` (18:31 to 19:23, 52 minutes), gave:

.. code-block:: text

   SIGNOFF PASS kse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The gate enables were read on release-10's final layout with its sign-off parasitics (gates-10,
``make report-gate-enables`` beside the watched mutant runs of ``make signoff``): worst setup
+82.7 ps at SS on ``u_ingress.u_l0_gate`` and worst hold +47.5 ps at FF on ``u_lookup.u_l4_gate``
(release 1.1: +96.9 and +56.9 ps); ``make signoff``'s own step then read the same figures. All
20 watched mutants failed their watched run as they must in release-10, as in r20-sim
(``mutants.rst``).

CI (``.ci/run`` on a clean clone with an empty home) failed on commit 6dacadb in the floorplan
check, which counted the 54 spare flops as scan flops off the chains (10 passed, 1 failed,
1,408 s), and passed on commit 2bcbcf4, which counts them apart: 11 passed, 0 failed, in 1,431 s
(23.9 minutes).

``make signoff`` took 211 minutes (17:00 to 20:31) and ended on the one miss, as in every
release; every other step passed:

.. code-block:: text

   FAIL own checks: check-rc-correlation      (65.90% against 90%, pending)
   step failed: own-checks
   make: *** [Makefile:54: signoff] Error 1
