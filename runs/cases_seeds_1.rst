.. ---------------------------------------------------------------------------
.. cases_seeds_1.rst - the cases run of the bench at 40 further seeds
.. ---------------------------------------------------------------------------

=========================
Cases run, 40 more seeds
=========================

The bench's ``test=cases`` run (``+apb_load_period_ns=2.5``) was run at seeds
20 to 59 on commit ``ec5e321`` (the RTL as frozen at ``d28fc72``, the bench as
last changed at ``9d196e6``), in Verilator, with the bench that ``tb/run.sh``
builds, run directly with each seed. 38 ended in BENCH PASS and 2 in BENCH FAIL,
both on the same check:

    BENCH FAIL: 1 errors in test cases, first: four-flit offers starved beside one-flit grants

The case is that of design review row 15: sixteen one-record queues of engine
0 on sublink 0 take one-flit grants from an enqueue a cycle, while a queue of
engine 0 (slot 100) and one of engine 1 each hold 64 records of 256 bytes (four
flits) on the same sublink, and the link returns one flit at a time from a
buffer of 8 flits. The bench fails the case if either four-flit queue still
holds a record 10,000 cycles after the window opens, and separately if the
longest time between two four-flit grants is over 2,000 cycles.

=========  ============  ============  ====================  =============
Seed       Drain cycles  Longest wait  Engine 0 four-flit    Verdict
                         (cycles)      grants in the window
=========  ============  ============  ====================  =============
34         10,000 (cut)  1,102         56                    FAIL
45         10,000 (cut)  1,304         52                    FAIL
23         9,902         876           59                    PASS
57         4,805         654           59                    PASS
all 40     mean 7,899    max 1,396     59 or 60 if drained   38 PASS
=========  ============  ============  ====================  =============

A queue that drained shows 59 or 60 grants in the window, the rest having
been granted before it opened, so about 4 and 8 records of engine 0's
four-flit queue were left at seeds 34 and 45.

At both failing seeds the four-flit queue of engine 0 was served all through
the window: its longest wait, 1,102 and 1,304 cycles, is within the bench's
bound of 2,000, and the queue of engine 1 drained at every seed. What fails is
the drain time, which spreads from 4,805 to over 10,000 cycles with the seed,
as engine 0 shares its credit-limited sublink among 17 queues of one class.
Neither the requirements nor the specification give a drain time for this
case, so the 10,000-cycle bound is the bench's own and was not changed; the
check stays in and the miss is listed in the README. Not measured here: how
the drain time would change with the engine's quanta or with a longer run.
