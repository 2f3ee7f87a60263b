.. ---------------------------------------------------------------------------
.. engine_signoff_2.rst - engine after the grid change, four groups
.. ---------------------------------------------------------------------------

=========================================
Engine, second layout and sign-off groups
=========================================

The first whole run read a static drop of 1.13% on VDD and 1.11% on VSS,
against the engine's share of 1.0%, worst at the centre of the ring macro
``u_active.g_macro[0]`` on the east column. The engine's grid is fed only
over its M6 pins, and those straps are least-width pairs between the
reserved tracks, so the M5 straps over the macro columns carry the current
sideways to them. A trial with M5 straps every 1.08 um over the macro
columns (in place of 2.16 um) read 0.82%, and the change went into the
engine's floorplan script. Both levels were then rebuilt by make.

The timing, layout, logic and deck groups were run again on the new layout.
The function group (bench, gate simulation, coverage, mutants) was not run
again, since the RTL did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (whole run)
     - Second layout
   * - Setup at SS, hold at FF
     - +35.9 ps, +13.7 ps
     - +23.9 ps, +12.9 ps
   * - Clock latency, skew (SS)
     - 188 ps, 26 ps
     - 190 ps, 24 ps
   * - Static drop VDD / VSS
     - 1.13% / 1.11%
     - 0.78% / 0.73%
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Registers proved equal
     - 9,018 of 9,018
     - 9,018 of 9,018

The layout stages of the second pass, from the flow's reports: placement
+19.0 ps, clock tree +13.0 ps with 200.5 ps insertion and 23.3 ps skew at
SS, global route +17.1 ps with 188 tracks short on the first routes and none
at the end, final +18.2 ps setup and +13.8 ps hold. The remaining misses are
the mutants and the record row, listed in the pending list. Hold at FF is
thin at +12.9 ps.
