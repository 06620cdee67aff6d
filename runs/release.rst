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
