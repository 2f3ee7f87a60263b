.. ---------------------------------------------------------------------------
.. own_checks_2.rst - the project's own checks on the final layouts
.. ---------------------------------------------------------------------------

======================
Own checks, second run
======================

``make own-checks`` ran on the layouts of engine sign-off 3 and the top's
new grid (top grid 1, rebuilt in the project's build folder from commit
``7e4b23c``) and passed, the scan shift of the flat top taking most of its
time. ``make own-checks-bad`` then failed every check on its bad input, the
new check of the bump feed points included.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - On its bad input
   * - Scan shift, engine
     - 4 chains of 2,254 to 2,255, 9,018 scan registers, all shift
     - 132 of 256 bits wrong on a cut chain
   * - Scan shift, top (flat)
     - 20 chains, 1,806 top scan registers and the 16 engine chains
     - as above
   * - Four-state simulation
     - 0 unknown control outputs after reset (860 core and 96 APB samples)
     - 257 unknown samples of credit_ready
   * - Flat timing, func SS / FF
     - setup +22.3 / +170.6 ps, hold +21.7 / +7.8 ps
     - hold -76.0 ps with one engine register's clock 150 ps late
   * - Flat timing, shift SS / FF
     - setup +633.2 / +869.5 ps, hold +21.7 / +7.8 ps
     - not run on a bad input separately
   * - Skew, hierarchy / engine (SS)
     - 53.2 / 30.3 ps (limits 100 / 80); FF 31.4 / 21.9 ps
     - 167.1 / 157.6 ps
   * - Cell mix
     - SLVT 10.6% engine, 19.7% top, 11.4% total; 207,946 instances; 34
       macros
     - SLVT 60%, 1 macro
   * - Mark-to-rate, revisit
     - 7 cycles, 879 cycles at 4,000 grants a kcycle
     - not run again (12 and 996 cycles on the slowed copies in the first
       run)
   * - Rules reports
     - pass at both levels: no signal shape on the 567 reserved M6 tracks of
       the engine or the 1,356 reserved M7 tracks of the top, no padding
       violation, no trunk wire outside M5-M6 and M6-M7
     - not run again (failed in the first run on a database without
       blockages or with a stray wire)
   * - Bump feed points
     - 351 a net, equal to the floorplan's report
     - all 351 moved by one bump pitch

The cell mix check printed the placed instance count without judging it.
After this run it was given a ceiling of 204,000, twice the estimate of
102,000, and on these layouts it now fails at 207,946; the miss stands in
the pending list.

The skew across the hierarchy grew from 32.6 ps to 53.2 ps at SS with the
new grid and the rebuilt engine, within its limit of 100 ps. Hold at FF in
flat timing is +7.8 ps, a little under the engine's own +8.8 ps, as flat
timing reads hold inside a block a few picoseconds worse.
