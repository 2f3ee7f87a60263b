.. ---------------------------------------------------------------------------
.. design_review.rst - design review result of Skink-TXS
.. ---------------------------------------------------------------------------

==========================
Skink-TXS design review
==========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. Rows 1
to 11 are the faults of the first review. Rows 12 to 17 are the cases of a
second review of the revised plan, all found by reading, and each held. Rows
18 to 28 are the findings of an independent review of the specification's
later changes, by a reader who had only the requirements and the
specification. The fixes are those of the specification, and section
numbers refer to it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 38 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1. Backlog banks chosen by class. With all traffic in class 0 the
       dequeues hold bank 0 every cycle, so enqueues to other class-0 queues
       wait and offers fall to 0.75 a cycle or the west stream stops.
     - high
     - Bank = slot[1:0], word = {class[1], slot[7:2]}, and the intake sends
       the oldest buffered enqueue whose bank is free, in order within a
       queue. The per-grant dequeue of that fix is replaced by one SETTLE
       per visit and an aged enqueue goes before fetches, because dequeues
       at one a cycle could still lock enqueues out of a bank (row 14).
     - bench run test=review_load (one class only, enqueues and
       nominations per cycle)
   * - 2. An 18-bit backlog count overflows after four full descriptors, and
       holding the fifth stops the west stream for every engine.
     - high
     - One copy of destination and sublinks and two 25-bit counts a word. An
       enqueue past the count is refused and retried while other queues pass
       it, after a settle of its own queue (row 25).
     - bench run test=limits (a queue at its 25-bit count while other
       queues keep their rate)
   * - 3. Committed in-order nominations deadlock. Engine 0's head is class 0
       on a sublink without class-0 credit, class-2 entries behind it wait,
       the buffer fills, and credit that depends on class-2 traffic never
       returns.
     - high
     - Offers are not commitments. The matching stage and the arbiters
       choose among the four current offers with credit, a refused offer
       leaves nothing at the top, and every outcome returns 4 cycles after
       its offer.
     - bench run test=review_load (a class starved of credit beside one at
       full rate), deadlock watchdog in every bench run
   * - 4. Engines that choose sublinks independently collide, and grants
       stay near 2.6 a cycle.
     - high
     - Each engine names its preferred sublink first (``SUBLINK_PREF``, reset
       to the engine's index). The matching stage of row 17 is added,
       because preferences alone still leave a sublink idle when allowed
       sets differ.
     - bench run test=workload (grants_per_kcycle at 4,000)
   * - 5. A token check on the head alone lets ineligible destinations stall
       a class. With 63 marked queues ahead of one unmarked queue, waiting
       stops the engine and rotating costs a cycle per queue passed.
     - high
     - An ineligible head is parked (off its ring, parked bit set) and is
       relinked when a rate op finds its slot eligible. Parked slots are
       revisited ahead of the normal scan.
     - bench run test=review_load (63 of 64 destinations rate-limited
       beside one at full rate)
   * - 6. One congested destination overloads one rate lane. With all marks
       to one engine on one slot at one per two cycles the lane needs 1.14
       ops a cycle with spread debits and 1.64 with even slots.
     - high
     - The worst lane is budgeted. The marked slot's debits merge while
       they wait, and with the revisit scanner of row 23 the lane needs
       0.950 (section 6.2).
     - bench run test=review_load (marks to one slot at one per two cycles,
       ``REVISIT_MAX``)
   * - 7. Back-to-back ops on one slot cannot be forwarded across a
       two-stage update. A mark at edge 5 and a debit at edge 6 on one slot
       leave the debit reading the old word.
     - high
     - One update stage. The update register forwards into its own input,
       and the write register into the update stage and the read word
       register, covering ops one, two and three cycles apart (section 5.4).
       The refill product is formed with the read word, and a forwarded
       word takes a shift of its rate (section 5.5).
     - rate unit tests (mark and debit one, two and three cycles apart),
       bench run test=review_rate (marks meeting debits of the same slot,
       against the model), placed timing of the rate lane's update stage at
       the slow corner (+61.1 ps, engine sign-off 3 in runs/)
   * - 8. Two next-pointer writes meet on one active-list macro. A rotation
       writes next[T] = H while an activation of the same class writes
       next[H] = S.
     - medium
     - The linked lists and their pending-link buffer are replaced by rings
       of slot numbers (row 16), which have no next pointers. Pushes to one
       macro wait in a pending-push buffer that writes one byte a cycle and
       keeps the order of each class.
     - bench run test=review_rate (rotation beside activation in one class
       and in both classes of one ring macro)
   * - 9. Timed recovery measured from the single timestamp never fires,
       because every slot is revisited within 900 cycles and each op
       restarts the timestamp.
     - medium
     - A global recovery-period counter and a per-slot epoch field. The
       period is 1,024 cycles at least, longer than the 896-cycle revisit,
       so no step is lost (section 6.1).
     - bench run test=review_rate (recovery after a single mark while the
       destination keeps sending)
   * - 10. A core reset alone puts the credit counters out of step with the
       link. Returns made during the reset are lost, or the counters
       restart at the limit while the link still holds flits.
     - medium
     - Counters restart at 0, ``credit_ready`` tells the link when returns are
       taken, and the link then returns its free buffer space. Counters
       saturate at ``CREDIT_LIMIT`` with a sticky error.
     - bench run test=review_rate (core reset in traffic), bench run
       test=resets (core reset alone in mid-traffic), credit check of every
       grant in every bench run
   * - 11. Cross-level clock skew had no latency budget. East port
       registers, engine registers that talk to them and the engines' own
       trees must line up within 100 ps (80 ps in an engine).
     - medium
     - About 200 ps of insertion in an engine at the slow corner, the top
       tree balanced to the engines' clock pins, and port registers within
       30 ps of the mean (section 12.2).
     - skew scripts after clock tree synthesis at both levels and flat
       (own checks, second run, in runs/: 30.3 ps in an engine, 53.2 ps
       across the hierarchy at SS)
   * - 12. A class head whose allowed sublinks have no credit blocks its
       class, and its class keeps the turn while it rotates.
     - high
     - A head with none of its sublinks available goes to the tail of its
       ring in the background while other sublinks of its class are
       available, and never holds the turn (row 21).
     - bench run test=cases (a class head whose only allowed sublink has no
       credit)
   * - 13. The rate lane is oversubscribed at one mark per cycle with
       unmerged debits.
     - high
     - Marks for one slot merge in the mark buffer, and debits go before
       marks when 6 or more wait. A debit that has waited 8 cycles also goes
       before marks, because a slot marked every cycle never fills the
       buffer and would never see its debits. The scheduler makes no new
       offer while a lane holds 4 or more debit entries (``debit_hold``).
       The worst lane is re-derived at one mark per cycle in section 6.2.
     - bench run test=cases (marks at one per cycle to a destination granted
       every cycle), bench run test=backpressure (marks at one per cycle to
       one lane)
   * - 14. Dequeues lock enqueues out of a backlog bank. A slot granted
       every cycle takes its bank every cycle, and enqueues to other slots
       of that bank never go in.
     - high
     - Backlog is changed once per visit by a SETTLE with the granted total,
       and an enqueue that has waited 8 cycles goes before fetches.
     - bench run test=cases (an enqueue to a bank whose only active slot is
       granted every cycle)
   * - 15. Small grants starve a four-flit offer of credit. One-flit grants
       take each flit as it returns, so a 256-byte offer never finds 4.
     - medium
     - A sublink has credit when its class holds at least 4 flits, whatever
       the offer's size, in the arbiters, the matching stage and
       ``sublink_avail``. An engine refused for credit has 4 flits kept for
       it in the matching stage until it returns, so that four-flit grants
       of another engine cannot starve it while the link returns one flit a
       cycle. The stated arbitration serves whichever backlogged head meets
       the returning credit, so a queue that shares its engine with 16
       others is served throughout but can miss the bench's drain window of
       10,000 cycles (seed 39 of seeds 20 to 59, 0.70 of an equal share;
       seeds 56 and 57 from random register start values, and seed 8 in
       sign-off's gate-level runs). The specification states this service
       and a drain
       bound for a queue alone on its sublink (sections 2.3 and 3.6). The
       row stays open.
     - bench run test=cases (small grants beside a four-flit offer with
       one-flit returns, longest wait 1,112 cycles, and the drain bound once
       alone); sublink matching unit test; the cases run at seeds 20 to 59
       (run record "Scheduler repair, second round")
   * - 16. Linked active lists cannot supply a new queue every cycle,
       because each new head needs a next-pointer read of the one before.
     - high
     - Per-class rings of slot numbers, read 8 slots a word into a head
       prefetch. This replaces the linked lists and pending-link buffer of
       row 8.
     - bench run test=cases (one new queue per cycle over one-record
       queues), bench run test=workload
   * - 17. Engines choosing sublinks independently leave a sublink idle.
       Engine 0 may use sublinks 0 and 1, engine 1 only sublink 0, both
       name sublink 0 and sublink 1 stays idle.
     - high
     - A matching stage between the offer registers and the arbiters
       assigns offers fewest usable sublinks first, each to its named
       sublink or the next free one of its mask, with the refusal priority
       of row 22. Outcomes return after 4 cycles. This extends the fix of
       row 4.
     - bench run test=cases (two engines whose allowed sublinks collide)
   * - 18. One backlogged queue per engine. A queue went back to its ring
       only after its settle, which waits for every outcome, so it took 4
       offers in 18 cycles, and four engines with one backlogged
       destination each gave 0.89 grants a cycle, not 4.
     - high
     - A visit goes on past four offers while no other queue of its class is
       ready, and past its class's turn while no other class is ready, so a
       lone queue is offered every cycle. A long visit settles every 64
       outcomes and goes on (section 3.6).
     - engine unit test "one queue alone" (1,000 offers a kcycle), bench run
       test=review_load (one destination alone at full rate)
   * - 19. A descriptor stream to one queue. An enqueue was not sent while an
       older one of its queue was in flight, so one queue took 0.33
       descriptors a cycle at the west port.
     - high
     - Enqueues of one queue go to their bank back to back, and the bank's
       forwarding keeps their order. An enqueue behind a refused one of the
       same queue is refused too, so both retry in order. An enqueue of the
       queue that a settle or fetch names rides along in that op (sections
       3.2 and 3.3).
     - engine unit tests "one queue, 1024-byte records" and "one queue,
       64-byte records" (one descriptor a cycle with the top's credit loop),
       bench run test=limits
   * - 20. Bank load and 8 enqueue credits. A short descriptor to an empty
       queue costs an ENQ, a FETCH and a SETTLE, and the 7-cycle credit loop
       with 8 credits had one cycle of slack, so evenly spread traffic
       reached 0.87 to 0.89 descriptors a cycle.
     - high
     - 12 enqueue credits and a 12-entry intake buffer, which leave 5 cycles
       for bank waits. The bank budget is stated: a bank does one op a
       cycle, and with every slot in use in one bank an engine takes 725
       enqueues a kcycle in the first 1,500 cycles of the stream into an
       idle engine, a bank limit (section 3.3). Three attempts that
       carry more enqueues in fetches and settles reached at most 775 and
       are not merged, so the limit stands against the requirement of one
       enqueue a cycle and the row stays open.
     - engine unit tests "random slots" (995 to 1,000 enqueues a kcycle
       with the top's credit loop) and "every slot in bank 0" (725), bench run
       test=workload, own check one-bank (fails at 726 to 728 in the same
       window)
   * - 21. Deficit and turn under blocked heads. A visit with no offer kept
       its deficit while each turn added the quantum, so a 9,000-cycle
       credit outage built about 2 MB of deficit and class 1 then starved
       class 0. With 255 blocked queues and one healthy one, the healthy one
       got one visit in 256 turns.
     - high
     - The deficit is capped at the quantum, the quantum is added only when
       an offer spends the deficit, and refunds saturate. Heads that cannot
       offer are parked or rotated in the background and never hold the
       turn (section 3.6).
     - engine unit test "class 1 outage" (longest gap between class-0
       offers 9 cycles after a 10,000-cycle outage), bench run
       test=review_load (a class starved of credit beside one at full
       rate), bench run test=cases (a class head without credit)
   * - 22. Fewest-first matching starves a wider mask. With engine 0 on
       sublink {0}, engine 1 on {1} and engine 2 on {0,1}, engine 2 is
       refused in every cycle.
     - medium
     - Each engine counts its refusals, and after 4 it goes ahead of all
       others until it is matched. Among several such engines, fewest
       usable sublinks go first, then the rotating order. The wider mask is
       matched at least once in every 5 cycles in that case (sections 2.3
       and 6.3).
     - sublink matching unit test, bench run test=cases (two engines whose
       allowed sublinks collide)
   * - 23. Marks at one a cycle to different slots of one lane do not merge,
       and overdue revisits took 1/7 of the lane. The lane took 0.857 marks
       a cycle, the mark credits ran dry after about 56 cycles, and the
       in-order south stream stalled for every engine.
     - medium
     - Fixed within what one op a cycle allows. The scanner steps over a
       word touched in the current or the previous 128-cycle window at no
       cost, and a revisit is overdue after 4 busy cycles, which keeps the
       896-cycle bound (section 6.1). Marks that touch every word of the
       lane in 129 cycles are taken one a cycle with no credit shortfall.
       When some words are never marked, each lost cycle is a revisit that
       they need (0.953 marks a cycle with 8 words never marked).
     - rate unit tests "marks every cycle, all words", "marks every cycle,
       words left out", "revisit bound after an old skip" and "revisit bound
       under budget", white-box test tests/revisit, bench run
       test=backpressure (marks at one per cycle to one lane)
   * - 24. One ``mark_credit`` bit, but up to 3 mark entries freed in a
       cycle.
     - medium
     - Already handled. The engine counts the mark credits that it owes and
       returns them one a cycle (section 3.5).
     - rate unit test "random, hot slots", credit count check in every
       engine unit test
   * - 25. Retries of a refused enqueue. A refused entry aged again every 8
       cycles, so 8 entries on 8 full queues of bank 0 retried at aged
       priority in 8 of every 11 of the bank's cycles.
     - low
     - A refused entry is held until a settle of its own queue and then
       retries, so a full queue takes no bank cycles with retries. A long
       visit settles every 64 outcomes, so a refused record goes in at most
       72 cycles after its queue has room when its visit offers every cycle
       and nothing else uses its bank (section 3.2).
     - engine unit tests "full queue" and "queue kept at its limit", bench
       runs test=limits and test=backpressure
   * - 26. The matching stage sees credit one grant late. With sublink 0 at
       4 flits, offer B, matched in the cycle after offer A, still sees 4.
       Both go to sublink 0, and B is refused while sublink 1 idles.
     - low
     - Partly fixed. A sublink that is granting to a class in the cycle
       keeps that class usable only with 8 flits or more, a conservative
       hint. The exact form, which subtracts the flits of the grants being
       made, did not fit the period (section 6.3).
     - sublink matching unit test, bench run test=workload
       (grants_per_kcycle)
   * - 27. ``CREDIT_LIMIT`` written below 4 leaves the class never granted
       again.
     - low
     - A write below 4 is stored as 4 and reads back 4 (section 2.4).
     - top-level unit test (limits of 0 and 1 read back 4), bench run
       test=limits
   * - 28. The reason for the 11-cycle mark bound. Parked revisits ranked
       above marks with a park buffer of 4, so with an overdue revisit the
       new rate came at edge 12, and aged debits could go first too.
     - low
     - Parked revisits rank below marks. No contention is defined as no
       other op waiting in the mark's lane and no overdue revisit, and the
       count is then 7 edges, as measured on an idle block (section 5.2).
     - white-box test tests/mark_to_rate, rate unit tests "mark to update
       in 3 edges" and "mark ahead of parked requests"

Rows A1 to A4 are the findings of a review of the area recovery of release
1.1, by a reader who had the requirements, the plan and release 1.0 and
read only. The fixes are those of the specification's sections 7.1 and 7.2,
the integration notes and the flow.

.. list-table::
   :header-rows: 1
   :widths: 30 8 38 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - A1. An area goal alone buys the die nothing. Copies step by 129.6 um
       in x and 32.4 um in y, so a 2:1 top of 83,000 um2 takes release
       1.0's slot of 518.4 x 226.8 um.
     - high
     - Goals set in slot steps: top at most 194.4 um high and 2.2 times as
       wide, 83,200 um2 and engines 13,600 um2 at most, beside the locked
       goals. The top of release 1.1 is 388.8 x 194.4 um, three column
       steps by six rows (section 7.2); the integration notes state the
       copy steps as the assumed die bump field.
     - sign-off goals on die_area_um2, die_height_um and width over height;
       own floorplan check outline/height, outline/aspect and
       outline/die_slot, seen to fail on release 1.0's outline (make
       check-floorplan-bad)
   * - A2. Raising the engine's utilization departs from the requirements'
       52%.
     - medium
     - 52% was the starting utilization, which release 1.0 kept. Release
       1.1 raises it to 72% at the floorplan (76% final) as area recovery,
       derived in section 7.1 from the measured cells and the trial
       outlines; the own floorplan check's band follows (70 to 82%).
     - run record "Area recovery, outline trials": overflow and placed
       timing at SS of trials from 63% to 89%; own floorplan check
       utilization
   * - A3. Chains reordered across chains after the tree change their
       lengths, and the shift check and the shipped scan order fall
       behind.
     - medium
     - Each chain is ordered again within itself by clock leaf in the
       clock stage, keeping its registers, length and last register, and
       the same stage writes the scan order of the hand-off.
     - own floorplan check scan/chains and scan/order_file on the final
       DEF (seen to fail on a scan order less one register); own check
       scan-shift-engine and scan-shift-top through every chain of the
       final netlists
   * - A4. A missed goal or moved figures break the verdict: a pending
       die_area_um2 row gives SIGNOFF OPEN, and the record check fails once
       the main figures move more than 2% from runs/signoff.csv.
     - medium
     - Every goal is met, so none stands pending. Sign-off ran with
       --record on the final layouts and runs/signoff.csv was committed
       with them.
     - sign-off runs with --record of both levels (runs table)

Rows B1 to B5 are the findings of a review of the changes of release 1.2:
the spare cells, the metal-only ECO stage, the top's clock branch and flat
timing. The fixes are those of the specification's sections 7, 10, 11 and
12 and of the flow.

.. list-table::
   :header-rows: 1
   :widths: 30 8 38 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - B1. Spare flops off the chains fail the scan count. The floorplan
       and scan check counts every cell with SI and SE as a scan flop, and
       stitching stops when its chains hold fewer registers than the level
       has.
     - high
     - Spares are created after the chains are stitched. Stitching, the
       floorplan and scan check and the shift simulation leave ``spare_*``
       out by name, and the specification gives the reason (section 11.4).
       No other flop may stay off the chains. A spare on a chain fails the
       check's verdict ``scan/spares_off``, which was seen to fail on the
       bad top.
     - floorplan and scan check and shift simulation through every chain,
       on the final layouts with spares; make check-floorplan-bad
   * - B2. Spares in the east strip are pushed out of its region, because
       the placer and the legalizer push every cell that is not a member
       out. The grant loop's registers are then left without two groups
       within reach.
     - medium
     - Spares in the strip join its region when they are created (section
       11.5). The spare table's generator checks the reach from every
       register of the final layout, and it fails on the engine with its
       spares taken out (``spare-reach-bad``).
     - own check ``spare-reach`` on the final layouts of both levels (worst
       second group 17.6 um in the engine and 17.8 um at the top, layouts
       of scheduler sign-off 3; a pass after legalization adds groups for a
       register moved out of reach, and added none there)
   * - B3. Pins and chains move when the top is synthesized again, because
       its pins followed the cell positions after the first placement. The
       die is laid out to those pins.
     - high
     - Both levels place every signal pin as a fixed shape from release
       1.1's pin tables (section 7.3). The chains keep their number and
       balance, not their membership, and each layout writes its own scan
       order (section 10).
     - pin tables written again from the trial layouts of run record
       "Spares trial 1", equal to release 1.1's row for row (183 engine and
       296 top signal pins); own floorplan check ``pins/table``, seen to
       fail on a pin moved along its edge (make check-floorplan-bad)
   * - B4. A hold margin over the whole top cannot lift the flat hold at the
       inputs. Flat timing counts an input from a register in an engine,
       and on release 1.1 read ``scan_in[0]`` at +0.7 ps at FF on
       sign-off's extraction. A 10 ps margin cost 57 ps of setup in trial
       T4 of run record "Area recovery, outline trials", and sign-off's
       extraction exists only after the top's sign-off run.
     - medium
     - The top's constraints give every ``core_clk`` input a minimum delay
       of -10 ps, so that hold repair works on the input paths alone
       (section 12.1). Flat timing of record reads sign-off's extraction
       and runs after both levels' sign-off runs (section 12.3).
     - own check ``flat-timing`` on sign-off's extraction in ``make
       signoff``, with the thinnest hold at FF at +5 ps or more, or its
       cause recorded (+7.8 ps on scheduler layout 3, scheduler sign-off
       3)
   * - B5. Release 1.1's exact figures taken as caps fail on honest rises. A
       rebuilt tree, hold buffers on the inputs and a top synthesized again
       each add instances and power, and trials T4 to T5 of run record
       "Area recovery, outline trials" moved the top by about 900
       instances.
     - medium
     - Instances are bounded by the own check's ceiling of 204,000 with
       the spares in, and power by the drop shares of the levels. The
       release's run record gives each rise by class and cause.
     - own check ``cell_mix``, which fails at 221,863 placed instances on
       scheduler layout 3 (4,966 of them spares and ties), listed in the
       pending list; sign-off's ir group at both levels (engine 0.77%, top
       1.45% at most, scheduler sign-off 3)
