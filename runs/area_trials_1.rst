.. ---------------------------------------------------------------------------
.. area_trials_1.rst - outline trials of the area recovery
.. ---------------------------------------------------------------------------

==================================
Area recovery, outline trials
==================================

1  Starting point
-----------------

Release 1.0 (commit ``6faf3e3``) measured the following, read from its
clean run's layout reports and final netlists.

- Engine, 86.832 x 181.440 um: 7,110.7 um2 of placed cells on 12,767 um2 of
  rows (55.7%). Global routing used 21% of the M2 to M6 tracks; its
  tightest spot was at 105% of what detailed routing can fill, on 0.1% of
  the die.
- Hold buffers by the pin they serve (``scripts/hold_classes.py`` on the
  final netlists): engine 1,281, of which 461 on scan hops, 282 at register
  D pins, 234 at macro pins and 304 on logic before registers; top 733, of
  which 184 on scan hops and 462 at register D pins.
- Top, 433.728 x 217.080 um: of the grant loop's named cells in the placed
  layout, all 240 of ``u_sublink_match``, 116 of the offer registers and 88
  of the grant arbiters lay in the north strip, between x = 199 and 374 um,
  over ``u_engine_2`` and ``u_engine_3``, and not in the east strip.

A copy of the top steps over the die by 129.6 um in x and 32.4 um in y
(specification, section 7.2), so release 1.0's top took a slot of 518.4 x
226.8 um. The height goal of six bump rows (194.4 um) sets the engine at
about 162 um high at most with release 1.0's strips. A width of three
column steps (388.8 um) then leaves 75.6 um an engine. The trials below
judged outlines around that point, each at placement and global routing.

2  Engine trials
----------------

Each trial ran the engine's floorplan, placement, clock and global routing
stages of the flow of this record's commit on the synthesized netlist of
release 1.0, with only the outline and the placement density changed.
Trials A and D ran at 8 threads in the working build (A in
``build/trial/eA``, D as ``build/layout/txs_engine``), B, C, E and F at
4 threads in copies of the repository. Utilization at the floorplan is the
synthesized cells with their scan flops over the rows beside both macro
columns; the row figure at global routing counts all placed cells.

=====  ==================  ======  =======  =======  ========  ========  =========  =========  ===========
Trial  Outline (um)        Area    Util.    Density  Rows at   Tightest  Setup SS   Setup SS,  Instances
                           (um2)   floor-            global    spot      placed     hold FF    at global
                                   plan              route                          at global  route
                                                                                    route
=====  ==================  ======  =======  =======  ========  ========  =========  =========  ===========
A      83.808 x 160.380    13,441  63.4%    0.80     67.4%     104%      +17.2 ps   +17.9,     46,444
                                                                                    +8.2 ps
B      79.920 x 155.520    12,429  70.1%    0.86     74.6%     106%      +29.0 ps   +20.0,     46,373
                                                                                    +9.2 ps
C      76.896 x 150.120    11,544  77.2%    0.92     81.8%     101%      +26.1 ps   +22.1,     46,072
                                                                                    +8.5 ps
D      75.600 x 160.380    12,125  72.4%    0.86     76.6%     105%      +15.3 ps   +20.7,     45,768
                                                                                    +9.4 ps
E      72.144 x 150.120    10,830  84.2%    0.94     89.3%     108%      +19.6 ps   +22.3,     46,469
                                                                                    +8.7 ps
F      75.600 x 137.160    10,369  89.3%    0.96     --        --        -7.1 ps    --         --
=====  ==================  ======  =======  =======  ========  ========  =========  =========  ===========

Every trial from A to E ended global routing with no overflow; the first
routes overflowed on 58 to 266 gcell edges, which the router's later passes
cleared. Trial F, the tallest engine that a five-row top (162.0 um) would
allow with 23.7 um left for both strips, missed setup at placement and
stopped at the detailed placement after the clock tree, 4,941 sites short.
Overflow and placed timing therefore did not fail from 63% to 84% at the
floorplan, and placement failed at 89%.

