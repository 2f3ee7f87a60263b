# Skink-TXS

Skink-TXS is the transmit traffic-class scheduler of one scale-up port. Descriptors from the DMA engines add bytes
to per-destination, per-class queues, congestion marks from the receive path cut the rate of a destination, and
four sublink arbiters grant the queued bytes to the link layer, one grant per sublink per cycle, as sublink credit
allows. It is built on ASAP7 at 900 MHz in two levels: the top level `txs_top` and the engine partition
`txs_engine`, hardened once and placed four times. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

![Top level with its four engines: placed cells, the longest signal nets and a frame round each spare group (scheduler layout 5)](doc/txs_top.png)

## Status

Release 1.0 is commit `6faf3e3`. From a clean clone of it, `make signoff` gave SIGNOFF PASS at both levels with
the locked goals, `make views` built and read back every view, and `signoff run --release` gave SIGNOFF PASS at
both levels (`runs/release_1_0.rst`). To rebuild it, clone the repository at `6faf3e3` beside the locked limits
and run `make signoff` and `make views` there; the locked limits, bench and model are those it was signed off
with. That rebuild was not run again after release 1.0.

Release 1.1, area recovery, is commit `3ebea28`. From a clean clone of it, `make signoff` gave SIGNOFF PASS at
both levels with the new goals, `make views` built and read back every view, and `signoff run --release` gave
SIGNOFF PASS at both levels (`runs/release_1_1.rst`). Its layouts are an engine of 75.6 x 160.38 um and a top
of 388.8 x 194.4 um, which takes a die slot of three bump columns by six rows against release 1.0's four by seven.
They equal by sha256 those of the whole sign-off runs with `--record` ("area sign-off 1" in `runs/README.rst`),
whose figures `runs/signoff.csv` holds and against which both runs of the clean clone compared their own. Of the
project's own checks 10 of 11 pass, as in release 1.0. The commits after it up to `9f4dcfc` changed records,
documents and a probe script only.

Release 1.2, spare cells and metal-only changes, is commit `ece5e7d`. From a clean clone of it, `make signoff` gave
SIGNOFF PASS at both levels, `make views` built and read back every view, and `signoff run --release` gave SIGNOFF
PASS at both levels (`runs/release_1_2.rst`). It adds spare cells to both levels and a metal-only ECO stage, places
every pin from release 1.1's pin tables, builds the top's tree with the grant loop's branch balanced, and times flat
on sign-off's extraction (`runs/spares_trial_1.rst`, `runs/eco_trial_1.rst`). Its layouts equal by sha256 those of
the sign-off runs with `--record` ("spares sign-off 1"), whose figures `runs/signoff.csv` holds. Of the project's
own checks 12 of 13 pass, one-bank failing as listed. The metal-only stage's trial passed sign-off's logic and timing
groups at both levels on those layouts. Later commits change records and documents, and remove two procedures
that no script calls, after which both levels rebuild equal by sha256 to the release's layouts.

