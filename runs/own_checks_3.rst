.. ---------------------------------------------------------------------------
.. own_checks_3.rst - the project's own checks after the ECO stage
.. ---------------------------------------------------------------------------

=====================
Own checks, third run
=====================

``make own-checks`` ran on the layouts that make built at commit ``ac2ce72``
(engine sign-off 5, top sign-off 2) with the bench and checks of commit
``63dc684``, in 6 minutes 15 seconds. Ten of eleven checks passed. The new
check ``one-bank`` failed, as it does on the frozen RTL, and stands in the
pending list. ``make own-checks-bad`` then ran every check on its bad input,
and each of the six failed on it, as it must (one-bank at 506 a kcycle with
the bound at 700).

The following table gives each check's result against the second run.

.. list-table::
   :header-rows: 1

   * - Check
     - Own checks 2
     - Own checks 3
   * - Scan shift, engine and top (flat)
     - 4 and 20 chains, all shift
     - 4 and 20 chains, 9,018 and 1,806 scan registers, all shift
   * - Four-state simulation
     - 0 unknown control outputs
     - 0 unknown control outputs (860 core and 96 APB samples)
   * - Flat timing, func SS / FF
     - setup +22.3 / +170.6 ps, hold +21.7 / +7.8 ps
     - setup +26.1 / +173.3 ps, hold +16.1 / +7.3 ps
   * - Flat timing, shift SS / FF
     - setup +633.2 / +869.5 ps, hold +21.7 / +7.8 ps
     - setup +783.4 / +930.5 ps, hold +16.1 / +7.3 ps
   * - Skew, hierarchy / engine (SS)
     - 53.2 / 30.3 ps; FF 31.4 / 21.9 ps
     - 39.6 / 26.9 ps; FF 36.1 / 19.8 ps (limits 100 / 80)
   * - Cell mix
     - 207,946 instances (over 204,000); SLVT 10.6 / 19.7 / 11.4%
     - 196,171 instances; SLVT 10.7% engine, 14.0% top, 11.0% total; 34
       macros
   * - Mark-to-rate, revisit
     - 7 cycles, 879 cycles
     - 7 cycles, 879 cycles at 4,000 grants a kcycle
   * - Rules reports, engine and top
     - pass
     - pass
   * - Bump feed points
     - 351 a net
     - 351 a net, as the floorplan wrote them
   * - One-bank enqueues (new)
     - not run
     - fail: 726, 727, 729 and 724 a kcycle against 1,000

Flat hold at FF (+7.3 ps) is now the thinnest margin of the design. Each
level's own sign-off reads more (+11.2 ps in the engine, +9.2 ps at the
top), as flat timing reads a path inside a placed engine a few picoseconds
worse, which the ECO stage's margin of 5 ps allows for. The check prints no
path, so the path behind +7.3 ps was not read.