Trial A, the first outline, was built through detailed routing as well:
the router's final timing read +21.4 ps setup at SS and +8.4 ps hold at FF,
with no violation. Trial D was built through detailed routing, and the
engine's sign-off groups slack, power and ir ran on it (own ``--out``):
setup +36.6 ps at SS, hold +8.8 ps at FF, 76.82 mW, drop 0.79% on VDD and
0.83% on VSS. The same layout is the working build's engine.

D is the outline taken. It is the largest engine that fits three column
steps, so that a smaller one buys the die nothing; it places 12 points
below where trial E still routed; and its drop stays under the engine's
1.0% at a current density 1.3 times release 1.0's.

3  Top trials
-------------

Each top trial ran on engine D's views, with the top's outline of 388.8 x
194.4 um, south strip 14.04 um and bump array 12 x 6, at 8 threads in the
working build.

==========================================  ==========================================================
Trial                                       Outcome
==========================================  ==========================================================
T0: named registers of the offer            The grant loop's unnamed logic stayed outside the region:
registers, match, arbiters and credit       of 7,495 unnamed cells 210 lay east of the engine row.
unit bound to the east strip (699 cells),   Global routing ended with overflow, worst at the
pins placed once                            north-east corner of ``u_engine_3`` (x = 364 um,
                                            y = 173 to 175 um)
T1: as T0, with each cell whose outputs     Placed setup at SS -229.6 ps; after the tree -217.9 ps,
serve only bound cells or the east pins     282 endpoints failing: ``grant_valid[3]`` behind about
(5,155 more), pins placed once              20 buffers from a pin placed far from its register, and
                                            the register file's reads of the credit counters.
                                            Global routing had no overflow, then repair inserted
                                            10,622 buffers and the incremental route stopped on
                                            congestion
T2: as T1 without the credit unit (444      Placed +61.2 ps; after the tree +41.3 ps; global route
named and 2,958 added cells), the pins      with no overflow, tightest spot 117% over the north-east
placed again along their edges after the    corner of ``u_engine_0`` (0.3% of the die above 100%);
first placement                             after repair +6.0 ps setup at SS, +7.0 ps hold at FF,
                                            4,695 buffers inserted (release 1.0: 4,390). Router's
                                            final timing +47.6 ps setup, +7.3 ps hold, no violation
==========================================  ==========================================================

T2's whole top sign-off run was stopped after its first groups: clocks
failed on a clock slew of 63.1 ps at TT (limit 60) at four registers of the
sublink match, and hold read +3.7 ps at FF. The leaf buffers of the grant
loop's registers stood at the region's west edge, up to 66 um from their
sinks: the placer and the legalizer keep every cell that is not a member
out of the region, and the cells that the flow adds join none. The
following trials changed only how added cells join the region, and the
last the top's hold margin.

==========================================  ==========================================================
Trial                                       Outcome
==========================================  ==========================================================
T3a: each added cell that serves only the   After the tree -77.2 ps, on global routes -215.4 ps: the
region joins it, repeated                   whole chain of buffers from ``u_engine_0``'s
                                            ``nom_dest[8]`` joined, so the engine pin drove 77.9 fF
