.. ---------------------------------------------------------------------------
.. engine_signoff_1.rst - first whole sign-off run of the engine
.. ---------------------------------------------------------------------------

=================================
Engine, first whole sign-off run
=================================

The engine was rebuilt from the committed RTL by make (synthesis to GDS, 4
threads) and the whole sign-off command was run on it once, in both modes
and at every corner (about 50 minutes). Its verdict was SIGNOFF FAIL. Most
of the failing checks failed only because the pending list still named them
from before the layout existed ("nothing fails under the pending row");
their own items passed. The real misses were these.

.. code-block:: text

   OPEN  structure  fail unread_input: 16 unread inputs not listed under
                    [[allow]]: reg_wdata[16] ... reg_wdata[31]
   OPEN  ir         fail drop/VDD: 1.1299 % (at most 1), 7.91 mV at
                    u_active.g_macro[0].u_ring.u_macro (82.21, 81.696)
                    fail drop/VSS: 1.1059 % (at most 1), 7.74 mV
   OPEN  mutants    all: 60 % (at least 85), 18 of 30 caught
                    control: 60 % (at least 70), 12 of 20 caught
   ERROR record     runs/signoff.csv has no row for txs_engine

The main figures of the run follow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +35.9 / +266.8 / +317.7 ps
   * - Hold slack, func, SS / TT / FF
     - +34.3 / +25.7 / +13.7 ps
   * - Clock latency, skew, port skew (SS)
     - 187.8 ps, 26.4 ps, 10.7 ps
   * - Clock slew at typical
     - 36.4 ps
   * - Coverage, lines / branches
     - 100% / 99.3%
   * - Router violations, DRC violations
     - 0, 0 (16,628 markers in rules that stock blocks break too)
   * - Die, utilization
     - 86.8 x 181.7 um, 60.4%
   * - Synthesized cells, placed cells, registers
     - 40,624, 46,697, 9,018
   * - Power in the workload window (TT)
     - 77.1 mW, of which 63.8 mW the eight macros at 3 mW each
   * - Static drop
     - 1.13% (limit 1.0%)
   * - Bench goal nominations_per_kcycle
     - 1000 (at least 1000)

Diagnosis and fixes. The 16 unread inputs are the upper half of the register
bus data, which the engine's registers (16 bits at most) never read; they
are listed under [[allow]] with that reason. The drop peaks at the ring
macro on the east column, fed over the engine's M6 pins only, whose straps
are least-width pairs between the reserved tracks. The grid over the macro
columns is being widened in the layout flow. The mutant survivors sit in the
rate lanes' merge matching, the scheduler's deficit arithmetic and the
intake's refusal path, which the top-level bench reaches only rarely; they
need directed bench traffic, and stay listed until then. The record row
needs a whole run with --record, which has not been made.
