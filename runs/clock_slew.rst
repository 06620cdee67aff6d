Clock-tree slew limit (closure-1)
=================================

On release-4 our clock-tree check read the slew at every pin of the tree, but judged it
against nothing, because the constraints set no clock-path slew limit:

.. code-block:: text

   FIGURE clock_slew_ps_SS_func 74.1
   INFO worst clock slew 74.1 ps at clkbuf_3_7_0_core_clk_centre/A, 17190 tree pins
   FIGURE clock_slew_ps_TT_func 61.5
   INFO the SDC sets no clock-path slew limit; worst clock slew 61.5 ps against 60 ps

The worst pin was the input of a third-level tree buffer, at the end of a long trunk wire. The
sign-off's own figure, the slew at the register clock pins at the typical corner, was 34.6 ps.

Fix. Both modes' constraints now set ``set_max_transition -clock_path 70`` on every clock. The
plan (section Clocks) derives the value from the library's transition tables: the typical
corner's transition is at most 0.76 of the slow corner's for BUFx12 and ICGx1 to ICGx4, and a
pin at 70 ps at the slow corner stays under the sign-off's 60 ps at the typical corner for any
wire part up to 42 ps, twice the largest seen at a register clock pin (21 ps, release-4). Our
clock-tree check judges every tree pin against the limit at each corner and mode once the
constraints set it, and ``make signoff`` runs it. Its new bad case triples every wire's
resistance in the slow SPEF and must fail on slew (``check-clock-tree-slew-bad``).

The tree builder reads the limit. Before, its log gave the leaves an aim of 37.5 ps, the
libraries' own pace, and the tree a latency of 269.0 to 287.6 ps with 46.1 ps of slew at the
worst register. On closure-1 (commits 25f9acf and 7ab63ee, see ``grid.rst``) it took the aim
from the limit, 53.9 ps, and built 268.2 to 283.6 ps with 53.5 ps at the worst register. The
log lines are in ``tools/logs/clock_tree.txt``.

closure-1's clock-tree check ran at SS and TT in the functional mode on the sign-off's
parasitics of a partial sign-off run:

.. code-block:: text

   INFO worst clock slew 61.3 ps at u_lookup.u_trader_table_low.u_macro_wclk_clock_buffer/A, 17114 tree pins
   PASS clock slew 61.3 ps (at most 70) at SS func
   PASS clock slew 52.9 ps (at most 70) at TT func

.. list-table::
   :header-rows: 1

   * - Figure
     - release-4
     - closure-1
   * - Worst tree-pin slew, SS func (own check)
     - 74.1 ps, no limit
     - 61.3 ps, limit 70
   * - Worst tree-pin slew, TT func (own check)
     - 61.5 ps
     - 52.9 ps
   * - Register clock-pin slew, TT (sign-off clocks)
     - 34.6 ps
     - 42.2 ps
   * - Insertion, SS func (own check)
     - 305.3 ps
     - 309.6 ps
   * - Skew, SS func (own check)
     - 28.6 ps
     - 33.4 ps

The leaves now take more of the slew, up to the builder's aim of 53.9 ps, and the trunk less.
The register pins read 42.2 ps at the typical corner, within the sign-off's 60 ps. The worst
tree pin is now the input of the cell that drives an SRAM clock pin, which the tree hook places
at the pin and feeds from the nearest register's leaf net. The fast corner and the shift mode
were not run on closure-1; ``make signoff`` runs all six.

SRAM clock copies beside their leaf cell (closure-3)
----------------------------------------------------

The release-5 layout (the flow of closure-2) missed the limit by 0.2 ps at the slow corner, at
one of the cells that the tree hook adds for each SRAM clock pin:

.. code-block:: text

   INFO worst clock slew 70.2 ps at u_shadow.u_ram.u_shadow_bank1_clk_clock_buffer/A, 17068 tree pins
   FAIL clock slew 70.2 ps (at most 70) at SS func