The present design is commit `e039d3d`, with the scheduler of the specification, section 3.6. Of both levels
laid out from it ("scheduler layout 5"), the engine gave SIGNOFF PASS in its sign-off run with `--record` ("scheduler
sign-off 5"), 28 checks. The top's run gave SIGNOFF FAIL on its control mutants alone, 9 of 20 caught against 14,
while its 28 other checks passed, its levels check reading the engine's run; that item is now listed in
`signoff/pending` (`txs_top:mutants:control`), so the top is open and not signed off. Of the project's own checks 10 of
13 pass on the same layouts, one-bank, cell-mix and spare-reach failing as listed. The design is not a release, since
no clean clone of it has run `make signoff` or `signoff run --release`. A probe bench that takes the case of 24
rate-held queues on all four engines at once still finds engines pausing for up to 22 cycles (see the open items).
The run table `runs/README.rst` lists the runs that led to it.

Releases 1.0 to 1.2 are rebuilt from their commits (`6faf3e3`, `3ebea28`, `ece5e7d`) in the same way: clone the
repository at the commit beside the locked limits, and run `make signoff` and `make views` there. The lock holds
every RTL file but the engine's scheduling files, and those locked files equal the three releases' own. Those
rebuilds were not run again after each release. The metal-only ECO stage and its trial (`eco/inverter_pair_trial`,
`signoff/txs_*_eco.toml`) ran on release 1.2's layouts at `ece5e7d`; they stay in the tree, outside `make signoff`
and CI, and were not run on the repaired layouts.

No release is signed off at the items of the project's own list in `signoff/pending`, which the sign-off command does
not judge. The own check of one enqueue a cycle into one backlog bank fails at 726 to 728 a kcycle against 1,000,
measured in the first 1,500 cycles of the stream into an idle engine, the bench's small-grant case fails its drain
window or its wait bound at two of 40 seeds, the block's 240,123 placed instances exceed the own check's ceiling of
204,000, and six registers of the engine lie up to 20.2 um from their second spare group against 20 um.
`make signoff` exits non-zero from the first.

The RTL was frozen at commit `d28fc72` (`runs/rtl_freeze.rst`) and has changed since only in the engine's
scheduler. Each figure below comes from scheduler sign-off 5 and the own checks on the same layouts, unless its row
names another run recorded in `runs/`, and `runs/signoff.csv` holds the record runs' figures.

The following table gives each target of the requirements against what was measured.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, hold at FF, engine | >= 0 | +17.1 / +6.3 ps | scheduler sign-off 5 |
| Setup at SS, hold at FF, top (engines by their views) | >= 0 | +32.3 / +9.7 ps | scheduler sign-off 5 |
| Setup and hold, flat, func, SS (sign-off's extraction) | >= 0 | +21.8 / +21.5 ps | own checks |
| Setup and hold, flat, func, FF (sign-off's extraction) | >= 0 | +147.1 / +6.3 ps | own checks |
| Setup and hold, flat, shift, SS / FF (sign-off's extraction) | >= 0 | +782.4 / +6.3 ps | own checks |
| Setup and hold, flat, router's SPEF, func SS / FF | >= 0 | +9.0 / +7.2 ps | own checks |
| Clock skew within an engine | <= 80 ps | 30.7 ps (SS), 22.3 ps (FF) | own checks |
| Clock skew across the hierarchy | <= 100 ps (aim 50 at SS) | 55.9 ps (SS), 54.7 ps (FF); 49.6 / 50.2 ps on the router's SPEF (aim missed on sign-off's extraction) | own checks |
| SLVT share of instances | <= 28% | engine 16.2%, top 22.0%, total 16.7% | own checks |
| Static IR drop, engine share | <= 1.0% | 0.87% VDD, 0.72% VSS | scheduler sign-off 5 |
| Static IR drop, top share | <= 1.5% | 1.46% VDD, 1.31% VSS, fed at 72 bumps | scheduler sign-off 5 |
| Outline, engine and top (locked goals) | <= 15,800 and 94,400 um2 | 12,125 and 75,583 um2 (75.600 x 160.380, 388.800 x 194.400 um) | scheduler sign-off 5 |
| Outline goals of the area recovery | engine <= 13,600 um2; top <= 83,200 um2, <= 194.4 um high, width <= 2.2 x height | 12,125 um2; 75,583 um2, 194.4 um high, width 2.0 x height; die slot 388.8 x 194.4 um | scheduler sign-off 1, own floorplan check |
| Pins where release 1.1 placed them | every signal pin | engine 183 of 183, top 296 of 296 | own floorplan check |
| Spare groups within reach of every register | two complete groups within 20 um | engine 18.7 / 20.2 um (six registers beyond 20 um, miss), top 15.6 / 16.7 um (nearest / second) | own checks |
| Mark to new rate in force | <= 11 cycles | 7 cycles | own checks |
| Revisit of every destination | <= 900 cycles | 879 cycles at 4,000 grants a kcycle, marks one per two cycles | own checks |
| Grants a kcycle, all engines backlogged | 4,000 | 4,000 | scheduler sign-off 5, bench workload |
| Enqueues and marks a kcycle | 1,000 each | 1,000 each | scheduler sign-off 5, bench workload |
| Enqueues a kcycle, every slot in one backlog bank | 1,000 | 726 to 728 with records of 64 to 320 bytes, in the first 1,500 cycles of the stream into an idle engine (miss; best attempt 765 to 775, not merged) | own checks; `runs/enqueue_bank_1.rst` |
| Granted nominations a kcycle, worst engine | 1,000 | 1,000 | scheduler sign-off 5, bench workload |
| Grants a kcycle, one deep class beside short records of another | about 1,000 | 1,000 in all three cases | scheduler sign-off 5, bench lanes |
| Grants a kcycle, a deep queue beside short queues of its class, and a fed deep queue | about 1,000, no idle cycle | 1,000 with no idle cycle in all three cases | scheduler sign-off 5, bench lanes |
| Bytes of a slot cut to RATE_MIN (8 bytes a cycle), kept at its class's turn end | 8 a cycle, bucket and offers in flight | 30,208 in 4,000 cycles (bound 35,072), at most 8,192 in 1,000 | scheduler sign-off 5, bench limits |
| Byte shares of backlogged classes, one queue a class | by quantum | 0.332 / 0.668 for quanta 4096 / 8192; 0.142, 0.143, 0.144 / 0.570 for 1024 x 3 / 4096 | scheduler sign-off 5, bench review_load |
| Credit return to grant, head waiting without credit | 7 cycles | 7 in 12 of 12 trials | scheduler sign-off 5, bench limits |
| Reserved tracks, padding, trunk layers | clean | clean at both levels | own checks |
| Placed instances, macros | about 102,000 (ceiling 204,000), 34 | 240,123 (5,070 spares and ties; ceiling missed), 34 | own checks, `scripts/instance_classes.py` |
| Engine cells, buffers and ties aside | planned 44,000, at most 66,000 | 49,966 | scheduler sign-off 5 |
| Coverage, lines / branches | >= 90% | engine 100% / 99.6%, top 99.9% / 99.3% | scheduler sign-off 5 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | engine 27 / 18, top 27 / 9 (control missed, listed) | scheduler sign-off 5 |
| Equivalence, final netlist to RTL | proved | engine 9,829 of 9,829 registers, top 1,806 of 1,806 registers | scheduler sign-off 5 |
| DRC, LVS | clean | clean at both levels | scheduler sign-off 5 |

The instance count is 2.4 times the estimate of the requirements and above the own check's ceiling of twice the
estimate. Each engine synthesizes to 50,100 cells against its estimate of 22,000 with the function at full size (four
classes, 34 macros), and places 55,036 instances at 88.5% of its rows. In release 1.1 its 43,928 placed instances held 9,018 scan registers, 673 hold buffers, about 1,900 repair buffers and
rebuilt cones, the clock tree and about 5,200 inverters behind a register's QN: the kit's scan register has only
QN, and neither the equivalence proof nor sign-off's equiv and rtl checks pair a register stored inverted (tried
on three registers, `runs/instances_1.rst`), so synthesis keeps each register's polarity.

## Scheduler

The specification, section 3.6, gives the scheduler's rules. The grant rate, the byte shares, the rate of a slot
kept at its turn end and the credit return are in the target table above. The bench's lanes run gives the following
figures on engines and classes that its seed picks (scheduler sign-off 5, seed 9).

| Case | Figure |
|---|---|
| A queue allowed only sublink 3 behind a deep queue of its class | at most 29 cycles between grants (bound 100) |
| Three deep queues of one class beside a rate-limited queue of that class, all four engines | 956 to 1,004 grants each in 3,000 cycles, at most 12 cycles between grants |
| A deep queue behind which a deep queue without credit on its only sublink is fetched | 997 grants a kcycle, longest pause 1 cycle |
| A deep queue beside one, four, eight and 24 deep queues of its class cut to RATE_MIN | 1,000 grants a kcycle, no pause |
| A deep queue beside a sublink-3 queue of its class with 8 flits there, freed 40 to 80 cycles after each grant | 937 grants a kcycle, longest pause 3 cycles (bound 7) |
| A deep queue beside eight sublink-3 queues with 128 flits there, freed 100 to 200 cycles after each grant | 618 grants a kcycle, longest pause 17 cycles, every queue drained (no rate is stated) |
| A kept front without credit beside another queue of its class | at most 50 cycles between the other queue's grants (bound 51) |
| A deep queue moved at its fourth offer among steady fetches of short queues | at most 15 cycles between grants (bound 25) |

The lanes run passes at seeds 20 to 59 too (`runs/lanes_seeds_2.rst`). With more deep queues in a class than its
buffer holds they take turns in ring order: in a probe of 8 and 20 deep queues of one class over 6,000 cycles
(scratch bench, `runs/scheduler_repair_5.rst`) the most and fewest grants of a queue were 756 and 748, and 312 and
284, against equal shares of 750 and 300. The engine unit test gives 1,000 offers a kcycle in every backlogged case
and a longest gap of 9 cycles between class-0 offers after a class-1 credit outage of 10,000 cycles. The engine
synthesizes to 50,100 cells, and the engine and the top with its engines draw 78.73 and 332.82 mW (scheduler
sign-off 5).

## Release 1.1 (area recovery)

Release 1.1 takes area back with the RTL, the bench and the model unchanged. A copy of the top steps over the die
by 129.6 um in x and 32.4 um in y, given a die bump field of one 32.4 um array (integration notes, section 1.1), so
the outlines were set in those steps (specification, sections 7.1 and 7.2) and judged at placement and global
routing (`runs/area_trials_1.rst`).

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Engine outline, area | 86.832 x 181.440 um, 15,755 um2 | 75.600 x 160.380 um, 12,125 um2 |
| Top outline, area | 433.728 x 217.080 um, 94,154 um2 | 388.800 x 194.400 um, 75,583 um2 |
| Die slot of a copy | 518.4 x 226.8 um (4 x 7 steps) | 388.8 x 194.4 um (3 x 6 steps) |
| Engine utilization, floorplan / final (own check) | 52% / 55.7% | 72.4% / 76.0% |
| Placed instances, top / engine / all | 16,967 / 44,801 / 196,171 | 18,302 / 43,928 / 194,014 |
| Hold buffers, engine (on scan hops) / top | 1,281 (461) / 733 | 673 (56) / 717 |
| Power, engine / top with engines | 77.03 / 325.31 mW | 76.82 / 324.64 mW |
| Setup SS / hold FF, engine | +35.9 / +11.2 ps | +36.6 / +8.8 ps |
| Setup SS / hold FF, top | +63.9 / +9.2 ps | +35.2 / +9.4 ps |
| Setup SS / hold FF, flat | +26.1 / +7.3 ps | +11.8 / +9.2 ps |
| Skew, hierarchy / engine (SS) | 39.6 / 26.9 ps | 76.1 / 31.0 ps |
| Drop, engine / top (VDD, VSS) | 0.86, 0.71% / 1.16, 1.18% | 0.79, 0.83% / 1.42, 1.28% |

What changed besides the outlines: the scan chains are ordered again by clock leaf after the tree, within each
chain, and the scan order of the hand-off is written there and checked against the final layout; the grant loop
(offer registers, sublink match, grant arbiters and their logic) is bound to the east strip, and its clock leaf
buffers are moved to it; the top's pins are placed again after the first placement; the bump array is 12 x 6;
the tables get M6 straps every 5.4 um; the top's hold is repaired to 10 ps before routing.

## Release 1.2 (spare cells and metal-only changes)

Release 1.2 keeps release 1.1's outlines and pins and adds what lets a later fix go in by metal only: groups of
spare cells at both levels (specification, section 11; tables `doc/spares_txs_engine.csv` and
`doc/spares_txs_top.csv`) and a scripted metal-only ECO stage with a sign-off configuration for each level
(integration notes, section 13). The following table compares release 1.2 with release 1.1. The layouts, their
trials and the full comparison are in `runs/spares_trial_1.rst` and `runs/release_1_2.rst`. Release 1.1's figures
come from area sign-off 1 and, for flat timing on sign-off's extraction, flat trace 1; release 1.2's come from
spares sign-off 1 and the own checks on its layouts, which the clean run of `ece5e7d` repeated.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Setup SS / hold FF, engine | +36.6 / +8.8 ps | +39.9 / +4.2 ps |
| Setup SS / hold FF, top | +35.2 / +9.4 ps | +79.9 / +8.9 ps |
| Setup SS / hold FF, flat on sign-off's extraction | +16.3 / +0.7 ps | +39.5 / +5.8 ps |
| Setup SS / hold FF, flat on the router's SPEF | +11.8 / +9.2 ps | +34.8 / +7.9 ps |
| Skew across the hierarchy, SS, sign-off's / router's | 87.1 / 76.1 ps | 52.8 / 46.8 ps |
| Drop, engine / top (VDD, VSS) | 0.79, 0.83% / 1.42, 1.28% | 0.84, 0.81% / 1.43, 1.28% |
| Power, engine / top with engines | 76.82 / 324.64 mW | 77.06 / 325.84 mW |
| Spare groups, engine / top | none | 63 (819 cells, 96.4 um2) / 100 (1,300 cells, 153.1 um2) |
| Standard cells of the die, spares and ties apart | 193,980 | 195,096 and 4,576 |

What changed besides the spares: both levels place their pins as fixed shapes from release 1.1's pin tables; the
top's tree is built with the east strip's region lifted, so the grant loop's branch is balanced by the tree builder;
the top's core inputs get a minimum delay of -10 ps and its core outputs 40 ps more maximum delay outside flat
timing, since flat timing counts them from an engine's register (specification, section 12); clock cells at the top
move clear of the M5 straps before the trunks are routed; flat timing of record reads sign-off's extraction.

A user of the block must know the following first.

- Neither release nor the present design is signed off at one enqueue a cycle into one backlog bank (726 to 728 a
  kcycle against 1,000 in the first 1,500 cycles of the stream into an idle engine) or at the small-grant case of the
  bench, listed in `signoff/pending`. The present design is over the own check's ceiling of placed instances.
- The SRAM and register file views of the kit are typical only, so each Liberty arc through a macro is an estimate
  and is marked so in the views.
- The top is placed at R0 only, on a grid of 0.192 um in x and 0.048 um in y, with a keep-out of 2.16 um east and
  west and 1.08 um north and south. Chip routing may cross it on every fifth M7 track and on no other layer
  (integration notes, sections 2 and 7).
- Ports are budgeted from the mean clock arrival as the specification gives. The top's own constraints add -10 ps
  of minimum delay at the core inputs and 40 ps of maximum delay at the core outputs, and flat timing keeps the
  specification's figures. The thinnest hold margins are listed under the open items.
- Spare groups lie at both levels, two complete groups within 20 um of every register. Their flops are clocked and
  off the scan chains (specification, section 11).
- The top is fed at a stated array of 72 bumps on M9, 12 columns by 6 rows. The top's drop share is 1.5% and each
  engine's 1.0%.
- The scan chains invert at every stage, since the kit's scan register has only QN. Shift runs at 100 MHz.

## Open items

Each open item stands in `signoff/pending` with its figure and reason, or is listed here as a weakness.

- One enqueue a cycle with every slot in one backlog bank: the own check `one-bank` fails at 726 to 728 a kcycle
  against 1,000, measured in the first 1,500 cycles of the stream into an idle engine. The bank does one op a cycle
  and is busy in every cycle; three attempts that carry enqueues in fetches and settles reached at most 775 and are
  not merged (`runs/enqueue_bank_1.rst`).
- Four-flit offers beside one-flit grants (design review row 15): the bench's drain window of 10,000 cycles or its
  bound of 2,000 cycles between four-flit grants fails at seeds 35 and 44 of seeds 20 to 59 from zero register start
  values and at seeds 24, 29, 35, 36, 41 and 59 from random ones, as the stated arbitration serves whichever head meets
  returning credit (`cases_seeds` in `signoff/pending`). The longest wait averages 948 cycles against 818 with the
  scheduler before, which was not traced. The bench's own seed 8 passes, and gatesim passes at both levels. The drain
  bound once the queue is alone passes at all 80 runs (`runs/cases_seeds_5.rst`).
- A queue leaves its class's buffer at a fourth-offer end only while a head of its ring has waited 8 cycles for
  room, and its standby context covers the class only when the buffer runs empty, or when a front that cannot offer
  is moved aside with none ready behind it. A class under that pressure can still pause while every context in its
  buffer cannot offer and none is moved aside, as when a kept context waits for its settles (specification, section
  3.6). No case of the bench's runs shows a pause of more than 2 cycles from it at seeds 20 to 59; the probe of all
  four engines at once, below, shows longer ones.
- Queues of a class limited to one sublink whose credit comes back a few flits at a time make refused offers, since
  availability reaches the scheduler a few cycles after each grant: the crowded-buffer case gives 606 to 663 grants a
  kcycle at seeds 20 to 59, where about 250 offers a kcycle were refused in a probe of it (`runs/lanes_seeds_2.rst`).
- Hold at FF is the thinnest margin: +6.3 ps in the engine and +9.7 ps at the top in sign-off, and +6.3 ps in
  flat timing on sign-off's extraction.
- Skew across the hierarchy reads 55.9 ps at SS and 54.7 ps at FF on sign-off's extraction against the aim of 50 ps
  (limit 100), and 49.6 / 50.2 ps on the router's SPEF. The top's own registers are clocked about 50 ps after the mean
  arrival (the register behind `credit_ready` at 286 ps against 241 ps on an earlier layout of this design), so the
  top's placement repairs to 50 ps of setup and then hands the slack beyond back to slower cells
  (`runs/scheduler_repair_5.rst`). The top's tree has not been tuned toward the aim.
- Flat setup at SS reads +21.8 ps on sign-off's extraction and +9.0 ps on the router's SPEF, and flat hold at FF
  +6.3 ps (scheduler layout 5); the paths behind these figures were not printed or traced on this layout. The top's
  own worst setup in sign-off is +32.3 ps.
- Flat timing's stored delays: in release 1.1, 19.8 ps of the gap between the engine's own setup and the flat reading
  came from delays that the flat session stores on the path's last three cells and that its own delay report does
  not reproduce (`runs/flat_trace_1.rst`). The cause was not found, and it was not traced again on release 1.2's
  layouts.
- The block holds 240,123 placed instances against the own check's ceiling of 204,000 (`cell_mix` in
  `signoff/pending`), with 27,833 repair buffers, 5,070 spares and ties, 2,220 hold buffers and 3,458 cells of
  the clock tree (`scripts/instance_classes.py` on scheduler layout 5). Each engine synthesizes to 50,100 cells and
  places 55,036 instances at 88.5% of its rows, above release 1.1's band (`engine_utilization` in
  `signoff/pending`). The floorplan check's band was derived again from the start of 85.5%, 2 points below to 6 above
  (specification, section 7.1). The repair buffers have not been traced path by path nor pruned to those that a limit
  needs.
