Idle power recovery (gate-1 to gate-5)
======================================

Release 1.0 met the idle limit by 0.16 mW: our idle check read 14.28% of the workload's
standard-cell power on release-6, against 15%. Half of the idle figure came from 1,306 core
registers that no gate covered, a third from the core_clk tree up to the gates, and 7.5% from the
twelve SRAM clock drivers (``idle_power.rst``). Release 1.1 gates every register group that
loads only on an event and every SRAM clock pin (*Orpiment-KSE plan*, section Clock gating),
and aims at 10% without raising the workload's standard-cell power above release-6's
22.85 mW.

The RTL change is commit 0f34399, with commit 782c370 after it. In synthesis it left 270
core_clk and 35 ``os_clk`` flops ungated, against 1,304 and 92, and added 35 gates (59 in all,
twelve of them on SRAM clock pins).

gate-5's record run of the sign-off then failed on two items. Its RTL check could not read the
design, because the reader left the cancel queue's input arrays and the event FIFO's words as
memories with one clock for each element, and its goals check read a die of 33,910 um2 against
the locked 33,833, since the floorplan had rounded the larger netlist's outline up by a site
and a row. Commit 782c370 made those elements registers of their own, and the floorplan now
steps the outline down until it fits (gate-6, at 52.1% starting utilization).

How the runs were made
----------------------

Each gate-N run is ``make gds`` at 4 threads from the scripts as they then stood, in a build
folder of its own. Our clock-tree check and the idle check then read the final DEF with a SPEF
from OpenROAD's extraction with the platform's rules, as the RC correlation extracts. It has the
sign-off's capacitance but gives the cuts no resistance, which the sign-off and the hand-off
take from the RC set (``handoff.rst``, handoff-4), so its clock slews read low: 68.6 ps at SS
on gate-6, where release-7 read 74.0 ps on the same layout. The idle check simulates the final netlist in the bench's ``idle``
and ``workload`` runs (seed 1) and prices each cell with that activity at TT. The clock-tree
check ran in the functional mode at SS and FF only. The slacks in the table are the flow's own
final figures.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 10 30

   * - Run
     - What changed
     - Setup (ps)
     - Hold (ps)
     - Result
   * - gate-1
     - Register groups gated; SRAM clock pins ungated, fed by a copy of the leaf cell of the
       nearest ungated register, as in release 1.0
     - +47.1
     - +10.2
     - idle 7.22%; SRAM clock skew 103.0 ps at SS, over 80
   * - gate-2
     - SRAM clock gates added, each moved beside that leaf cell in its place
     - +20.3
     - +10.1
     - idle 6.50%; clock slew 142.1 ps at a bank gate's output, insertion 342.2 ps, skew
       81.6 ps
   * - gate-3
     - Each SRAM gate fed beside the free-running tree cell whose arrival came nearest the
       middle of the registers' arrivals
     - +54.7
     - +10.2
     - skew 62.8 ps; slew 143.2 ps at a bank gate's output
   * - gate-4
     - A copy of the chosen tree cell drives the wire to the gate, which stands at its SRAM
       pin as an ICGx4; the delay on to the pin is measured and the choice made again
     - +21.4
     - +10.1
     - skew 35.6 ps; slew 101.5 ps at every SRAM gate's output
   * - gate-5
     - A tree buffer after each SRAM gate drives the pin
     - +34.9
     - +10.1
     - idle 7.06%; insertion 292.6 ps, skew 28.2 ps, slew 60.5 ps at SS; kept
   * - gate-6
     - RTL commit 782c370 (the per-clock arrays made registers, so that the sign-off can read
       the RTL) and the outline held to the locked 33,833 um2
     - +22.8
     - +10.1
     - the layout that release 1.1 builds (release-7)
   * - gate-7
     - After release-7: no copy beside a tree cell whose input wire runs over 20 um (not kept)
     - +55.5
     - +10.1
     - SS slew 73.3 ps at a leaf buffer of the window's root gate; SRAM clocks 295 to 329 ps

Cause and fix of the clock misses
---------------------------------

