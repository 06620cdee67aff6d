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

The tree builder reads the limit. Before, it aimed the leaves at the libraries' own pace:

.. code-block:: text

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 37.5 ps at the registers (the libraries' pace and -load_ratio; -max_slew sets another) ...
   [INFO CTS-0901]  Latency 269.0 - 287.6 ps, skew 18.6 ps, largest slew at a register 46.1 ps, wire 27391 um

and on closure-1 (commits 25f9acf and 7ab63ee, see ``grid.rst``):

.. code-block:: text

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 53.9 ps at the registers (set_max_transition -clock_path, within twice the libraries' pace) ...
   [INFO CTS-0901]  Latency 268.2 - 283.6 ps, skew 15.4 ps, largest slew at a register 53.5 ps, wire 27140 um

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
