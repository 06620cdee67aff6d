Barred cells in the stage databases of release 1.1 (cells-1)
============================================================

The kit script writes the approved cell list and the don't-use list from the installed kit, and
the flow gets the don't-use list (228 cells: SLVT flops, latches and clock gates, flops without a
scan twin, and the fractional drives ``*xp*`` and ``*x1p*``) as ``DONT_USE_CELLS``. Release 1.2's
design review counted 17,721 barred cells in release 1.1's final netlist, where the synthesized
netlist has none.

cells-1 ran the new approved-cell check (``make check-cells-stages``) on copies of every
database that release-9's build saved, that is release 1.1 as built from a clean checkout of
commit 4fa8741, with release-9's own kit lists. Each database was read by the router in a session
of its own, and the 22 databases took 8 seconds in all. The barred counts below were also taken
from a dump of every instance and its master, which gave the same figures and, by comparing the
instance names of neighbouring stages, the split into resized and new instances.

Counts by stage
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 10 16

   * - Database
     - Steps and hooks
     - Instances
     - Barred
     - Change
   * - ``1_synth``
     - synthesized netlist read in
     - 84,869
     - 0
     -
   * - ``2_1_floorplan`` to ``2_floorplan``
     - floorplan with tie cells and the stock setup repair, scan swap, pins, macros, taps,
       power grid
     - 89,866
     - 0
     -
   * - ``3_1_place_gp_skip_io``, ``3_2_place_iop``
     - first global placement, pin placement
     - 89,866
     - 0
     -
   * - ``3_3_place_gp``
     - global placement with port buffers and timing-driven repair, scan stitch hook
     - 95,481
     - 0
     -
   * - ``3_4_place_resized``
     - electrical repair
     - 95,487
     - 0
     -
   * - ``3_5_place_dp``, ``3_place``
     - detailed placement, then ``flow/place_repair.tcl`` (setup repair)
     - 95,402
     - 19,631
     - 18,775 resized, 856 new
   * - ``4_1_cts``, ``4_cts``
     - clock tree, ``flow/cts_finish.tcl`` (setup and hold repair)
     - 98,241
     - 17,909
     - 1,439 resized back, 283 removed
   * - ``5_1_grt`` to ``6_final``
     - global route with its repairs, detailed route, fill
     - 100,207 (588,741 with fill)
     - 17,721
     - 172 resized back, 16 removed
   * - ``eco/6_1_fill``, ``eco/6_final``
     - the timing ECO stage (``flow/eco.tcl``)
     - 588,724
     - 17,721
     - none

Instance counts include taps, tie cells, the 8 SRAMs and, from ``5_3_fillcell`` on, fill.
Every instance of every database was either an approved cell, a barred cell or one of the SRAM
macros, so the check found no unknown master.

Cause
-----

The barred cells all come in at one step. The hook after detailed placement,
``flow/place_repair.tcl``, repairs setup in the detailed placement session, and that session
never applies the don't-use list. The stock flow applies it in the global placement, repair,
clock tree and global route scripts only, and a library's don't-use marks live in the session,
not in the database. On release 1.1 this repair removed 852 buffers, inserted 857, resized
48,011 instances (20,698 of them by threshold voltage alone) and rebuilt 968 logic cones. Of the
19,631 barred cells after it, 18,775 are cells of the synthesized netlist resized into barred
kinds and 856 are new instances of the repair (757 from the rebuilt cones, 99 buffers).

The later stages apply the list and only take barred cells out. The clock tree hook's repairs
resized 1,439 back to approved kinds and removed 283, and the global route repairs 172 and 16.
None of the 4,386 instances that the clock tree stage added, the 2,095 of global route or the
68 of the ECO stage is barred. Detailed route and fill change no logic cell.

The barred cells of the final netlist are the kinds of the review's count, and 11 SLVT scan
flip-flops besides (9 ``SDFHx4_ASAP7_75t_SL`` and 2 ``SDFHx1_ASAP7_75t_SL``), which the
threshold voltage swaps of the same repair made from RVT and LVT scan flops (88 after the
repair). Those are barred for hold margin at the fast corner.

.. code-block:: text

   FIGURE barred_cells eco/6_final 17721
   INFO eco/6_final: 588724 instances, 570995 approved (of which 493528 tap, fill, decap or tie and 0 spare), 8 macros, 17721 barred, 0 unknown
   INFO eco/6_final barred kinds: INVxp33_ASAP7_75t_R 10129, INVxp67_ASAP7_75t_R 1778, OAI22xp33_ASAP7_75t_R 1304, NAND2xp33_ASAP7_75t_R 947, NOR2xp33_ASAP7_75t_R 507
   FAIL eco/6_final: 17721 barred and 0 unknown cells
   INFO 22 databases, 12 failed: base/3_5_place_dp, base/3_place, base/4_1_cts, base/4_cts, base/5_1_grt, base/5_2_route, base/5_3_fillcell, base/5_route, base/6_1_fill, base/6_final, eco/6_1_fill, eco/6_final
   APPROVED CELLS FAIL

The stock floorplan script also runs a setup repair without the list. On release 1.1 it found no
violation and changed nothing, so it added no barred cell, but it is a second session that a fix
must cover.

The check
---------

``signoff/checks/approved_cells.tcl`` holds every instance of a database to the kit's approved
list (which contains the taps, fillers, decaps and tie cells) or to the kit's SRAM macros. Spare
cells are approved kinds and pass as such; the check counts them by their ``spare_`` names. A
barred cell, a master on neither list, a missing or unreadable database and a session that ends
without a verdict all fail. ``make check-cells`` checks the placed database and
``make check-cells-stages`` every database that the stock flow saves, any other database in the
base run's results and the final run's databases.

