Core sized for the scan netlist (util-1, util-2)
================================================

The release-2 floorplan sized the core at 52% of the synthesized netlist. The scan swap that
follows the floorplan makes each of the 15,992 flops an SDFH, and the own utilization check read
56.34% on the floorplan (cells 12,824.8 um2, taps 136.0, macros 3,932.5 in a core of 29,985.8).
``flow/floorplan.tcl`` now counts each flop at the area of its scan twin. Both trial runs were
layouts of commit 9c6cdb2 with that change, in a work tree of their own, built with ``make gds``.

util-1
------

Core 151.146 x 213.300 um, die 155.466 x 217.620 um. Global routing ended without overflow.
Detailed routing stopped after four rounds with 1,436 violations, and the router wrote that the
count no longer fell:

.. code-block:: text

   violation type: Corner Spacing
       srcs: net:u_lookup._00850_ net:VDD
       bbox = (48.2560, 54.6000) - (48.2770, 54.6240) on Layer M4

680 of them lay at x = 48.3 um and 576 at x = 64.5 um, all on M4 and between y = 50 and 120 um:
the two pin edges of the mask-table column, against the ends of the tables' own M4 supply bars,
which stop 0.048 um inside the pin edge.

Diagnosis. ``flow/macros.tcl`` snaps the column so that both pin edges fall midway between core
M5 strap pairs, which repeat every 5.4 um. The wider core moved the column one strap pitch east
(firm table at x = 39.944 um, against 34.544 in release-2). 5.4 um is 112.5 M5 tracks of
0.048 um, so the pins sat half a track away from where they were on the track grid when the
column routed clean. On the R0 tables an M5 track then runs right over each pin, and a via there
lands 0.01 um from the end of a supply bar.

Fix. The column snaps to every second strap gap, 10.8 um or 225 tracks, which keeps the pins'
place on the track grid.

util-2
------

The same core with the fix; the column stood at x = 34.544 um again, 5.4 um west of util-1.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2
     - util-1
     - util-2
   * - Starting utilization, own check (%)
     - 56.34
     - -
     - 52.43
   * - Die (um)
     - 150.066 x 210.060
     - 155.466 x 217.620
     - 155.466 x 217.620
   * - Setup slack at global route, flow (ps)
     - -
     - -
     - +38.2
   * - Router violations
     - 0
     - 1,436
     - 0
   * - Final setup at SS, flow's report (ps)
     - +68.6
     - -
     - +51.0
   * - Final hold at FF, flow's report (ps)
     - +10.1
     - -
     - +10.5

util-2 used an RC set fitted in between (on release-2, with openroad's estimate), not the
committed one, so its slacks only show that the layout closes; the release run of the committed
scripts is release-3.