The hook copies the leaf cell that drives the register nearest to the SRAM pin, feeds the copy
from that cell's input net and, until then, placed it at the SRAM pin. The copy's input wire
therefore ran from the leaf level across the bank, a wire that the tree builder never sized.
The copy now stands beside the cell it copies, where the tree built the input wire, and drives
the SRAM pin over its own output wire (``flow/cts_finish.tcl``). closure-3 is that flow, built
with ``make gds``; our clock-tree check ran at SS in the functional mode on an OpenRCX
extraction of it (``rc_extract.tcl``, the sign-off's rules):

.. code-block:: text

   INFO worst clock slew 57.5 ps at clkbuf_1_0__f_os_clk/A, 17068 tree pins
   INFO macros: 12 clock pins, earliest 293.7 ps at u_lookup.u_group_table.u_macro/rclk, latest 300.0 ps at u_shadow.u_ram.u_shadow_bank1/clk
   PASS clock slew 57.5 ps (at most 70) at SS func

.. list-table::
   :header-rows: 1

   * - Figure, SS func
     - release-5
     - closure-3
   * - Worst tree-pin slew
     - 70.2 ps
     - 57.5 ps
   * - Insertion
     - 309.5 ps
     - 300.0 ps
   * - Skew
     - 30.1 ps
     - 25.7 ps
   * - SRAM clock pins, earliest to latest
     - 302.3 to 309.5 ps
     - 293.7 to 300.0 ps
   * - Flow's final report, setup at SS
     - +21.5 ps
     - +66.3 ps

The SRAMs are now clocked about 9 ps earlier, and the flow's own final figure rose by 45 ps. The
worst path of release-5 ended at an SRAM's write data (``u_compiler.walk_row[1]`` into
``u_lookup.u_group_table``); which paths gained was not examined. The move shifted the figures
that the sign-off's record holds, so ``runs/signoff.csv`` was written again from closure-3
(``release.rst``). The other corners and
the shift mode ran in release-6.

Slew aim and wide rule (slew-1 to slew-4)
-----------------------------------------

