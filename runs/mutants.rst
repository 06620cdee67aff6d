Mutant survivors (mutants-1)
============================

The sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic,
and the benches must catch 85% and 70% of them. The default draw (seed 0) of the release-4
sign-off left four survivors. We ran the second draw (``--seed 1``) on the same sources, and it
left four others. The RTL, the sign-off configuration and the draws were not changed: after the
bench changes below both draws were run again, and every mutant kept its number, place and
change.

The release-4 row is that whole sign-off run. The others ran ``signoff run signoff/kse.toml
--only bench,coverage,mutants -j 4`` on the same RTL. mutants-1b and mutants-1c ran a first
version of the bench that bound the gate and bank watch (below) inside the sign-off's bench.
The sign-off's ``design`` check refuses that (``fail bench/inside: 2 places where the bench
reaches inside the design``, seen on a partial sign-off of closure-2), so the watch moved to a
file of its own that only the project's own runs bind, and mutants-1d and mutants-1e ran the
bench as committed:

.. list-table::
   :header-rows: 1

   * - Run
     - Draw
     - Bench
     - Mutants, all
     - Mutants, control
     - Lines, branches
   * - release-4 sign-off (whole run)
     - seed 0
     - before
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 100%, 99.65%
   * - mutants-1a
     - seed 1
     - before
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - 100%, 99.65%
   * - mutants-1b
     - seed 0
     - watch inside the sign-off's bench
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 100%, 99.65%
   * - mutants-1c
     - seed 1
     - watch inside the sign-off's bench
     - 30 of 30 (100%)
     - 20 of 20 (100%)
     - 100%, 99.65%
   * - mutants-1d
     - seed 0
     - as committed
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 100%, 99.65%
   * - mutants-1e
     - seed 1
     - as committed
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 100%, 99.65%

In the sign-off's own count the five mutants that only the watch sees (seed 0: 0, 93, 105;
seed 1: 14, 100) survive again, and mutant 11 stays a survivor that our proof shows equal. The
two port-level tests keep seed 1's mutants 7 and 24 caught.

Coverage did not move: 831 of 831 lines and 285 of 286 branches, with the else arm at
``rtl/kse_sweep.sv:94`` still unreached.

Survivors and their tests
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 36 26

   * - Draw, number
     - Mutant
     - Cause
     - Answer and result
   * - 0, 0
     - Test enable of context 0's walk gate inverted
     - The gate passes every edge in the functional mode. The walk registers load their own
       value on the extra edges, so no port shows it.
     - Gate watch in ``idle``; caught in our runs
   * - 0, 93
     - Walk enable of context 1 stuck at 1
     - As above
     - Gate watch in ``idle``; caught in our runs
   * - 0, 105
     - Shadow state enable stuck at 1
     - As above, for the valid and cancel-sent flops
     - Gate watch in ``idle``; caught in our runs
   * - 0, 11
     - ``read_seen_settled`` set to 1 when the event crossing's read side leaves its flush
     - The flag is written again from ``read_seen_write_reset`` at the next core_clk edge, and it
       is read only while the read side flushes, which it has just left.
     - Proved equivalent (``make formal``); still a survivor in the sign-off's count
   * - 1, 7
     - ``occupied[1]`` inverted in the window's count of marked entries
     - No test started a cancel-all at the due-store limit while a marked entry of an earlier
       start was still in the window.
     - Held-entry rounds in ``credits``; caught
   * - 1, 14
     - L1 enable stuck at 1 at the L2 lookup gate
     - Power only, like the walk gates
     - Gate watch in ``idle``; caught in our runs
   * - 1, 24
     - Bit 1 of compile register 4's count stuck at 0 in ``loadable_next``
     - The ingress no longer counts register 4 as free by the next L1 edge. The burst test
       freed its registers by RELEASE, so no INSTALL ever met a register at its last row write.
     - Exact bursts in ``install_burst``; caught
   * - 1, 100
     - Bit 8 of the lane count stuck at 0 in context 1's ``lane_need``
     - The lanes keep reading after their 256 rows while the context still sweeps. The extra
       reads find nothing in scope that is not already cancelled, so only the bank activity
       changes.
     - Bank watch in ``sweep_races``; caught in our runs

Bench changes
-------------

* **Gate and bank watch** (``tb/kse_watch.sv``). Two small modules are bound into the kit's
  clock gate cell and into the shadow bank macro. The sign-off's bench may not reach inside the
  design, so only our own runs compile this file: ``make sim`` in Verilator and in the simulator,
  with ``+watch``, which makes a missing watch a failure, and ``make watch-mutants``. In the
  sign-off's bench the watch is absent, and ``idle`` and ``sweep_races`` print a NOTE that its
  checks are skipped. One counts rising edges of every gated clock, the other counts bank
  accesses and reads. In ``idle`` the bench holds both to zero through its 3,000 quiet cycles,
  because at idle the banks are not accessed and every large group is gated (*Orpiment-KSE
  plan*, section Power). The rule is taken from the plan, not from the RTL's enable terms, so
  it covers the leaf gates too. Binding to the cell and the macro rather than to our own
  modules finds them under the same names in the RTL and in the sign-off's mutant model.
