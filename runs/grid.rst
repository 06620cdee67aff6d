Grid beside the shadow banks (closure-1)
========================================

Up to release-4 the route hook cut one M5 strap beside each of shadow banks 0 and 2, after the
grid had been built:

.. code-block:: text

   [INFO FLW-0763] Cut VDD strap at x 18.792 um beside u_shadow.u_ram.u_shadow_bank0.
   [INFO FLW-0763] Cut VDD strap at x 120.338 um beside u_shadow.u_ram.u_shadow_bank2.
   [INFO FLW-0764] 2 core straps cut beside macro pin edges.

Cause. The cut straps were not core straps. Each macro grid counted its 2.7 um pitch from the
macro's west edge, 0.3 um in. Banks 0 and 2 are mirrored (MY), so their pins lie on the east
edge, 16.72 um from the west edge, and the pair that the pitch put there (16.44 to 16.75 um)
ran across the pin edge. The same pairs hung over the east edge of every bank, which gave 220
warnings at the grid step, 55 at each of x = 18.792, 51.672, 120.338 and 153.218 um:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between M4 and M5 at (18.7920, 173.8080) - (18.8320, 173.9040) on VDD

A first attempt kept the macro grids and moved only the core straps. No core offset kept 0.2 um
from the six different macro-grid phases over the eight macros (0.12 um at best), so that
design was dropped.

Fix (``flow/pdn.tcl``, ``flow/pdn_check.tcl``). The core straps (5.4 um pitch) and every macro
grid (2.7 um pitch) now share one M5 phase. The grid script finds each macro's pin edge by
query and steps the core offset in whole M5 tracks (0.048 um) to the phase that keeps all
eight pin edges furthest from a strap pair, and gives each macro its own grid at that phase.
Where the core and a macro grid overlap they draw the same net on the same track. A hook after
the grid reads the straps back and stops the flow if one lies within two M5 tracks of a pin
edge. The cut in the route hook is removed.

.. code-block:: text

   M5 straps at core offset 1.212 um, 0.632 um from the nearest macro pin edge
   M5 straps: nearest 0.632 um from a macro pin edge

closure-1 is the full flow with this grid and the clock-path slew limit (commits 25f9acf and
7ab63ee), built with ``make gds handoff`` in 5 min 2 s, and checked with
``signoff run --only slack,electrical,clocks,parasitics,grid,macros,routing,power,ir,goals``
(goals fails there only because the partial run measures no bench or area figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - release-4
     - closure-1
   * - Straps cut after the grid
     - 2
     - 0
   * - PDN-0110 warnings (M4 to M5 via not inserted)
     - 220
     - 0
   * - Router violations
     - 0
     - 0
   * - Static drop VDD (sign-off ir)
     - 1.27%, 8.91 mV at the group table
     - 1.36%, 9.53 mV at the group table
   * - Static drop VSS (sign-off ir)
     - 1.40%, 9.78 mV at the high trader table
     - 1.40%, 9.77 mV at the high trader table
   * - Setup WNS func SS, hold WNS func FF
     - +32.1 ps, +9.2 ps
     - +36.3 ps, +8.6 ps

The VDD drop rose by 0.09 points. Its worst point stays at the group table, whose supply comes
down through the same M6 and M7 straps; the new phase moves the M5 pairs over the table by
about 0.9 um, and why that costs 0.6 mV was not examined. The grid and macro checks of the
sign-off passed on closure-1 (7 and 11 items). DRC and LVS were not run on closure-1. On
release-6, which has the same grid, every sign-off check passed, DRC and LVS among them, and
the drop was VDD 1.36% and VSS 1.39%.