T3b: only added cells that stand inside     No cell joined after the tree (the tree builder had put
the region join                             its buffers outside); global routes +8.7 ps
T3c: added cells outside whose loads are    After the tree -56.8 ps, on global routes -46.0 ps: a
all members move to their loads, once;      register of the credit unit, outside, lost the buffer
cells inside join                           beside it and drove 26 fF
T3d: only clock buffers move to their       Placed +65.5 ps, after the tree +29.9 ps, global routes
sinks; cells inside join                    +11.4 ps, with 1,479 more logic cells than T2
T3: only clock buffers move to their        Placed +61.2 ps, after the tree +46.7 ps (22 leaf
sinks (flow of this record's commit)        buffers moved), global routes +8.4 ps; router's final
                                            timing +36.8 / +8.0 ps. Sign-off's slack and clocks
                                            groups: setup +44.3 ps SS, hold +3.1 ps FF, clock slew
                                            37.1 ps at TT
T4: as T3, hold repaired to 10 ps after     Router's final timing +46.9 / +9.4 ps; 17,401 placed
the tree and on global routes (flow of      instances. Sign-off's slack and clocks groups: setup
this record's commit)                       +56.1 ps SS, hold +6.0 ps FF (at ``enq_data[13]``),
                                            clock slew 37.5 ps at TT
T4 with the ECO stage's hold margin at      The ECO stage's hold buffers took setup from +46.9 to
10 ps as well                               -10.2 ps and the stage stopped
==========================================  ==========================================================

T4's whole sign-off run was stopped at its ir group: VSS dropped 1.52%
(10.67 mV) at the descriptor table, against the top's 1.5%; VDD passed.
The table lies on a column of bumps whose VSS bumps stand 32 um above and
below its middle, and its M5 straps reached the M7 straps only through the
core's M6 pairs every 10.8 um. T5 adds M6 pairs every 5.4 um over each
table, tied to M7. The changed M6 resources moved the placement, and T5
came out as follows: placed +54.8 ps, after the tree +12.9 ps, global
routes +19.9 ps with no overflow (tightest spot 117%, 0.2% of the die above
100%); router's final timing +37.0 ps setup, +9.6 ps hold, no violation;
18,302 placed instances. Sign-off's slack, clocks, power and ir groups on
T5 ran while the engine's own run was rewriting its folder, so the engines
counted with no power and the drop of that run (0.69% VDD, 0.88% VSS) does
not stand; setup +35.2 ps SS, hold +9.4 ps FF and clock slew 40.5 ps did
not depend on it. The top's whole run on T5 gives the drop of record (runs
table, "area sign-off 1").

T5 is the top of the final layouts. Moving the leaf buffers into the east
strip after the tree was built leaves that branch late: in T5 the grant
loop's registers are clocked about 318 ps after the clock pin at SS against
274.5 ps on average for the top's registers, and flat timing reads 76.1 ps
of skew across the hierarchy (own check flat-timing), within the
specification's 100 ps and up from 39.6 ps in release 1.0.

4  Scan chains by clock leaf
----------------------------

The clock stage orders each chain again after the tree
(``reports/4_clock_scan_order.rpt`` of each level). The engine's four chains
cross 870 leaf boundaries, 464 of them to a leaf clocked later at FF; their
hops add up to 16,087 um against 16,445 um in placement order. The top's
four chains in T5 cross 135, 61 to a later leaf, over 6,080 um against 10,599 um.

=====================================  ==========  ==========  ========  ========  ========  ========
Hold buffers (final netlists)          Engine 1.0  Engine D    Top 1.0   Top T2    Top T4    Top T5
=====================================  ==========  ==========  ========  ========  ========  ========
scan shift, QN to SI                   461         56          184       32        38        44
register D pins                        282         196         462       308       342       582
macro pins                             234         177         20        5         5         4
logic before registers                 304         244         46        25        23        85
output ports                           0           0           21        0         0         0
serving two classes                    0           0           0         0         0         2
all                                    1,281       673         733       370       408       717
=====================================  ==========  ==========  ========  ========  ========  ========

The placed
instances that the own check ``cell_mix`` counts fell from 196,171 to
194,014 with T5 (top 18,302 against 16,967; each engine 43,928 against
44,801). The top's rise of 1,335 comes from its synthesis against the new
engine's timing view (9,731 cells against 9,577), from repair buffers on
the longer nets between the engines and the east strip (T5: 5,562 load and
slew buffers against 5,024, 1,523 rebuffers against 1,032, 945 rebuilt
cones against 379), and from hold buffers at register D pins after the hold
margin of 10 ps (582 against 462). T4 held 17,401 and T2 17,182: the
placement that T5's grid gave costs about 900 cells more than T4's. The
SLVT shares are given in the runs table.
