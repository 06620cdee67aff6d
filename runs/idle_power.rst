Idle power on the release-4 layout (idle-power-1)
=================================================

At idle the links are up and the clocks run, with no orders and no sweep. The requirement holds
the standard-cell power there to 15% of the workload's, at TT. On release-4 our check read 14.74%
(3.3866 against 22.9786 mW), so the margin is small, and this record splits the idle figure by
where the power goes. Nothing in the design was changed for it.

idle-power-1 is ``make check-idle-power`` with the check that now prints the groups, on the
release-4 final DEF, sign-off's TT SPEF and the SAIF files of the release-4 run's own netlist
simulation (the bench's ``idle`` and ``workload`` runs, seed 1), written to a build folder of its
own. It gave the same figures as release-4:

.. code-block:: text

   FIGURE idle_cell_power_mw 3.3866
   FIGURE workload_cell_power_mw 22.9786
   FIGURE idle_power_ratio_pct 14.74
   PASS idle standard-cell power 14.74% of the workload's (at most 15%)

How the groups are made
-----------------------

The check traces each clock in the layout from its port through buffers, inverters and clock
gates. A tree cell is before or behind the gates by whether a gate lies between it and the port,
and a tree cell whose net reaches an SRAM clock pin is an SRAM clock driver. Registers are ungated
or gated in the same way. Every other standard cell is other logic. Each cell is priced on its own
by the timer, and the groups must add up to the report's standard-cell power within 0.1%, or the
check fails. A net's switching power counts at its driver, so a tree group carries the wires and
the clock pins that it drives. A register's own clock-pin power is internal power of the register.

Breakdown
---------

.. list-table:: Idle standard-cell power at TT, release-4 (mW)
   :header-rows: 1
   :widths: 34 10 12 12 12 10 10

   * - Group
     - Cells
     - Internal
     - Switching
     - Total
     - Share of idle
     - Workload total
   * - core_clk tree before the gates
     - 70
     - 0.4184
     - 0.6509
     - 1.0693
     - 31.6%
     - 1.0693
   * - core_clk SRAM clock drivers
     - 12
     - 0.0704
     - 0.1533
     - 0.2237
     - 6.6%
     - 0.2237
   * - core_clk ungated registers
     - 1,306
     - 1.6469
     - 0.0006
     - 1.6475
     - 48.6%
     - 1.7391
   * - core_clk clock gates, tree behind them and gated registers
     - 23, 452 and 14,090
     - 0.1158
     - 0.0304
     - 0.1462
     - 4.3%
     - 13.7128
   * - os_clk (event side), all groups
     - 631
     - 0.1947
     - 0.0410
     - 0.2357
     - 7.0%
     - 0.8344
   * - Other logic
     -
     - 0.0097
     - 0.0195
     - 0.0292
     - 0.9%
     - 5.3767
   * - Leakage of every standard cell
     -
     -
     -
     - 0.0356
     - 1.1%
     - 0.0313
   * - Standard-cell power
     -
     -
     -
     - 3.3866
     - 100%
     - 22.9786

The groups add up to the report's figure within 0.04%. The event side is 22 tree buffers before
its one gate, 12 behind it, 92 ungated registers (0.0890 mW at idle) and 504 gated ones. The 12
SRAM clock drivers each drive one of the twelve SRAM clock pins (read and write clock of the four
tables, the clock of the four banks), all ungated.

What the idle figure rests on:

- The ungated core registers draw about half of it, 1.26 uW each, almost all at their clock pins.
  There are 1,306 of them, where *Orpiment-KSE plan*, section Power, counted about 150. By unit:
  the cancel queue 504 (the lane and due input registers alone 336), the compiler 313 (the three
  slot masks 192), the sweep 174 (the start scope 153), the window 149, the events 70, and 96 in
  the other units and the reset synchronizers.
- The tree up to the gates draws another 38%, about 60% of it in its wires and the clock pins it
  drives.
- Everything behind the gates, the logic and leakage together come to 6.3%.

Margin
------

The limit is 15% of 22.9786 mW, 3.4468 mW, so the idle figure has 0.060 mW of room. That is
about 48 more ungated registers, or four more tree buffers before the gates with their wires
(15 uW each on average). The ratio also moves with the workload: 0.40 mW less standard-cell power
there (1.7%) reaches the limit with idle unchanged.

What was not checked
--------------------

- The activity is that of a zero-delay netlist simulation, so glitches are not counted, and only
  one seed of each run was used.
- Only TT was looked at, as the requirement asks.
- The sign-off's power check reads a copy of the sequential libraries in which the clock gate's
  internal power has no state conditions. Our check reads the kit's own files. The clock gates
  draw 0.009 mW at idle, so this does not matter here.
- The check was run again with the two runs' activities swapped, as its bad case does, and failed
  at 678.52%. The ``check-idle-power-bad`` target itself was not run, since in a fresh build folder
  it builds the netlist bench first.

On release-6 (commit a022569) the check gave 3.2634 against 22.8455 mW, 14.28%, PASS, a margin
of 0.163 mW:

.. code-block:: text

   INFO core_clk tree before the gates (57 cells), idle 0.3391 + 0.6217 (29.4%), workload 0.3391 + 0.6217 (4.2%)
   INFO core_clk SRAM clock drivers (12 cells), idle 0.0710 + 0.1750 (7.5%), workload 0.0710 + 0.1750 (1.1%)
   INFO core_clk ungated registers (1306 cells), idle 1.6521 + 0.0006 (50.6%), workload 1.6920 + 0.0475 (7.6%)
   INFO os_clk ungated registers (92 cells), idle 0.0883 + 0.0001 (2.7%), workload 0.1132 + 0.0191 (0.6%)
   INFO leakage of every standard cell, idle 0.0643 (2.0%), workload 0.0578 (0.3%)
   PASS idle standard-cell power 14.28% of the workload's (at most 15%)

The tree before the gates has 57 cells against release-4's 70, and the idle figure fell from
3.39 to 3.26 mW; which of the changes since release-4 gave that was not examined.