With the event-loaded groups gated, the free-running tree feeds only the root gates and about
270 registers, on short branches. The release 1.0 script copied the leaf cell of the register
nearest each SRAM pin, and on gate-1 that cell sat on such a branch:

.. code-block:: text

   INFO macros: 12 clock pins, earliest 210.9 ps at u_lookup.u_firm_table.u_macro/rclk, latest 314.0 ps at u_lookup.u_trader_table_low.u_macro/rclk
   FAIL core_clk skew 103.0 ps (at most 80) at SS func

The tree script now reads the clock arrivals after the tree is built and picks, for each SRAM,
the cell of the free-running tree whose output arrival plus the delay on to the pin comes
nearest the middle of the core registers' arrivals. On gate-3 the middle was taken over the
``os_clk`` registers too, which pulled the target to 213 ps, and a gate beside a far tree cell
drove up to 40 um of wire to its pin. On gate-4 the gate stood at its pin, but even an ICGx4
gave 100 ps of slew into the pin's 25 fF:

.. code-block:: text

   u_lookup.u_trader_table_low.u_write_gate.u_cell  CLK slew 18.2 arr 224.2  GCLK slew 101.5

gate-5 puts a tree buffer after each SRAM gate. Its tree report:

.. code-block:: text

   Clock tree: core register arrivals 274.8 to 298.2 ps, SRAM target 286.5 ps
   Clock tree: u_shadow.u_ram.g_bank_gate\[1\].u_gate.u_cell_CLK_clock_driver at 285.3 ps
   Clock tree: u_lookup.u_trader_table_low.u_write_gate.u_cell_CLK_clock_driver at 301.5 ps

and our clock-tree check on its layout:

.. code-block:: text

   PASS core_clk insertion 292.6 ps (at most 350) at SS func
   PASS core_clk skew 28.2 ps (at most 80) at SS func
   PASS clock slew 60.5 ps (at most 70) at SS func
   PASS core_clk insertion 171.1 ps (at most 350) at FF func
   PASS core_clk skew 25.2 ps (at most 80) at FF func
   PASS clock slew 48.6 ps (at most 70) at FF func

Idle breakdown
--------------

The groups are those that the idle check prints, internal plus switching power at TT in mW.
gate-2 has the same netlist as gate-5 and differs in the SRAM clock branches only. The record
of the release run follows below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - release-6 idle
     - gate-1 idle
     - gate-2 idle
     - gate-2 workload
   * - core_clk tree before the gates
     - 0.9608 (57 cells)
     - 0.5872 (50)
     - 0.6463 (57)
     - 0.6463
   * - core_clk SRAM clock drivers
     - 0.2460 (12)
     - 0.2555 (12)
     - none, now gated
     - none
   * - core_clk clock gates
     - 0.0094 (23)
     - 0.0175 (38)
     - 0.0222 (50)
     - 0.1470
   * - core_clk tree behind the gates
     - 0.0374 (417)
     - 0.0383 (488)
     - 0.0372 (453)
     - 3.8212
   * - core_clk ungated registers
     - 1.6527 (1,306)
     - 0.3539 (272)
     - 0.3514 (272)
     - 0.3826
   * - core_clk gated registers
     - 0.0990 (14,090)
     - 0.1019 (15,124)
     - 0.1019 (15,124)
     - 10.0060
   * - os_clk, all groups
     - 0.1645
     - 0.1201
     - 0.1414
     - 0.4047
   * - other logic
     - 0.0297
     - 0.0296
     - 0.0300
     - 5.5661
   * - leakage
     - 0.0643
     - 0.0442
     - 0.0355
     - 0.0314
   * - standard-cell power
     - 3.2634
     - 1.5477
     - 1.3657
     - 20.9977
   * - ratio
     - 14.28%
     - 7.22%
     - 6.50%
     -

The ungated core registers fell from 1.65 to 0.35 mW and the tree up to the gates from 0.96 to
0.65 mW. With the SRAM clocks gated, their twelve drivers leave the idle figure, and the SRAM
models' own power at idle falls from 34.32 to 1.05 mW, since the models charge their clock
energy on every edge of the pin. The workload's standard-cell power fell from 22.85 to
21.00 mW.

