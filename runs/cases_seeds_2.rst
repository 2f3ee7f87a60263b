.. ---------------------------------------------------------------------------
.. cases_seeds_2.rst - share of the four-flit queue in the cases run
.. ---------------------------------------------------------------------------

========================================
Cases run, share of the four-flit queue
========================================

The small-grant case of the bench's ``test=cases`` run
(``+apb_load_period_ns=2.5``) was measured again at seeds 34 and 45, where it
fails, beside seeds 8, 23 and 57 and all of seeds 20 to 59, on the RTL of
commit ``ac2ce72`` (as frozen at ``d28fc72``). Each seed ran directly in
Verilator on a copy of the bench, kept in the build folder, with probes on
engine 0's scheduler, the matching stage and the credit counter of sublink
0, class 0. The probed runs gave the drain times and longest waits of the
first record (mean 7,899 cycles, longest wait 1,396), so the probes left the
runs as they were.

In the case, 16 queues of engine 0 take a 64-byte record a cycle between
them, while engine 0's four-flit queue (slot 100) and one queue of engine 1
start with 64 records of 256 bytes each, all on sublink 0 only. The link
returns one flit a cycle from a buffer of 8 flits. The window closes when
both four-flit queues are empty or after 10,000 cycles.

The table gives, per 1,000 cycles of the window, engine 0's grants, the equal
share of its 17 queues, the four-flit queue's grants and the lowest and
highest of its 16 peers. Every grant carried 256 bytes, so bytes are 256
times the grants (1,434 a kcycle at seed 34 against an equal share of
1,853).

=====  ======  ========  =====  =====  ========  ==========  ========  =======
Seed   Window  Engine 0  Equal  Four-  Share of  Peers,      Longest   Count
       cycles  grants    share  flit   engine 0  lowest to   wait      of 4 or
                                queue  grants    highest     (cycles)  more
=====  ======  ========  =====  =====  ========  ==========  ========  =======
8      6,741   121.1     7.12   8.75   7.23%     5.04-11.57  1,061     50.7%
23     9,901   123.3     7.25   5.96   4.83%     5.86-9.09   876       48.9%
34     9,999   123.1     7.24   5.60   4.55%     5.60-9.50   1,102     48.5%
45     9,999   123.8     7.28   5.20   4.20%     6.00-8.50   1,304     49.0%
57     4,804   116.6     6.86   12.28  10.54%    3.54-8.74   654       51.7%
=====  ======  ========  =====  =====  ========  ==========  ========  =======

Over seeds 20 to 59 the four-flit queue got on average 1.08 times the mean of
its peers (0.70 at seed 45 to 1.88 at seed 57), and its rank among the 17
queues averaged 10.6, where 9 is the middle. At seeds 34 and 45 it was the
least served of the 17. The peers spread as widely, down to 0.46 of their
mean (3.22 grants a kcycle at seed 39), and their own longest waits reached
2,482 cycles, 6 of 640 over 2,000. The offers of the four-flit queue at the
matching stage of the failing seeds are counted below.

==============================================  ============  ============
Offers of the four-flit queue                   Seed 34       Seed 45
==============================================  ============  ============
at the matching stage                           268           261
with a count of 4 flits or more                 125           102
meeting 4 flits kept for engine 1               61            27
meeting a grant in the cycle with 4 to 7 flits  36            33
matched and granted                             56            52
visits, granted of all                          30 of 75      27 of 75
visits of a peer, mean                          39.6 of 84.5  39.8 of 85.1
==============================================  ============  ============

The one-flit stream brings 64 bytes a cycle, about twice what sublink 0
carries with its flits returned one at a time (about 123 grants of 256 bytes
a kcycle). So the 16 peers stay backlogged and offer 256 bytes like the
four-flit queue, and engine 0's class 0 ring holds 17 alike queues. The
count of sublink 0, class 0 is below 4 flits in about half the cycles, while
sublinks 1 to 3 of class 0 have credit. By the rule of the specification's
section 3.6 (Scheduler), a head none of whose sublinks is available goes to
the tail of its ring while other sublinks of its class are available, so the
heads turn over one a cycle (4,474 moves at seed 34). When the credit
returns, the head of that moment gets the visit and its grants. The visit
after it starts on the engine's copy of ``sublink_avail``, two cycles late
(section 2.4), finds the credit spent and ends with nothing (765 of 1,427
visits at seed 34). Which queue is served is therefore set by its place among
the turning heads when the credit comes back, not by the ring's order, and a
queue's share scatters about the equal share from seed to seed.

The design gives what the specification states. The stated arbitration
treats every queue of the ring alike and bounds neither the wait nor the
drain time of one of them while the others are fed faster than their sublink
serves them. The window of 10,000 cycles is 1.2 times the drain time at the
equal share (about 8,300 cycles for 60 grants at 123 a kcycle), so the case
fails when the four-flit queue draws less than about 0.83 of the equal share.

The matching stage also keeps 4 flits of a sublink and class for an engine
whose offer was refused for credit there, in ``txs_sublink_match.sv``
(``waiting``, ``holder_valid``, ``holder``): another engine's offer is usable
there only while ``spare`` is set, with 8 flits or more and no grant in the
cycle. This is the fix of design review row 15, and neither section 2.3 of
the specification nor section 5 (Requests that meet) of the Skink-TXS
interface document states it. At seed 34, 706 of engine 0's 4,834 offers met
credit kept for engine 1, in the first 2,500 cycles or so, while engine 1's
queue was backlogged. The rule takes that credit from engine
0 as a whole, about 123 grants a kcycle against 132 in a copy of the RTL
without it, and not from the four-flit queue in particular. In that copy
engine 1's queue got 3.3 grants in 10,000 cycles on average, and all 40 seeds
failed.

What the stated arbitration does bound is the drain once the stream stops.
The queue is served at the latest when it is alone on its sublink, and alone
it takes a grant at least every 32 cycles, 17 for credit and 15 for its next
visit. A grant leaves at worst fewer than 4 flits, the link frees each flit
within 6 cycles of its grant and returns one a cycle, so 4 flits are at the
pins within 10 cycles, and an offer is granted 7 cycles after the return's
pin register (section 5.3). A lone queue's visit ends when its sublink is not
available, and the next starts after the last outcome (4 cycles, section
2.3), the settle in its bank (push at R+3, section 5.4) and the push-to-offer
path (7 cycles, section 5.6). With one more grant for a short last offer, the
bound is 32 cycles times (ceil(bytes / 256) + 1).

A new check in the bench's small-grant case stops the one-flit stream after
the window, waits until the four-flit queue of engine 0 is empty or alone on
sublink 0, and checks its drain from then against this bound. The old checks
stand as they were, judged on the state at the end of the window. The new
check gave the following results.

========================================  ===================================
Run                                       Result
========================================  ===================================
seeds 8 and 20 to 59                      pass, the queue empty before the
                                          stop or, at seeds 34 and 45, 847
                                          and 1,854 cycles after it while
                                          still shared
64 records added once alone (bench copy,  795 cycles against 1,952, longest
seeds 8, 34, 45 and 57)                   gap between grants 26 cycles
settle of slot 100 not pushed (RTL copy,  fail, 2,049 cycles against 2,048,
seeds 8 and 34)                           before the bench's 6,000-cycle
                                          progress watchdog
========================================  ===================================

The old check still fails at seeds 34 and 45 (38 of 40 pass), and the miss
stays in the pending list. Not measured: the effect of the engine's quanta
or of another link model on the spread. Engine 1's four-flit queue drained at
every seed and is not covered by the new bound.