- Six registers of the engine lie 20.0 to 20.2 um from their second complete spare group against the specification's
  20 um (own check spare-reach, `spare_reach` in `signoff/pending`). Placement leaves every register within 17.7 um,
  and the clock stage's legalization moves registers by up to about 3 um at this density; no cover runs after it.
- A metal-only change with a non-empty `rtl.diff` has not been tried. Sign-off's `rtl` check reads `rtl/` itself,
  so such a change must also point its configuration's design at the patched copy.
- The pin tables in `doc/` are inputs of the floorplan, but a change of them does not enter the layout stages'
  content stamps, so it does not redo a layout by itself.
- CI is slow: `.ci/run` on a clean clone of `1d48c48`, on the present design, passed whole in 3,051 s (51 minutes
  against an aim of 20), the top's mutant run at the 3 cores that its memory allows setting that length; that step
  ends OPEN on the listed control mutants (`runs/ci_trials.rst`, trial 23). The bench's twelve runs took 28.8 s
  together in the engine's sign-off run.
- With NUM_CLASSES = 2 four of the bench's runs stop at bring-up, since the bench's link returns credit for four
  classes before the bench has read CONFIG, which sets the credit class error. The cases run reads 705 nominations
  a kcycle over one-record queues against 950, because its 64 slots an engine hold only 128 one-record queues at two
  classes, too few to keep an engine backlogged through its window; this is a limit of the case, not of a two-class
  build (`two_classes` in `signoff/pending`, `runs/two_classes_2.rst`). The sign-off builds the design at four
  classes.