Release runs
------------

The idle check of release-7 (``make signoff`` on commit 83d992a, the layout of gate-6) and of
release-8 (``make signoff`` on commit 2d2ab63, the layout of slew-2, ``clock_slew.rst``) read
each run's sign-off TT SPEF. release-8 is release 1.1 as built:

.. code-block:: text

   FIGURE idle_cell_power_mw 1.5189
   FIGURE workload_cell_power_mw 21.1041
   FIGURE idle_power_ratio_pct 7.20
   PASS idle standard-cell power 7.20% of the workload's (at most 15%)

.. list-table:: Idle standard-cell power at TT by group, internal plus switching (mW)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Group
     - release-6 idle
     - release-7 idle
     - release-8 idle
     - release-8 workload
   * - core_clk tree before the gates
     - 0.9608 (57 cells)
     - 0.6602 (54)
     - 0.7502 (65)
     - 0.7502
   * - core_clk SRAM clock drivers
     - 0.2460 (12)
     - 0.0001 (12, behind the gates)
     - 0.0001 (12)
     - 0.0860
   * - core_clk clock gates
     - 0.0094 (23)
     - 0.0216 (50)
     - 0.0221 (50)
     - 0.0800
   * - core_clk tree behind the gates
     - 0.0374 (417)
     - 0.0372 (449)
     - 0.0377 (460)
     - 3.8785
   * - core_clk ungated registers
     - 1.6527 (1,306)
     - 0.3481 (272)
     - 0.3529 (272)
     - 0.3839
   * - core_clk gated registers
     - 0.0990 (14,090)
     - 0.1018 (15,124)
     - 0.1020 (15,124)
     - 10.0043
   * - os_clk, all groups
     - 0.1645
     - 0.1737
     - 0.1695
     - 0.4353
   * - other logic
     - 0.0297
     - 0.0288
     - 0.0299
     - 5.4453
   * - leakage
     - 0.0643
     - 0.0474
     - 0.0546
     - 0.0483
   * - standard-cell power
     - 3.2634
     - 1.4188
     - 1.5189
     - 21.1041
   * - ratio
     - 14.28%
     - 6.77%
     - 7.20%
     -

Both targets of release 1.1 are met on release-8: the idle figure is 7.20% against 10%, and the
workload's standard-cell power is 21.10 mW against release-6's 22.85. The tree before the gates
grew from 54 to 65 cells with the slew aim of 60 ps and the wide rule on long tree wires, and
draws 0.09 mW more at idle than on release-7. The SRAM models drew 1.05 mW at idle and
13.94 mW in the workload, against 34.32 and 34.35 mW on release-6.

Enable slacks
-------------

``make report-gate-enables`` on gate-5's layout, with the same SPEF for both corners:

.. code-block:: text

   PASS 59 gate enables timed for setup at SS, worst 93.1 ps
   INFO u_cancel_queue.g_due_input[2].u_gate.u_cell enable setup slack 93.1 ps at SS, 4 loads on its clock
   INFO u_compiler.u_table_gate.u_cell enable setup slack 102.4 ps at SS, ...
   PASS 59 gate enables timed for hold at FF, worst 55.6 ps

The due input gates, whose enables are the deepest (*Orpiment-KSE plan*, section Gate enables),
keep 93 to 231 ps, the lane input gates 191 to 232 ps, and the root gate of the slot table
102 ps. Every other enable keeps more than 160 ps.

What was not checked
--------------------

- The idle figures come from one seed of each run, in a zero-delay netlist simulation, so
  glitches are not counted. gate-3, gate-4 and gate-6 had no idle run of their own. gate-5
  read more than gate-2 (1.49 against 1.37 mW), since the twelve copies that feed the SRAM
  gates run with the free-running tree.
- The clock-tree check on the gate runs read the functional mode at SS and FF only; the release
  run reads every corner and mode.