* **Exact bursts** (``install_burst``). Eight block-new INSTALLs back to back, then eight more
  from exactly 128 cycles after the first, with no RELEASE between. This keeps the INSTALL
  burst limit, so ``ingress_ready`` must stay high and each INSTALL of the second burst must be
  accepted 128 cycles after the one that first held its register (*Orpiment-KSE interface*,
  section INSTALL burst).
* **Held entry** (``credits``). A cancel-all marks 19 window entries, 18 of them rest and fill
  the due store, and one stays in the window. A second cancel-all then needs 14 new marks, which
  makes 33, so its start must wait. Each round pushes 33 orders, so the held entry sits one window
  position further on in each of the 32 rounds. An order-state reset first leaves the block with
  no credit. Every order must get exactly one CANCEL.
* **Walk reads** (``sweep_races``). An order held in the window keeps a first, empty cancel-all
  sweeping after its walk, so a second one takes the other context. Its walk must read exactly
  1,024 bank rows (*Orpiment-KSE interface*, section Sweep bound: a walk reads the 256 rows of
  every bank once).

Each new check was seen to fail on a hand-made copy of its mutant in Verilator. For the five
mutants that only the watch sees, ``make watch-mutants`` (``make signoff`` runs it) writes each
copy from the frozen RTL by the table ``tests/cases/watch_mutants.tsv``, which gives the line
number, the frozen line and its mutant, and passes only if the watched run fails on every one.
The lines below are from the hand-made copies:

.. code-block:: text

   idle:          ERROR 6000 gated clock edges in the idle run, the first at kse_tb.dut.u_sweep.g_context[0].u_context.u_walk_gate.u_cell.u_gate_edges
   idle:          ERROR 3000 gated clock edges in the idle run, the first at kse_tb.dut.u_shadow.u_state_gate.u_cell.u_gate_edges
   install_burst: ERROR ingress_ready fell while the host kept the INSTALL burst limit and the window budget
   install_burst: ERROR INSTALL 5 of the second burst was accepted 129 cycles after its register's first INSTALL
   credits:       ERROR held entry: order 8a6543e8 of the first cancel-all got 0 CANCELs
   credits:       ERROR held entry: order 71767588 of the second cancel-all got 2 CANCELs
   sweep_races:   ERROR the walk of the second context read 1204 bank rows, expected 1024

The hand-made copies changed every context or compile register, where the draws change one.
The simulator also ran the gate watch on the shadow state gate copy and failed it in the same
way. With the committed RTL all twelve runs pass in Verilator and in the simulator
(``make sim``). In the sign-off's bench check, ``credits`` grew from 8,097 to 21,119 cycles,
``install_burst`` from 16,238 to 16,529 and ``sweep_races`` from 6,854 to 7,489. The twelve runs
take about 3 s of Verilator time together.

Proof of survivor 11
--------------------

``make formal`` (``tests/formal.mk``) writes the mutant from the frozen ``rtl/kse_event_cdc.sv``,
changing that one line, and runs SBY with smtbmc and z3 on a miter of the two copies. Both
clocks, both resets, ``scan_en`` and every input are free in every step (``multiclock on``), and
the copies start from the same state, whatever it is. The proof asserts that the four outputs
are equal in every step. For the induction it also asserts that every register, memory word and
the gate's latch are equal, except ``read_seen_settled``, which may differ only while the read
side is out of its flush. The clock gate cell is our behavioural model of the kit's latch gate.

.. code-block:: text

   [event_cdc_settled] engine_0.induction: ##   0:00:12  Temporal induction successful.
   [event_cdc_settled] summary: Elapsed clock time [H:MM:SS (secs)]: 0:01:56 (116)
   [event_cdc_settled] summary: successful proof by k-induction.
   [event_cdc_settled] DONE (PASS, rc=0)

It takes about 2 minutes. The target fails when the changed line is not found exactly once,
when the proof fails, and when it ends undecided or times out (20 minutes). ``make formal-bad``
runs the same proof on a mutant that does change the outputs (``read_seen_write_reset`` set to 1
when the flush ends, so the next flush can end before the write side has been seen in reset),
and passes only when the proof fails there. It fails on the assertion that the two states are
equal:

.. code-block:: text

   [event_cdc_settled] summary:   failed assertion event_cdc_settled._witness_.check_assert_event_cdc_settled_sv_138_4519 at event_cdc_settled.sv:138.5-138.42 step 1
   [event_cdc_settled] DONE (FAIL, rc=2)

The sign-off's own proof did not decide this mutant within its limit, so the sign-off keeps
counting it as a survivor.

Report lines
------------