- The top's control mutants caught 9 of 20 in scheduler sign-off 5 against the bar of 14, and one more was proved
  equivalent (`txs_top:mutants:control` in `signoff/pending`). The survivors are 90, 92, 96, 97, 98, 101, 103, 105,
  106, 109 and 110, each in one engine's instance: 90, 92, 96, 103 and 106 in the standby context, the leave and the
  entries' sublinks of scheduler repair 5, 109 in the fourth-offer test, 97 and 98 in the visit-end and interim-settle
  records, 101 in a written context's follow, 105 and 110 in a bank's clear and refusal follow-up. The lanes run takes
  each deep-behind case on one engine and class; in a scratch bench that took them on the mutant's own engine and
  class they caught 106 and 109, and 96 at 3 of seeds 20 to 31. Better tests are owed.
- The case of 24 queues cut to RATE_MIN beside an unmarked deep queue, taken on all four engines at once (engine e on
  class (e + r) mod 4 in round r of four) by a probe bench outside the sign-off (`runs/every_engine/`,
  `every_engine_probe` in `signoff/pending`), misses at
  every seed run, 10 to 21: an engine's fewest grants are 989 to 996 a kcycle, and its longest pause 7 to 22 cycles
  against 2. Loading one engine, or engines 0 and 1, gives no miss at seed 10. In the trace read, the deep queue's
  own slot (RATE_MAX, BUCKET 1024) was judged ineligible by a result of its debits and stayed so for 44 cycles, since
  its lane had no op for it until the scanner came round: the visit that stopped on that result sent the queue back
  to its ring with no revisit request, and one went out only when the queue, fetched again, was moved aside. The
  class's buffer then ran empty for 14 cycles. A trial that keeps such a context and requests a revisit, not merged
  or laid out, shortened the longest pauses to 8 to 13 cycles but did not remove them, since moving an ineligible
  context aside behind the front takes the same path (`runs/scheduler_repair_5.rst`).