release-7 missed the limit at SS in both modes (``release.rst``): 74.0 ps at the input of an
SRAM clock copy on a trunk wire of 166 um from a first-level tree buffer. gate-7, a trial that
kept the copies off such cells, read 73.3 ps at a leaf buffer of the window's root gate
(``power.rst``). Its worst nets, read by a diagnostic script (not kept in the repository) from the hand-off SPEF at SS
(``kse_slow.spef``, which equals the sign-off's extraction), were:

.. code-block:: text

   SLEW 73.3 net u_window._02135_ drv {u_window.u_staging_gate.u_cell ICGx8DC_ASAP7_75t_R} loads 5 wire 126.0 um
   SLEW 72.1 net u_shadow.u_ram.g_bank_gate\[1\].u_gate.u_cell_CLK_clock drv {..._CLK_clock_buffer BUFx12_ASAP7_75t_L} loads 1 wire 144.5 um
   SLEW 63.4 net u_shadow.u_ram.g_bank_gate\[0\].u_gate.u_cell_CLK_clock drv {..._CLK_clock_buffer BUFx12_ASAP7_75t_L} loads 1 wire 157.7 um

(wire: the span of the net's pins). On the first the root gate's output already read 58.2 ps
and the far leaf buffer 73.3 ps; on the second the copy's output read 34.2 ps and the SRAM gate
72.1 ps. Most of the slew there is the long wire's, after drivers that the tree builder sized
for its own aim. On release-7 the tree builder's log gave that aim as 53.9 ps at the leaves,
taken from the constraints' clock-path limit, and a latency of 262.0 to 282.8 ps
(``tools/logs/clock_tree.txt``).

Four layouts were built from release-7's placement with ``make gds`` and ``make handoff``, each
in a folder of its own, with one change or two, and our clock-tree check ran on each at every
corner and mode on the hand-off SPEFs:

- slew-1: every tree net that spans more than 50 um given a rule of twice the width and spacing
  on M4 to M7 (a rule of ours, ``KSE_CLOCK_WIDE`` in ``flow/cts_finish.tcl``; 99 nets).
- slew-2: that rule and a slew aim of 60 ps given to the tree builder (106 nets).
- slew-3: that rule and an aim of 55 ps (105 nets).
- slew-4: the aim of 60 ps alone.

Given an aim, the builder's log names it as the leaves' aim, and for 60 ps it built a latency
of 268.0 to 289.2 ps with 59.9 ps at the worst register (``tools/logs/clock_tree.txt``).

.. list-table::
   :header-rows: 1

   * - Figure (own clock-tree check, hand-off SPEFs; flow's final report)
     - release-7
     - slew-1
     - slew-2
     - slew-3
     - slew-4
   * - Worst tree-pin slew, SS
     - 74.0 ps (miss)
     - 77.1 ps (miss)
     - 60.1 ps
     - 66.0 ps
     - 60.5 ps
   * - Worst tree-pin slew, TT / FF
     - 62.8 / 59.0 ps
     - 65.1 / 60.3 ps
     - 46.7 / 44.3 ps
     - 60.5 / 58.3 ps
     - 49.0 / 46.9 ps
   * - Insertion, SS
     - 318.9 ps
     - 318.7 ps
     - 313.2 ps
     - 318.8 ps
     - 312.8 ps
   * - Skew, SS
     - 63.8 ps
     - 59.2 ps
     - 33.8 ps
     - 49.6 ps
     - 33.7 ps
   * - Flow's final report, setup at SS / hold at FF
     - +22.8 / +10.1 ps
     - +20.9 / +10.3 ps
     - +47.3 / +10.1 ps
     - +52.8 / +10.2 ps
     - +22.6 / +10.1 ps

Both modes gave the same figures in every run. slew-1's worst pin was
``clkbuf_leaf_6_core_clk_centre/A`` on the trunk wire; its tree was release-7's, since the
rule is given after the tree is built. slew-2's and slew-4's worst pins at SS were a register
clock pin (``u_shadow.entry_sent[744]``), at the builder's aim; slew-3's was shadow bank 0's
gate, at the end of its copy's wire. The aim of 60 ps cured the slew with or without the rule.
The aim of 55 ps gave a skew of 49.6 ps and left 4 ps of room at an SRAM gate.

The wide rule did not widen the wires. Read after release-8, the detailed router's log of
slew-2 (and of slew-3 and release-8) says that it wrote all 9,154 um of the rule's nets at the
least width, as taper and without the rule's spacing, because the cuts under them would have
to be as wide as the metal or the layer's width table lacks the doubled width
(``tools/logs/clock_tree.txt``).

So the 3.1 ps that slew-1's trunk pin gained, and the flow's setup slack of +47.3 ps on slew-2
against +22.6 ps on slew-4, come from some other change that the rule made to the routing,
which was not examined. In both slew-2 and slew-4 the worst setup path runs from
``u_ingress.l0_data`` into ``u_lookup.l1_compare_term``, register to register. A rule that
the router can honour (a width in the layer's table, or spacing alone) is left for a later
release.

The flow now gives the tree builder a slew aim of 60 ps (``flow/config.mk``) and gives tree
nets over 50 um the wide rule (commit 3e98e0a); slew-2 is that flow. Its sign-off run and the
record are below.

After release-8 the tree builder's own options moved into ``tools/layout.mk``, which builds
them from two settings of ``flow/config.mk`` (commits e2e7da0 and 71fd930). slew-5 built that
flow with ``make gds`` from the floorplan in a folder of its own; its final DEF equals
release-8's byte for byte, and its GDS differs only in the date in the header.

The whole sign-off ran on slew-2 with ``--record`` (``signoff run signoff/kse.toml -j 4
--record``, in a folder of its own), and ``runs/signoff.csv`` was written again from it:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1088 s
   PASS  clocks       16 of 16 items passed, 1985 s
   PASS  drc          3 of 3 items passed, 2126 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its setup slack at SS was +55.6 ps (release-7 +30.8), at TT +215.0 and at FF +264.8 ps; hold
at FF +9.5 ps (release-7 +9.5); shift setup at SS +534.0 ps. The register clock pins read
46.1 ps of slew at TT (release-7 43.6), the sign-off's skew 26.8 ps, and the power 66.8 mW
(release-7 66.7). The stage guard's two figures on slew-2 are +55.6 ps extracted against the
flow's +47.3 ps.

Clock rule of release 2.0 (t20a to t20e)
----------------------------------------

Release 1.1's wide rule was not kept by the router, and its figures were not clean either: the
tree builder puts a double-spacing rule of its own (CTS_NDR_0) on its upper levels unless told
otherwise, so release 1.1's routed DEF holds 37 such nets beside 106 of the wide rule, and
slew-4's "+22.6 ps without the rule" had a rule too (design review R1). Release 2.0 offers two
settings of ``CLOCK_WIRE_RULE``. With ``spacing`` every tree net over 50 um gets
KSE_CLOCK_SPACING, double spacing at the layer's own width on M4 to M7, beside the builder's own
rule. With ``none`` the builder gets ``-apply_ndr none`` and no net carries a rule. The tree
hook's report line counts the rules that the database holds.

t20c and t20d are the same flow (commit d249f04 with the input hold allowance on the ingress and
event inputs) built with ``make gds`` from the RTL, t20c with ``spacing`` and t20d with ``none``.
t20a and t20b were the same pair one step earlier, with the builder's rule left on in both.

.. code-block:: text

   t20c  Clock tree: non-default rules in the layout: CTS_NDR_0 on 41 nets (M5 width 0.024,
         spacing 0.048 um); KSE_CLOCK_SPACING on 116 nets (M5 width 0.024, spacing 0.048 um)
   t20c  [WARNING DRT-9920] The spacing of a non-default rule is not kept at 5 places; ...
         [INFO DRT-9922] 90 um of the wire of nets with a non-default rule are written as TAPER.
   t20d  Clock tree: no non-default rule in the layout, every tree wire at the layer's own
         width and spacing

The router keeps the spacing rule: 90 um of the ruled wire is written as taper, next to pins,
where release 1.1 wrote all 9,154 um of its wide rule so (``tools/logs/clock_tree.txt``). t20d's
DEF has no NONDEFAULTRULES section.

Our clock-tree check ran at each stage (``make stage-clock-trees``): on the tree stage and the
global route with each stage's own estimate as parasitics, and on the final layout with the
flow's extraction, whose one SPEF stands for every corner. Figures are insertion, skew and the
worst tree-pin slew in ps, functional mode (the shift mode gave the same everywhere).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Stage
     - SS, spacing
     - SS, none
     - TT, spacing
     - TT, none
     - FF, spacing
     - FF, none
   * - Clock tree
     - 308.5 / 35.8 / 59.3
     - 308.5 / 35.8 / 59.3
     - 225.4 / 29.2 / 48.7
     - 225.4 / 29.2 / 48.7
     - 178.8 / 25.6 / 47.1
     - 178.8 / 25.6 / 47.1
   * - Global route (estimate)
     - 324.8 / 47.1 / 93.4
     - 317.8 / 40.5 / 66.9
     - 245.1 / 46.0 / 90.4
     - 233.2 / 33.9 / 58.1
     - 202.8 / 48.5 / 92.2
     - 185.4 / 29.7 / 55.8
   * - Routed (flow's extraction)
     - 302.5 / 35.9 / 61.8
     - 304.3 / 34.9 / 62.2
     - 222.0 / 30.6 / 46.2
     - 223.0 / 29.5 / 54.6
     - 176.9 / 27.5 / 43.2
     - 177.6 / 26.8 / 52.3

The rule is given after the tree is built, so the tree stage is the same in both. The global
route's estimate prices the ruled nets far slower, 93 ps of slew at a clock gate's input
(``u_cancel_queue.g_due_input[0].u_gate``) against 67 ps, and would fail the 70 ps limit; that
estimate was not examined further, because after detailed routing the difference is gone. On the
routed layouts the rule gives 1 to 2 ps less insertion and, at TT and FF, 8 to 9 ps less slew,
where t20d's worst pin is a trunk buffer's input (``clkbuf_2_0__f_u_compiler__01961_/A``) and
t20c's a leaf. At SS the worst pin is the same leaf register in both, at 62 ps.

Setup at SS, the flow's final report after the ECO stage: t20c +32.6 ps, t20d +20.8 ps (t20a
+29.8, t20b +19.7). The worst endpoints differ, and each is met with room in the other layout:

.. list-table::
   :header-rows: 1

   * - Path (SS, flow's parasitics)
     - t20c: launch, capture, slack
     - t20d: launch, capture, slack
   * - ``u_window.entry_key[21][48]`` to ``check_match[21]``
     - 288.8, 1221.3, +27.9
     - 291.4, 1223.4, +60.9
   * - ``u_window.head`` to ``u_shadow.write_key[0][17]``
     - 287.6, 1208.9, +64.1
     - 290.6, 1209.8, +20.2
   * - ``u_ingress.l0_data`` to ``u_lookup.l1_compare_term[22]``
     - 276.0, 1214.4, +27.0
     - 279.7, 1216.0, +44.9

The clock edges of every path move by 3 ps at most between the two layouts, and the difference
between capture and launch by 2 ps at most. The slack moves by up to 45 ps in the data arrival:
on t20d the compiler's write path into ``u_group_table`` (t20b) and the window-to-shadow path
were rebuilt by the repairs with weaker or slower cells, on t20c other paths were. So the setup
difference between the pairs is the spread of the repairs' outcome on a different routing, not an
effect of the rule on the clock. The same holds for slew-2 against slew-4 of release 1.1, whose
worst paths were register to register as here.

We keep ``spacing``: the router writes it, it takes 8 to 9 ps off the trunk's slew at TT and FF,
and it costs nothing measurable in setup or routing (0 violations, 17 and 12 global-route
overflow tracks on t20a and t20b, both with free tracks). Release 2.0 is built with it.
