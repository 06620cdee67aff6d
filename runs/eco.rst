Verdict byte ECO
================

Release 1.2 changes bit 6 of the verdict byte after freeze (*Orpiment-KSE interface*, section
Verdict byte): it now reads 1 when any active slot that matches the NEW order is a block-new,
where release 1.1 gave the kind of the lowest-numbered matching slot. The frozen RTL, testbench,
constraints and flow scripts are release 1.1's, and ``make`` still rebuilds release 1.1's
database. The change is the patch ``eco/verdict.patch`` on a copy of the sources under the build
folder, and the scripted stage ``flow/verdict_eco.tcl`` on release 1.1's routed and extracted
database, signed off by ``signoff/kse_eco.toml``.

Runs of this record
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What was run
   * - verdict-2, verdict-3
     - The ECO stage on release 1.1's build (the build of release-8, copied). verdict-3 is the
       stage as committed, after the new nets were given names apart from their cells'
       (verdict-2's flag cell and net shared one name, which the sign-off's netlist reader
       refused).
   * - eco-so-1
     - ``signoff run signoff/kse_eco.toml`` on verdict-3 with every layout, timing and
       equivalence check and the goals (``--only``, without the bench, coverage, mutants,
       gatesim and power).
   * - eco-bench-1
     - ``signoff run signoff/kse_eco.toml --only lock,design,bench,coverage,mutants`` on the
       patched copy.
   * - eco-paths-1
     - ``make report-verdict-paths`` on release 1.1 (release-8's final layout and sign-off
       parasitics) and on verdict-3 (eco-so-1's parasitics).
   * - eco-rec-1
     - The whole ``signoff run signoff/kse_eco.toml --record`` on verdict-3, which wrote the
       ECO's rows of ``runs/signoff.csv``.
   * - eco-checks-1
     - ``make eco-own-checks`` on verdict-3 with eco-rec-1's parasitics and report: the clock
       tree, utilization, SLVT share, idle power (with the patched bench), RC correlation and
       stage guard, each with its bad case.
   * - release-9
     - ``make signoff`` on a clean checkout of commit 4fa8741: release 1.1 and the ECO built and
       signed off, with every own script of both (``release.rst``).

The netlist edit
----------------

The edit is made by hand from the RTL difference, which is one line of ``kse_lookup``:
``pick_block_new = |(l3_hit & l3_kind)`` goes into ``l4_verdict[6]`` in place of the kind of
the picked slot. The L3 flip-flops keep their true value and give it inverted on QN (the
synthesis keeps every register's polarity), so:

- 32 ``OA22x2`` each take the QN nets of the hit and kind flip-flops of two slots and give
  "neither slot is a block-new hit": (~hit[a] | ~kind[a]) & (~hit[b] | ~kind[b]);
- 8 ``AND4x1`` give "none of 8 slots", 2 ``AND4x1`` "none of 32", and a ``NAND2x1`` the flag
  ("some slot"), which drives the D pin of ``l4_verdict[6]``.

That is 43 cells and four levels, of kinds that the synthesis uses in this block and that the
kit's don't-use list allows (NOR4, NAND4 and OAI22 are there only in fractional drives, which it
bars). The slots are paired and grouped by recursive bisection of their places (the middle of
each slot's two flip-flops), so that each gate sits among its inputs. The cells are named
``u_lookup.eco_block_new_none2_K``, ``_none8_K``, ``_none32_K`` and ``_flag``; their output
nets add ``_y``, and the flag's net is ``u_lookup.pick_block_new``, the patched RTL's name.

The old D net is cut from the flip-flop. A combinational cell whose outputs then have no load is
removed, and its inputs are looked at in turn: 34 cells go (22 ``OA332x1``, 4 ``OA21x2``, 3
``AO32x1``, ``OA331x1``, ``AND5x1``, ``AO21x1``, ``INVx1`` and one more ``OA332x1`` of the low
threshold), which the stage lists in its report ``5_5_verdict_eco_removed.txt``. The rest of
the old cone, 122 cells by a count on release 1.1's netlist, also feeds the pick of bits 7 and
5:0 and stays. The result is proved equal to the patched RTL by the sign-off's equiv and rtl
checks and by our own equivalence check (below).

Placement, repair and routing
-----------------------------

Every new cell goes into the run of filler cells nearest the middle of its inputs (for the
flag, of the two ``none32`` gates and the ``l4_verdict[6]`` flip-flop), and the fillers under it
are removed; no start cell moves. The 32 pair gates sit among the L3 flip-flops at x 18 to 32
um, y 44 to 51 um, and the flag at (37.7, 45.9) um, from which one net runs to the verdict
register near x 65 um.

.. image:: eco_area.png
   :width: 100%

The picture (``make eco-image``, verdict-3) shows the ECO's area with wires hidden: the new cells
in green, the L3 hit flip-flops in yellow and the kind flip-flops in cyan.

The timing repair runs with every start cell and net held dont_touch, so that it may only size
the new cells and buffer the new nets: in verdict-3 it found no setup or hold violation and
added nothing. The nets whose pins changed lose their wires, and the global router
(incremental) and the detailed router lay them again: 235 nets, the 128 QN nets of the L3
flip-flops, the 43 new nets, and the inputs of the removed cells. The detailed router ended at
0 violations (15, 2, 0 over its rounds), with 0 antenna violations, and 200 fillers went back
into the gaps left at the edges of the cut filler runs and under the removed cells, 214
fillers having been removed under the new cells.

Slack of the changed paths
--------------------------

``make report-verdict-paths`` (eco-paths-1) reads each D pin of the verdict register, setup at
SS and hold at FF, with the sign-off's extracted parasitics: release 1.1 (release-8) before,
verdict-3 (eco-so-1) after. Every ``l3_hit`` net was routed again, and it also feeds the pick
of the other seven bits, so all eight are read.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - D pin
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
   * - ``l4_verdict[7]``
     - 429.8
     - 444.6
     - 95.0
     - 100.1
   * - ``l4_verdict[6]``
     - 216.3
     - 562.8
     - 62.9
     - 85.6
   * - ``l4_verdict[5]``
     - 422.0
     - 437.1
     - 93.6
     - 97.8
   * - ``l4_verdict[4]``
     - 356.9
     - 377.2
     - 100.9
     - 101.8
   * - ``l4_verdict[3]``
     - 341.4
     - 359.3
     - 92.8
     - 95.1
   * - ``l4_verdict[2]``
     - 312.9
     - 332.8
     - 69.1
     - 71.3
   * - ``l4_verdict[1]``
     - 212.6
     - 232.1
     - 60.0
     - 61.8
   * - ``l4_verdict[0]``
     - 217.2
     - 244.6
     - 74.1
     - 76.3

All slacks are in ps. Bit 6 gains 346 ps of setup slack (four levels in place of up to 14), and
the other bits gain 9 to 27 ps at SS, as the 34 removed cells were loads on the hit and pick
nets. The ECO stage's own figures at ``l4_verdict[6]``/D, with release 1.1's extraction before and
placement parasitics on the new nets after, were 196.8 and 563.1 ps setup at SS and 64.2 and
83.5 ps hold at FF. The stage's worst paths are elsewhere and unchanged: the flow's final report
gives setup +47.3 ps at SS and hold +10.1 ps at FF both before and after, and eco-so-1 setup +55.6
ps at SS and hold +9.4 ps at FF (release-8: +55.6 and +9.5).

Goals of the frozen check
-------------------------

Set before eco-so-1 from the edit and the trial verdict-2:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Figure
     - Goal
     - Derivation
   * - ``cells_added``
     - at most 43
     - 32 pair gates, 8 and 2 AND4 and the flag; the repair is to add nothing, as the new path
       has over 500 ps of setup slack on placement parasitics. Fillers are not counted.
   * - ``cells_removed``
     - at most 34
     - The cells of the old cone that drive only the old D net, counted by the stage's load walk
       on release 1.1's netlist; all of them are named in ``except``.
   * - ``cells_moved``
     - 0
     - No start cell moves.
   * - ``cells_resized``
     - 0
     - The repair may size only the new cells.
   * - ``nets_rerouted``
     - at most 300
     - 235 nets whose pins change, and room for neighbours that the router lays again around
       the new pins.

eco-so-1 gave cells added 43, removed 34, resized 0, moved 0 and nets rerouted 272: every goal
met. The frozen check's lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 343 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass placement: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 34 changes

The 272 rerouted nets are the 235 that the stage cut and 37 neighbours whose wires the detailed
router changed around the new pins.

Bench, bad input and mutants
----------------------------

The patch's reference model sets bit 6 when any slot that surely counts for the order is a
block-new; a cancel-all racing its SWEEP_DONE (ordering rule 1) stays optional, and as its kind is
0 it never changes bit 6. The ``install_burst`` run holds the directed cases, each counted and
checked for its exact byte, and the run fails if a case never happens. eco-bench-1 printed:

.. code-block:: text

   CASE cancel-all below a block-new: 913 times, the first order accepted in cycle 11740, slots 0 (cancel-all) 8 (block-new), verdict c0
   CASE block-new INSTALL between two orders: 64 times, the first slot 8 in cycle 11739, verdicts 80 and c0
   CASE block-new RELEASE between two orders: 64 times, the first slot 24 in cycle 11900, verdicts d0 and 90
   CASE SWEEP_DONE of a cancel-all below a block-new around the order: 16 times, the first order accepted in cycle 12004, SWEEP_DONE of slot 0 in cycle 12004, verdict c8

with block-new below a cancel-all 911 times, block-new slots only 184 and cancel-all slots only
296. ``make eco-bench-bad`` runs the patched bench on the frozen RTL, which must fail; recorded
once:

.. code-block:: text

   install_burst: fails on the frozen RTL as it must
   [11745] ERROR block_new: order 0cdbe97f (firm 36 trader 1 group 0 side 0, accepted in cycle 11740) left with verdict 80, expected c0
   [11748] ERROR block_new: order 492cdcd9 (firm 36 trader 1 group 1 side 0, accepted in cycle 11743) left with verdict 90, expected d0
   BENCH FAIL: 20 errors in test install_burst

eco-bench-1: bench PASS (16 of 16), coverage 100% of lines and 97.59% of branches, mutants 28 of
30 and 17 of 20 at the default draw. The survivors are release 1.1's five (1, 11, 93, 103 and
106: a clock gate's test enable, the event-crossing flag proved equal, and three gate enables
that only the watched runs see); none is in ``kse_lookup``. The draw put one mutant into the L4
pick (``group_first``), which was caught, and none into the new flag; five flag mutants made by
hand (kind bits 37, 0 and 63 stuck at 1, kind bit 21 stuck at 0, hit bit 50 stuck at 1) each made
``install_burst`` fail in the simulator.

Own checks on the ECO's database
--------------------------------

eco-checks-1 read verdict-3 with eco-rec-1's extracted parasitics:

.. code-block:: text

   PASS core_clk insertion 313.2 ps (at most 350) at SS func
   PASS core_clk skew 33.8 ps (at most 80) at SS func
   PASS clock slew 60.1 ps (at most 70) at SS func
   (TT 225.9, 26.6 and 46.7 ps; FF 178.7, 24.5 and 44.3 ps; the same in the shift mode)
   PASS starting utilization 52.53% (52 +- 1)
   PASS SLVT share 2.13% (at most 32%)
   FIGURE idle_cell_power_mw 1.5190
   FIGURE workload_cell_power_mw 21.1084
   PASS idle standard-cell power 7.20% of the workload's (at most 15%)
   INFO 10455 nets longer than 20 um, 6888 within 10%, 2 without an estimate
   FAIL 65.88% of nets within 10% (at least 90%)
   INFO post-route estimate 47.35 ps, extracted 55.57 ps
   PASS extracted worst setup slack within 8.22 ps of the estimate (at most 20)

Every bad case failed as it must. The RC correlation reads the base run's global route, which
has no estimate for two of the ECO's new nets over 20 um; they count as misses. It stays the
pending miss of release 1.1 (``signoff/pending``, renewed with this figure). The idle check runs
the patched bench on the ECO's netlist, through the setting ``POWER_BENCH_DIR``, since the frozen
bench would fail the new bit 6.

