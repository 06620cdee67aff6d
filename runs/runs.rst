Runs
====

One row for each run that decided something. Slacks are in ps, at the slow corner for setup and
the fast corner for hold, in the functional mode. A dash marks a figure that the stage does not
give.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 8 10 10 8 12 12

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - synth-1
     - synthesis, 8 contexts
     - -77
     - -
     - -
     - -
     - -
     - 101,778
     - -
   * - synth-2
     - synthesis, 2 contexts
     - -98
     - -
     - -
     - -
     - -
     - 84,502
     - -
   * - place-1
     - global route
     - +29.8
     - 0
     - +10.0
     - 0
     - -
     - 102,062
     - 17,943
   * - route-1
     - detailed route
     - -
     - -
     - -
     - 0
     - 575
     - -
     - -
   * - route-2
     - final, extracted
     - +38.0
     - 0
     - +7.2
     - 0
     - 0
     - 97,387
     - 13,874
   * - eco-1
     - ECO on route-2
     - +30.3
     - 0
     - +8.3
     - 0
     - 0
     - 97,399
     - 13,875
   * - release-1
     - whole sign-off
     - +72.6
     - 0
     - +9.0
     - 0
     - 0
     - 95,617
     - 13,625
   * - release-2
     - whole sign-off, PASS
     - +72.6
     - 0
     - +9.0
     - 0
     - 0
     - 95,617
     - 13,625
   * - util-1
     - detailed route, stopped
     - -
     - -
     - -
     - 0
     - 1,436
     - -
     - -
   * - util-2
     - final, flow's report
     - +51.0
     - 0
     - +10.5
     - 0
     - 0
     - -
     - -
   * - release-3
     - whole sign-off, FAIL (record)
     - +71.8
     - 0
     - +9.5
     - 0
     - 0
     - 95,793
     - 13,627
   * - margins-1
     - final, flow's report
     - +20.3
     - 0
     - +10.1
     - 0
     - 0
     - -
     - -
   * - release-4
     - whole sign-off, PASS
     - +32.1
     - 0
     - +9.2
     - 0
     - 0
     - 95,998
     - 13,655
   * - closure-1
     - partial sign-off, PASS but goals
     - +36.3
     - 0
     - +8.6
     - 0
     - 0
     - -
     - -
   * - closure-2
     - final, extracted in openroad
     - +31.0
     - 0
     - -
     - 0
     - 0
     - -
     - -
   * - release-5
     - whole sign-off, PASS; own checks stopped
     - +32.0
     - 0
     - +8.9
     - 0
     - 0
     - 95,565
     - 13,632
   * - closure-3
     - partial sign-off, PASS
     - +77.2
     - 0
     - +10.0
     - 0
     - 0
     - -
     - 13,670
   * - release-6
     - whole sign-off, PASS
     - +77.2
     - 0
     - +10.0
     - 0
     - 0
     - 95,822
     - 13,670
   * - gate-1
     - GDS, flow
     - +47.1
     - 0
     - +10.2
     - 0
     - 0
     - 96,261
     - -
   * - gate-2
     - GDS, flow
     - +20.3
     - 0
     - +10.1
     - 0
     - 0
     - 95,580
     - -
   * - gate-3
     - GDS, flow
     - +54.7
     - 0
     - +10.2
     - 0
     - 0
     - 95,361
     - -
   * - gate-4
     - GDS, flow
     - +21.4
     - 0
     - +10.1
     - 0
     - 0
     - 95,523
     - -
   * - gate-5
     - GDS, flow
     - +34.9
     - 0
     - +10.1
     - 0
     - 0
     - 95,086
     - -
   * - gate-6
     - GDS, flow
     - +22.8
     - 0
     - +10.1
     - 0
     - 0
     - -
     - -
   * - release-7
     - whole sign-off, PASS
     - +30.8
     - 0
     - +9.5
     - 0
     - 0
     - 95,121
     - 13,624
   * - gate-7
     - GDS, flow
     - +55.5
     - 0
     - +10.1
     - 0
     - 0
     - -
     - -
   * - slew-1
     - GDS, flow
     - +20.9
     - 0
     - +10.3
     - 0
     - 0
     - -
     - -
   * - slew-2
     - GDS, flow
     - +47.3
     - 0
     - +10.1
     - 0
     - 0
     - -
     - -
   * - slew-3
     - GDS, flow
     - +52.8
     - 0
     - +10.2
     - 0
     - 0
     - -
     - -
   * - slew-4
     - GDS, flow
     - +22.6
     - 0
     - +10.1
     - 0
     - 0
     - -
     - -
   * - release-8
     - whole sign-off, PASS
     - +55.6
     - 0
     - +9.5
     - 0
     - 0
     - 95,234
     - 13,632
   * - slew-5
     - GDS, flow (DEF equal to release-8's)
     - +47.3
     - 0
     - +10.1
     - 0
     - 0
     - -
     - -
   * - verdict-3
     - ECO of release 1.2 on release 1.1's build, flow
     - +47.3
     - 0
     - +10.1
     - 0
     - 0
     - -
     - -
   * - eco-rec-1
     - whole sign-off of the ECO, PASS
     - +55.6
     - 0
     - +9.4
     - 0
     - 0
     - 95,243
     - 13,633
   * - release-9
     - release 1.1 and the ECO, both sign-offs PASS
     - +55.6
     - 0
     - +9.4
     - 0
     - 0
     - 95,243
     - 13,633
   * - cells-1
     - release-9's databases, approved-cell check, FAIL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - t20a
     - release 2.0 flow, GDS, flow; rule spacing with the builder's own
     - +29.8
     - 0
     - +10.1
     - 0
     - 0
     - -
     - -
   * - t20b
     - as t20a, rule none but the builder's own
     - +19.7
     - 0
     - +10.2
     - 0
     - 0
     - -
     - -
   * - t20c
     - release 2.0 flow, GDS, flow; rule spacing
     - +32.6
     - 0
     - +10.2
     - 0
     - 0
     - -
     - -
   * - t20d
     - as t20c, no rule at all
     - +20.8
     - 0
     - +10.5
     - 0
     - 0
     - -
     - -
   * - t20e
     - as t20c with the scan inputs in the hold allowance, flow
     - +28.6
     - 0
     - +10.1
     - 0
     - 0
     - -
     - -
   * - cells-2
     - t20a's databases, approved-cell check with spares, PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - t20e-rec
     - whole sign-off of t20e with the record, PASS
     - +37.0
     - 0
     - +8.6
     - 0
     - 0
     - 98,154
     - 14,006
   * - ci-11
     - CI on clean clones of 6dacadb (FAIL, floorplan check) and 2bcbcf4 (PASS)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - sim21
     - bench on release 2.0's RTL (FAIL, six new sections) and release 2.1's (PASS)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - t21a
     - GDS, release 2.1's RTL with release 2.0's flow
     - +25.2
     - 0
     - +10.1
     - 0
     - 0
     - 98,036
     - 14,105
   * - t21a-rec
     - whole sign-off of t21a with the record, PASS
     - +35.9
     - 0
     - +8.9
     - 0
     - 0
     - 98,036
     - 14,105
   * - release-11
     - release 2.1, ``make signoff`` on a clean clone of 3aae36a, SIGNOFF PASS, RC correlation missed
     - +35.9
     - 0
     - +8.9
     - 0
     - 0
     - 98,036
     - 14,105
   * - ci-12
     - CI on a clean clone of 3aae36a, PASS (11 steps)
     - -
     - -
     - -
     - -
     - -
     - -
     - -

Synthesis slacks are the synthesis tool's own, with ideal clocks and wires estimated by
fan-out. Layout slacks are the flow's own until route-2; eco-1's are the sign-off's, extracted.
Cells are placed instances without taps and fill from place-1 on. util-1 and util-2 were
trial layouts for the core sized to the scan netlist (``floorplan.rst``), and margins-1 the
trial of the stage margins at 0 that release-4 then built from a clean checkout
(``release.rst``). closure-1 took the new grid and the clock-path slew limit (``grid.rst``,
``clock_slew.rst``), closure-2 the RC set of rc-fit-3 (``rc.rst``), and its stage data set the
margins that the release runs build with (``stage_guard.rst``, which also holds guard-1 to
guard-6 on release-4). release-5 was stopped after our clock check missed by 0.2 ps
(``release.rst``); closure-3 took the fix (``clock_slew.rst``) and wrote the record again, and
release-6 is release 1.0. gate-1 to gate-6 built the clock-gated RTL of release 1.1 and settled
how the gated SRAM clocks join the tree (``power.rst``); release-7 was the first build of release
1.1, and gate-7 a trial after it that was not kept. slew-1 to slew-4 tried a wide rule on long
clock wires and the tree builder's slew aim, and slew-2's flow was kept (``clock_slew.rst``);
release-8 is release 1.1 as built from it (``release.rst``), and slew-5 rebuilt it after the
tree builder's options moved into ``tools/``. verdict-3 is the verdict byte ECO of release 1.2
on release 1.1's build, and eco-so-1 (its layout checks) and eco-rec-1 (its whole sign-off, which
wrote the ECO's record) signed it off (``eco.rst``), and release-9 is release 1.2 built and
signed off from a clean checkout (``release.rst``). idle-power-1 (``idle_power.rst``) and handoff-1 (``handoff.rst``) read
release-4's layout and views again. The RC fits and
checks on the release-2 layout (rc-fit-1, rc-fit-2, rc-check-2) are in ``rc.rst``. cells-1 to cells-5 are the approved-cell
check on release-9's and t20a's databases (``approved_cells.rst``). t20a to t20e are the trial
layouts of release 2.0, t20a to t20d the clock rule's pairs (``clock_slew.rst``) and t20e the
flow that release-10 builds, whose whole sign-off (t20e-rec) wrote the record. sim21 ran the
bench's new directed sections on release 2.0's and release 2.1's RTL (``sweep_defects.rst``),
t21a is release 2.1's trial layout, whose whole sign-off (t21a-rec) wrote the record, and
release-11 built and signed off release 2.1 from a clean checkout (``release.rst``). The records
are in this folder, one file for each run or group of runs.