.. code-block:: text

   mutants-1a  PASS  mutants      2 of 2 items passed, 450 s
               note: survivor 7 (all): rtl/kse_window.sv:156: u_window.occupied[1] inverted in 'entry_due[i] && occupied[i]', in the logic of u_window.due_sum
               note: survivor 14 (all): rtl/kse_clock_gate.sv:9: u_lookup.l1_enable stuck at 1 at pin ENA of u_lookup.u_l2_gate.u_cell
               note: survivor 24 (all): rtl/kse_compiler.sv:102: bit 1 of 'register_count[k]' stuck at 0 in 'register_count[k] == 7'(COMPILE_STEPS - 2)', in the logic of u_compiler.loadable_next (Yosys's $eq, pin A, bit 1 of 7)
               note: survivor 100 (control): rtl/kse_sweep_context.sv:143: bit 8 of 'lane_reads[b]' stuck at 0 in '!lane_reads[b][8]', in the logic of u_sweep.g_context[1].u_context.lane_need
   mutants-1b  PASS  mutants      2 of 2 items passed, 367 s
               note: survivor 11 (all): rtl/kse_event_cdc.sv:149: the value after 'if (read_flushing && read_leave_flush) begin' stuck at 1, in the logic of u_event_cdc.read_seen_settled
   mutants-1c  PASS  mutants      2 of 2 items passed, 306 s

The sign-off keeps its survivors in each run's ``mutants/mutants.csv`` and in the report's
notes. ``signoff/pending`` has no mutants row, and none is needed while the check passes.

Release 1.1 (release-7)
-----------------------

The clock gating of release 1.1 changed the RTL, and the sign-off drew its default mutants
again on release-7: 28 of 30 in all and 17 of 20 in the control logic (93% and 85%, against 85%
and 70%). Five survive:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Survivor
     - Mutant
     - Killed by
   * - 1
     - ``kse_clock_gate.sv``: test enable inverted at the walk gate of context 0
     - watched ``idle`` (row ``walk_test_enable``)
   * - 11
     - ``kse_event_cdc.sv``: ``read_seen_settled`` stuck at 1 after the flush
     - proved equal (``make formal``)
   * - 93
     - ``kse_sweep_context.sv``: the walk enable stuck at 1
     - watched ``idle`` (row ``walk_enable``)
   * - 103
     - ``kse_window.sv``: ``track_enable`` stuck at 1, a gate new in release 1.1
     - watched ``idle`` (row ``track_enable``)
   * - 106
     - ``kse_shadow.sv``: the state enable's reset term stuck at 1
     - watched ``idle`` (row ``state_enable``)

``tests/cases/watch_mutants.tsv`` now holds one row for every gate that release 1.1 added, each
holding that gate's enable at 1, so that a survivor on any new enable already has its test.
``make watch-mutants`` ran all 20 rows on commit 0f34399 (each watched run failed as it must, in
32 minutes), and again within ``make signoff`` on release-7.

Not run, and weaknesses
-----------------------

* The sign-off's mutant count cannot include the watch, since its bench may not reach inside
  the design. Five mutants were therefore caught only in our own runs on release-6 (28 of 30 and
  18 of 20 for seed 0), and four on release-7 (28 of 30 and 17 of 20).
* ``gatesim`` was not run by the sign-off. We built the changed bench on the release-4 final
  netlist as the sign-off's gatesim check had flattened it, and ``idle``, ``install_burst``,
  ``sweep_races`` and ``credits`` passed there from a random start and from all ones. That
  flattening removes the clock gate cells, so on netlists the gate watch finds no gate and
  checks nothing, while the bank watch still runs.
* Our idle-power check builds this bench on the layout netlist with the kit's cell models, and
  leaves the bench's lines from 84 on out of the activity. The watch counters therefore sit
  below that line, so that the traced lines did not move. We built that netlist bench of the
  release-4 layout with the first version of the bench: ``idle`` and ``workload`` passed, with
  the gate watch on all 20 gates of the netlist. The idle-power check compiles the bench without
  the watch file. The idle-power figure itself was not computed again here.
* The watches rest on the plan's idle rule and the interface's walk rule. A gate that must
  toggle at idle, or a walk that must read a row twice, would need those documents changed
  first.
* The proof covers the event crossing alone, from equal start states, with our own model of the
  clock gate cell. It says nothing of the other modules.
* Only seeds 0 and 1 were drawn.

Release 2.0's RTL (r20-sim)
---------------------------

After the verdict byte change went into the RTL (commit 2354124), ``make sim watch-mutants
formal formal-bad`` ran on the new sources: the twelve bench runs passed in Verilator and in the
simulator, each of the 20 watched mutants of ``tests/cases/watch_mutants.tsv`` failed its
watched run as it must (19 in ``idle``, ``lane_need`` in ``sweep_races``), the proof of the event
crossing passed and its bad case failed. The sign-off's own draw on the new RTL caught 28 of 30
mutants and 17 of 20 in control logic (release-10), the same counts as release 1.1's.