``make check-cells-bad`` writes a copy of the placed database with the first RVT inverter
(``_4023_``, an ``INVx4``) swapped to ``INVxp33_ASAP7_75t_R`` and requires the check to fail on
that cell alone. On release-9 the placed database already holds 19,631 barred cells, so the bad
case was run from ``3_4_place_resized``, which the check passes:

.. code-block:: text

   FIGURE barred_cells base/3_place 1
   FAIL base/3_place: 1 barred and 0 unknown cells
   APPROVED CELLS FAIL
   PASS check-cells fails on _4023_ as INVxp33_ASAP7_75t_R

With release-9's ``3_place`` as its input the bad case itself fails, because the check then
finds 19,632 barred cells and not one.

Kit flow's own list
-------------------

The kit's flow bars ``*x1p*_ASAP7* *xp*_ASAP7*`` and ``SDF* ICG*``. The kit script now reads
these patterns and fails on any Liberty cell that they bar and our list neither bars nor
excepts. Our list bars every fractional drive. The two exceptions are the scan flip-flops, which
full scan needs, and the clock gates, which the clock gating instantiates (16 and 20 cells of
the LVT and RVT sets, since our list bars the SLVT ones). ``make kit-bad`` appends
``export DONT_USE_CELLS += BUFx2_ASAP7*`` to a copy of the kit's flow settings and requires the
script to stop:

.. code-block:: text

   kit: the kit's flow bars BUFx2_ASAP7*, and 3 of its cells are neither barred nor excepted here (BUFx2_ASAP7_75t_L, BUFx2_ASAP7_75t_R, BUFx2_ASAP7_75t_SL)
   kit-bad: the kit script fails on a kit pattern that it neither covers nor excepts, as it must

The script's cell lists and make variables are unchanged by this.

Spare cells (cells-2 to cells-5)
--------------------------------

The check now also holds the spare groups to the plan in every database that contains
``spare_*`` instances, and requires them from ``3_3_place_gp`` on. It reads the kinds of a
group, their flavour, the tie and the clock port from ``flow/spares.tcl`` and the number of
groups from ``SPARE_GROUPS`` in ``flow/config.mk``. Per kind, the count must be that number
times the kind's count in a group, and every spare must keep the master that its name gives. Every
input of a spare but the flop's clock must be on its group's ``spare_<c>_<r>_low`` net, that net
must be driven by the group's tie alone and load spare inputs only, and no spare output may drive
anything. The flop's clock is traced through buffers, inverters and clock gates and must reach
the ``core_clk`` port. A database prints one INFO line with the spares by kind and FAIL lines
for the first ten misses. On the final run's ``6_final`` only, the check reports the spare reach:
the farthest core point outside the macros and their 3 um halo, on a 1 um grid, from the nearest
group, where a group's place is the mean of its legalized cells' centres. The reach is reported
and not held to a limit.

cells-2 ran ``make check-cells-stages`` on the 22 databases of trial t20a (base and eco
variants, read in place) with the main build's kit lists, in 11 s. Every database passes. The
eight before ``3_3_place_gp`` hold no spare, and the 14 from it on hold all 1,242:

.. code-block:: text

   INFO eco/6_final spares: 1242 cells in 54 groups, INVx2 108, BUFx2 108, NAND2x1 108, NOR2x1 108, AND2x2 108, OR2x2 108, AO21x1 54, OA21x2 54, AO22x1 108, OA22x2 162, AND4x1 108, SDFHx1 54, TIELOx1 54
   FIGURE spare_reach_um eco/6_final 19.8
   INFO eco/6_final spare reach: 54 groups placed, farthest core point (2.2, 170.2) um is 19.8 um from spare_0_6

The placement hook measured 19.4 um from the groups' planned centres on the same trial. The
cells of a group lie right of and above its centre, and legalization moved them, so the reach
from the placed cells is 0.4 um longer. Every database of t20a has 0 barred cells.

``make check-cells-spares-bad`` (``tests/cases/spares_broken.tcl``) removes the first AND4x1
spare and moves input B of an AND4x1 in the next group onto the first group's tie net, and
requires the check to fail naming both. cells-3 ran it from t20a's ``3_place``:

.. code-block:: text

   FAIL base/3_place: 107 AND4x1, not 108
   FAIL base/3_place: spare_0_1_and4x1_1/B is on spare_0_0_low, not spare_0_1_low
   FAIL base/3_place: spare_0_0_and4x1_1 is missing
   FAIL base/3_place: 3 spare misses
   APPROVED CELLS FAIL
   PASS check-cells fails on spare_0_0_and4x1_1 removed and spare_0_1_and4x1_1/B moved off its tie

cells-4 ran ``make check-cells-bad`` from the same ``3_place``, which still fails on the one
swapped inverter alone (``_4021_``). cells-5 was a one-off edit of a copy of t20a's eco
``6_final``, not kept as a test, with a spare inverter swapped to the RVT flavour, a spare
output joined to another group's tie net, a flop clock moved to its tie net, a logic inverter's
input moved to a tie net and one tie removed. The check named each of them (9 misses). On
release-9's ``3_4_place_resized`` the check now fails, because release 1.1 has no spares.

What was not run
----------------

No layout was built. The fix (the don't-use list applied in every stage) and the target of no
barred cell in any stage are left for the next build, and so is the timing that the repair
reaches without the barred kinds. The spare part of the check was run on trial t20a only, not
in a ``make signoff`` run.