- Surviving mutants that the bench reaches but does not catch are listed in `runs/mutants_2.rst`. In scheduler
  sign-off 5 the engine's all draw leaves three in the new scheduler logic alive: 16 (a bit of the standby context's
  bytes inverted as they are loaded), 21 (a context written behind the front taken as eligible) and 23 (contexts behind
  the front never taking the backlog). As read in the RTL, each shows only in a case the bench does not build (a
  standby that drains its queue, an ineligible slot fetched behind the front with no later result of the rate lanes, a
  fed queue whose bytes run out before the front's next settle); no case was written for them
  (`runs/scheduler_repair_5.rst`).
- In the shift mode, OpenROAD's timer passes no rising edge through a clock gate whose test enable is held at 1, so
  the views' read-back in `make views` times only the registers on ungated branches there (engine 11,162 of 19,657
  endpoints). On release 1.0's layouts the router's timer timed all of them (`runs/shift_endpoints_1.rst`).

## Closed

The specification, interface and review table; the RTL of both levels at full size (NUM_CLASSES = 4, 34 macros),
frozen; the reference model and the self-checking bench (12 runs, all passing); the white-box mark-to-rate and
revisit simulations; constraints for `func` and `shift`; the layout flow from floorplan to GDS at both levels with
the product rules applied by script and an ECO stage on the routed database; the top's power grid fed at a stated
bump array; scan (4 chains an engine, 20 at the top) ordered by clock leaf, checked by a shift simulation through
every chain and against the hand-off's scan order; a four-state simulation with no unknown control output after
reset; flat timing across the hierarchy; coverage and mutants of both
levels in CI; hand-off views with their read-back (`make views`), the integration notes
([doc/integration.rst](doc/integration.rst)); release 1.0 from a clean clone (`runs/release_1_0.rst`); the area
recovery's outlines, with the grant loop in the east strip, signed off at both levels with the new goals; release
1.1 from a clean clone (`runs/release_1_1.rst`); spare groups at both levels with their tables and a reach check
that fails on a layout without them; a metal-only ECO stage with its sign-off configurations, tried at both levels
(`runs/eco_trial_1.rst`); pins placed from release 1.1's tables and checked against them; flat timing of record on
sign-off's extraction; release 1.2 from a clean clone (`runs/release_1_2.rst`); the scheduler of the specification,
section 3.6, with its bench cases, laid out again and signed off at both levels with `--record`, SIGNOFF PASS at both
(`runs/scheduler_repair_1.rst` to `runs/scheduler_repair_4.rst`).

