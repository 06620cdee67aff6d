Detailed route, ECO and first sign-off (route-1, route-2, eco-1)
================================================================

route-1
-------

Detailed routing left 575 markers after five rounds (M4 shorts, end-of-line and metal spacing),
all at x = 62.02 to 62.10 um, the west pin edge of the two R0 mask tables. The core VSS M5 strap
at x = 61.80 to 61.92 um ran 0.077 um outside that edge, so the M5 track next to the pins had no
via site. The router dropped onto the pins from above the macro, and its M4 via enclosures
shorted the macro's own M4 supply bars. Via-in-pin on M4 and off-track spreading changed
nothing (583 markers).

The route hook now cuts a core M5 strap beside a macro whose pin edge it runs closer than two
M5 pitches (two cuts here, both nets still pass the grid check). The proper fix is in the grid
or macro script, which should keep the straps 0.1 um clear of that edge; it is open.

route-2
-------

With the cut, detailed routing went from 12,900 to 0 markers in six rounds (15 s). The extracted
final gave setup +38.0 ps at the slow corner and hold +23.3 ps slow and +7.2 ps fast, TNS 0, and
no slew, capacitance or fanout violation.

The sign-off without the decks failed ``electrical``: setup repair at global route had rebuilt
the fan-out of ``egress_ready`` and removed its port buffer. It also failed ``sdc`` on the scan
ports' functional budget, fixed in the constraints.

eco-1
-----

The ECO stage, a script on the routed database, put a BUFx4 back on each input port that drives
logic directly, repaired setup to a 20 ps margin (12 resizes) and hold on failing ends only (11
buffers), and rerouted 70 nets to 0 markers. Without ``-hold_missed_only`` the hold repair had
added 1,284 buffers for the same eight endpoints.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2 (flow)
     - eco-1 (sign-off)
   * - Setup, SS
     - +38.0 ps
     - +30.3 ps
   * - Hold, FF
     - +7.2 ps
     - +8.3 ps
   * - Clock latency, skew
     - 263 ps, 20 ps
     - 263 ps, 20 ps
   * - Port skew, clock slew at TT
     - -
     - 8 ps, 34 ps
   * - Router markers
     - 0
     - 0

On eco-1 the sign-off's slack, electrical, clocks, sdc, constrained, exceptions, placement,
macros, grid and routing checks passed, antenna had nothing to judge, and drc and lvs passed
(no marker beyond the rules that stock blocks also break). The flow read setup 9.5 ps more
pessimistic and fast hold 1.9 ps more optimistic than the sign-off.
