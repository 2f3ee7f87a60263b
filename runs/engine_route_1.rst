.. ---------------------------------------------------------------------------
.. engine_route_1.rst - reshaped engine taken to a routed GDS
.. ---------------------------------------------------------------------------

==================================
Engine, reshaped and routed
==================================

The engine outline was recomputed from the scan cell area at 52%
utilization with a height-to-width target of 2.1, so that four engines in a
row and the top's minimum strips give a 2:1 top. Both macro columns stand on
the south edge and the scheduler has the full width above them. The netlist
had 42,155 cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (first placement)
     - After
   * - Engine die
     - 108.0 x 135.5 um
     - 87.912 x 183.870 um
   * - Top die
     - 518 x 259 um
     - 438.048 x 219.510 um
   * - Engine row utilization, final
     - 54.1% (placed)
     - 56.7%

Two routing faults came from the floorplan and were fixed there. The east
macros' pins lay under M3 and M5 tracks, and vias dropped onto them gave
664 M4 violations, so the column now steps west until no track crosses a
pin. A 32 nm gap between the stacked ring macros broke M4 wide-metal
spacing, so stacked macros now abut or keep 72 nm.

The clock tree was built with the macro clock pins taken off and hung back
on buffers beside the nearest register leaf. Hold margin was raised from
10 to 20 ps after the sign-off timing read +4.5 ps at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Insertion at SS
     - Spread
     - Setup at SS
     - Hold at FF
   * - After the tree (estimated)
     - 197.1 ps
     - 29.0 ps
     - +12.1 ps
     - +20.0 ps
   * - Global route
     - n/a
     - n/a
     - +18.9 ps
     - +20.0 ps
   * - Final, extracted
     - 185.3 ps
     - 28.2 ps
     - +25.9 ps
     - +17.3 ps
   * - Sign-off slack and clocks checks
     - 183.7 ps
     - 28.5 ps
     - +33.5 ps
     - +15.8 ps

Global routing ended with no overflow (76 tracks short on the first routes,
tightest area 81%). Detailed routing went from 4,380 violations to none,
with no antenna or wiring fault. The rules report passed: 575 reserved M6
tracks, no signal shape on them, 22,752 padded cells without a violation,
and no trunk segment off M5 and M6 (via landings at trunk pins, 262.8 um in
all, are counted apart). The figures on paths through the macros rest on
their typical-only views and are estimates.