## Build and test

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the
ASAP7 kit in `$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout and Verilator. The synthesis, layout, simulation and
equivalence tools, their versions and which step each runs are in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the design, bench, coverage and mutants at both levels, the layouts of both levels, the equivalence proof of the placed engine, early sign-off of both levels, and the floorplan and scan check on the final layouts |
| `make signoff` | Both levels from the RTL to GDS, ECO stages included, the equivalence proof of the top's final netlist, the whole sign-off command on each, and the project's own checks |
| `make own-checks` | Scan shift, four-state simulation, flat timing on sign-off's extraction and on the router's SPEF, cell mix, spare reach, rules reports, mark-to-rate, revisit, the bump feed points and one-bank enqueues |
| `make flat-paths-func-fast-min` | The worst flat paths of one mode, corner and check, printed for reading (also `-shift-`, `-slow-`, `-max`) |
| `make views` | The hand-off views of both levels into `build/views`, with a manifest and each view read back |
| `make view-pictures`, `make pin-tables`, `make spare-tables` | Pictures of both levels with cells, signal routing and the spare groups framed, and the pin and spare tables in `doc/` |
| `make ECO=<name> eco`, `make ECO=<name> signoff-eco-engine signoff-eco-top` | A metal-only change of `eco/<name>/` on the released layouts, and its sign-off |
| `bash tb/run.sh` | The bench's runs in Verilator |

`build/` holds every result and is never committed. Run records are in `runs/`.
