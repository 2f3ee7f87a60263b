.. ---------------------------------------------------------------------------
.. engine_signoff_3.rst - engine after the intake read bound, whole run
.. ---------------------------------------------------------------------------

=====================================
Engine, third layout and whole run
=====================================

The intake's entry read was bounded (commit ``d28fc72``): an index past the
twelfth entry now reads zero where the RTL read X before. The equivalence
proof of the placed engine then passes with an X of the RTL held to the
netlist (7 s), where it had needed the don't-care setting. The engine was
synthesized and laid out again by make at 8 layout threads (40,855
synthesized cells, die 86.832 x 181.440 um), and the whole sign-off ran on
it with ``--record`` (31 minutes on 6 cores, 13.1 GB at most).

.. code-block:: text

   SIGNOFF FAIL txs_engine (not signed off): 27 passed; failed: record;
     open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   slack    setup/func/SS 0.037737 ns, hold/func/FF 0.008756 ns
   ir       drop/VDD 0.72071 % (at most 1), drop/VSS 0.68257 %
   mutants  all 19 of 30 caught (at least 85%), control 12 of 20 (at least 70%)
   record   nothing fails under the pending row txs_engine:record: remove the row

The record item failed only because its pending row was still listed; the
run wrote the engine's 72 figures to ``runs/signoff.csv`` and the row was
removed. The mutants remain open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second layout
     - Third layout (this run)
   * - Setup at SS, hold at FF
     - +23.9 ps, +12.9 ps
     - +37.7 ps, +8.8 ps
   * - Port register skew (SS), clock slew (TT)
     - 24 ps
     - 13.6 ps, 37.2 ps
   * - Static drop VDD / VSS
     - 0.78% / 0.73%
     - 0.72% / 0.68%
   * - Power (TT, workload run)
     - 77.07 mW
     - 77.04 mW
   * - Coverage lines / branches
     - 100% / 99.3%
     - 100% / 99.3%
   * - Gate simulation, synthesized and final
     - 11 / 11 each
     - 11 / 11 each
   * - Registers proved equal
     - 9,018 of 9,018
     - 9,018 of 9,018
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

Hold at FF is thinner than before, +8.8 ps on the path from
``u_active.ring_write_slot[5]`` into a ring macro's write data. Flat timing
across the hierarchy reads hold inside a block a few picoseconds worse than
the block alone, so this margin is checked again there.

The rate lanes' update stage, which the design review asked to be timed
after placement, was read on this layout's final database at SS with
``scripts/rate_update_timing.tcl`` (the flow's parasitics, OCV and
uncertainty of the constraints). Its worst path runs from
``update_word[35]`` through the update logic back into ``update_word[34]``
at +61.1 ps in lane 0 and +61.8 ps in lane 1. The worst path of the whole
engine is the rate macro's read into ``fetch_refill`` at +37.7 ps.
