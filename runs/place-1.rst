Floorplan, placement and global route (place-1)
===============================================

The netlist of synth-2 after the first RTL fixes (85,206 cells) was placed on the designed
floorplan: die 150.7 x 210.9 um, core 146.4 x 206.6 um, 52.0% starting utilization, shadow banks
along the north edge in mirrored pairs and the mask tables in a mirrored column at centre west.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - TNS
     - Hold (ps)
   * - After placement repair
     - +60.7
     - 0
     - -
   * - After the clock tree
     - +30.6
     - 0
     - +10.0
   * - After global route
     - +29.8
     - 0
     - +11.0

The worst path classes after placement were window to events (80 ps of slack), window to
shadow (91), shadow to shadow (97), window to window (104), compiler to lookup (112) and cancel
queue to compiler (116). The clock tree gave 271 to 291 ps of latency and 20 ps of skew. Global
routing ended without overflow; 34 gcell edges were over the adjusted capacity with free
tracks, the tightest beside the mask-table column at 115%.

Two faults showed on the way and were fixed in the scripts:

- The scan swap rebuilds each flop, which dropped the exceptions that named it, and the event
  crossing read -190 ps. The flow now reads the constraints again after the swap.
- Trees built separately below each large clock gate gave 107 ps of skew and 376 ps of
  insertion, over both limits. The gates now sit beside the root, held in place, and the tree
  builder balances around them.
