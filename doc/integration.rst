.. ---------------------------------------------------------------------------
.. integration.rst - integration notes for the chip team
.. ---------------------------------------------------------------------------

===============================
Skink-TXS integration notes
===============================

``txs_top`` is a hard block of ASAP7 that the die places eight times, once
per scale-up port. Each copy contains four placements of the hardened engine
``txs_engine`` and two 256x64 destination tables, routes its signals on M2 to
M7 and carries its own power grid on M8 and M9, fed from a bump array above
it. The die's routing reaches its signal pins at the four edges, its clocks
and resets, its scan ports and its supply bumps, and may pass over it on
every fifth M7 track.

These notes describe the layouts of release 1.1, the area recovery, and
what the flow of this commit changes for release 1.2: spare cells at both
levels (section 12), every signal pin placed from release 1.1's pin tables
(section 3.1), the top's clock tree built with the east strip's region
lifted (section 4.2), and flat timing of record on sign-off's extraction.
Release 1.0 (commit ``6faf3e3``) is described by the notes of that commit.
Figures come from three sources. Tables marked *make views* were written
from release 1.1's final databases that ``make views`` names in its
manifest, and change with every layout. Sign-off figures name their run in
the runs table ("area sign-off 1", the whole sign-off runs with
``--record`` on release 1.1's layouts). Release 1.1 is commit ``3ebea28``,
whose clean-clone run built the same layouts ("release 1.1" in the runs
table). Figures of release 1.2 come from the trial layouts of run record
"Spares trial 1" and say so.

--------------------
1  Outlines
--------------------

Both levels are rectangles with the origin at the lower left corner. The
outlines are the following.

==============  ======================  ============  ========================
Level           Outline (um)            Area (um2)    Source
==============  ======================  ============  ========================
``txs_top``     388.800 x 194.400       75,583        top floorplan log,
                                                      make views
top core        387.936 x 193.320 at    74,996        top floorplan log
                (0.432, 0.540)
``txs_engine``  75.600 x 160.380        12,125        engine abstract,
                                                      make views
==============  ======================  ============  ========================

The engines stand in one row at R0, ``u_engine_0`` in the west, with 8.64 um
channels between them. Their lower left corners are listed below
(top floorplan log, make views).

==============  ===================
Instance        Lower left (um)
==============  ===================
``u_engine_0``  (36.720, 14.592)
``u_engine_1``  (120.960, 14.592)
``u_engine_2``  (205.200, 14.592)
``u_engine_3``  (289.440, 14.592)
==============  ===================

1.1  Die slot
~~~~~~~~~~~~~

These notes take as the stated assumption that the die's bump field is one
array of 32.4 um pitch. Each copy of the top needs a die bump of the right
net over each of its own bumps (section 6.2), and it is placed on a grid of
0.192 um in x and 0.048 um in y (section 2). A copy can then step from the
next only by a multiple of 129.6 um in x, the least common multiple of the
bump pitch and the 0.192 um grid, and of 32.4 um in y. A copy therefore
takes a die slot of whole steps:

=================  ======================  ==============================
Release            Outline (um)            Die slot (um)
=================  ======================  ==============================
1.0                433.728 x 217.080       518.4 x 226.8 (4 x 7 steps)
1.1                388.800 x 194.400       388.8 x 194.4 (3 x 6 steps)
=================  ======================  ==============================

On a die with another bump field, the slot follows from its pitches in the
same way.

-----------------------------------------
2  Orientation, placement grid, keep-out
-----------------------------------------

The following rules hold for placing ``txs_top`` in the die.

=====================  =======================================================
Rule                   Value
=====================  =======================================================
Orientation            R0 only. Pin sides, reserved tracks and the bump array
                       are given for R0, and no flipped or turned copy has
                       been checked.
Placement grid         x on a multiple of 0.192 um, the common pitch of M5
                       and M7, and y on a multiple of 0.048 um, the M4
                       pitch, so that the pins and the reserved M7 tracks
                       fall on the die's tracks of the kit's pattern
Routing over the top   M7 on the reserved tracks only (section 7). M1 to M6,
                       M8 and M9 are closed.
Cell keep-out          2.16 um east and west, 1.08 um north and south, the
                       halo that the top keeps around its own engines, so
                       that the edge pins stay reachable
=====================  =======================================================

The top places each engine on a multiple of 0.432 um in x (site and M5
pitch) and of 0.064 um in y (M6 pitch), so that the engine's pins and open
M6 tracks meet the top's tracks.

--------------------
3  Pins
--------------------

3.1  Pins by edge
~~~~~~~~~~~~~~~~~

Signal pins are 24 nm by 84 nm shapes at the outline, on M5 at the north and
south edges and on M4 at the east and west edges. The pin tables
``doc/pins_txs_top.csv`` and ``doc/pins_txs_engine.csv`` give every port
with its edge, layer, offset along the edge and direction. They hold the
pins of release 1.1, and both levels place every signal pin from them as a
fixed shape, so a later layout keeps every pin where these tables put it,
a top synthesized again included. The floorplan check compares each signal
pin of the final layout with its row. The top's ports fall on its edges as
follows (make views).

==========  ===============================================  =====  ==========
Edge        Ports                                            Count  Clock
==========  ===============================================  =====  ==========
west        ``enq_*``                                        34     core_clk
south       ``mark_*``, at the west end                      15     core_clk
south       ``core_clk``, ``core_rst_n``, ``scan_en``,       23     core_clk
            ``scan_in``
east        ``grant_*`` (92), ``credit_*`` (29)              121    core_clk
north       ``apb_*`` (81), ``apb_clk``, ``apb_rst_n``       83     apb_clk
north       ``scan_out``                                     20     both
==========  ===============================================  =====  ==========

The clock and reset pins stand at the following offsets from the west end of
their edge (make views). Their neighbours are in the pin tables.

==============  =====  ==========
Port            Edge   Offset (um)
==============  =====  ==========
``core_clk``    south  194.412
``core_rst_n``  south  179.436
``scan_en``     south  380.268
``apb_clk``     north  173.676
``apb_rst_n``   north  180.972
==============  =====  ==========

3.2  Budgets
~~~~~~~~~~~~

Port budgets are external delays counted from the mean clock arrival at the
top's registers. Every minimum delay is 0. The functional budgets below are
the specification's, section 12.1, and leave the time shown inside the
block after the 30 ps setup uncertainty. The top's own constraints
(``constraints/txs_top.sdc``, which sign-off reads) keep a margin for flat
timing. They give every ``core_clk`` input a minimum delay of -10 ps, and
the ``core_clk`` outputs of the west, south and east edges 40 ps more of
maximum delay. The die is held to the budgets below.

================  ========  =============  ==============  ==================
Ports             Clock     Input (ps)     Output (ps)     Left inside (ps)
================  ========  =============  ==============  ==================
east              core_clk  720            720             361
west              core_clk  500            450             581 in, 631 out
south             core_clk  440            440             641
north (APB)       apb_clk   5,000          5,000           4,970
scan, func mode   own       100            100
every port,       own       5,000          5,000
shift mode
================  ========  =============  ==============  ==================

The north budget is half the APB period. ``scan_in[3]`` and ``scan_out[3]``
count in ``apb_clk``, the other scan ports in ``core_clk``. Each reset port
has an input delay of 0 and at most 1,111 ps to its synchronizer's first
stage, with no hold check. Paths between the two clocks are held to one core
cycle (1,111 ps) without clock latency and have no hold check.

3.3  Drivers and loads
~~~~~~~~~~~~~~~~~~~~~~

Sign-off times every input of both levels, clocks and resets included, as
driven by ``BUFx2_ASAP7_75t_R`` from its Y pin, and every output into 4 fF.
The port entries of sign-off's configurations name the same driver and load
wherever they give one. The Liberty views are written without the driving
cells, so the die's own driver and wire count in full.

3.4  Engine boundary
~~~~~~~~~~~~~~~~~~~~

The engine is timed against the top's side of each path. Its pins fall on
its edges as follows (make views).

==========  ====================================================  =====
Edge        Ports                                                 Count
==========  ====================================================  =====
south       ``enq_*``, ``mark_*``, ``enq_credit``,                59
            ``mark_credit``, ``core_clk``, ``core_rst_n``,
            ``scan_en``, ``scan_in``
north       ``nom_*``, ``sublink_*``, ``reg_*``, ``scan_out``     124
==========  ====================================================  =====

Every engine port has 650 ps of external delay in and out in the functional
mode, which leaves the top its long wire, and 100 ps on the scan ports. The
shift mode gives every port 5,000 ps.

--------------------
4  Clocks and modes
--------------------

4.1  Clocks
~~~~~~~~~~~

The clocks are asynchronous to each other. Both modes are timed with the
same constraints, which set the period and hold ``scan_en`` by mode.

==========  ========  ==========  =============  ===========================
Clock       func      shift       Uncertainty    Domain
==========  ========  ==========  =============  ===========================
core_clk    1.111 ns  10 ns       30 ps setup,   everything except the APB
                                  8 ps hold      slave and its synchronizers
apb_clk     10 ns     10 ns       30 ps setup,   APB slave, bridge's APB
                                  8 ps hold      side
==========  ========  ==========  =============  ===========================

``scan_en`` is 0 in the functional mode and 1 in the shift mode, and it is
also the test enable of every clock gate.

4.2  Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die's tree ends at the top's clock pins. The top's tree is balanced so
that its own registers and those inside the engines meet within the
specification's 100 ps, and the port budgets count from the mean arrival
at the top's registers. The die must therefore balance the registers on the
far side of each interface to the top's clock pin plus the mean below. The
arrivals are midway between early and late, at the registers of each tree,
from ``reports/6_final_clock_<clock>.rpt`` of release 1.1's final databases
(make views).

===========  ============  ===========  ======  ======  ======  ======
Clock pin    Registers     Corner       Least   Mean    Most    Spread
                                        (ps)    (ps)    (ps)    (ps)
===========  ============  ===========  ======  ======  ======  ======
top          1,722 of the  slow         251.9   274.5   320.2   68.3
core_clk     top           fast         159.8   181.1   228.7   68.8
top          86            slow         113.9   116.5   118.4   4.5
apb_clk                    fast         62.2    63.9    65.1    2.9
engine       9,026         slow         168.9   183.4   199.9   31.0
core_clk                   fast         107.8   116.8   123.5   15.7
===========  ============  ===========  ======  ======  ======  ======

In release 1.1 the engines' clock pins saw the top's ``core_clk`` 77.8 to
79.5 ps after the top's pin at the slow corner, so an engine register sat
about 262 ps behind it, against 274.5 ps for the top's own. The latest of
the top's registers were those of the grant loop in the east strip, about
318 ps behind the pin, because their leaf buffers were moved to them after
the tree was built. The Liberty views of the top carry the top's tree as
minimum and maximum clock tree paths on each clock pin. Flat timing across
the hierarchy on the router's SPEF measured 76.1 ps of skew at SS and
73.4 ps at FF, against the specification's 100 ps, and 31.0 ps within an
engine at SS (own check flat-timing on the final layouts, runs table "area
sign-off 1"). On sign-off's extraction it read 87.1 ps at SS (run record
"Flat trace, first run").

The flow of release 1.2 builds the top's tree with the east strip's region
lifted, so that the grant loop's leaf buffers stand beside their registers
and are balanced with the rest of the tree (specification, section 8). On
the trial layouts of run record "Spares trial 1", flat timing on the
router's SPEF read 48.6 ps of ``core_clk`` skew across the hierarchy at SS
and 34.6 ps at FF, and 28.3 ps within an engine at SS.

Every input has a minimum delay of 0 from that reference (152.8 ps after
the ``core_clk`` pin and 59.3 ps after the ``apb_clk`` pin at FF in flat
timing on release 1.1's layouts), so the thinnest hold margins of the
design lie at the inputs. On release 1.1's layouts at FF they are +9.2 ps
from ``scan_in[0]`` and +11.4 ps from ``apb_pwdata`` on the router's SPEF,
against +9.4 ps for the worst path between registers, a scan hop in an
engine's intake (``make flat-paths-func-fast-min`` on the same layouts).
On sign-off's extraction the same input read +0.7 ps (run record "Flat
trace, first run"). The top's own constraints therefore give every
``core_clk`` input a minimum delay of -10 ps, so that the top's hold repair
leaves 10 ps more on those paths (specification, section 12.1). An input
that the die changes earlier than the reference arrival takes that time
from these margins.

--------------------
5  Resets
--------------------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the
ports. Each enters a two-flop synchronizer of its own clock, asserts the
logic behind it just after the second clock edge after the pin falls and
releases it just after the second edge after the pin rises. The
synchronizer flops have no reset, so both clocks must run while either reset
is low. The specification sets no order between the two resets, and each may
be asserted alone or with the other. Their minimum lengths, from the
specification, section 9, are the following.

==============  ========  =======  ===========  ===========
Reset           Clock     Length   core_clk     apb_clk
==============  ========  =======  ===========  ===========
``core_rst_n``  core_clk  40 ns    36 cycles    4 cycles
``apb_rst_n``   apb_clk   40 ns    36 cycles    4 cycles
==============  ========  =======  ===========  ===========

After a core reset the block clears both destination tables and the engine
memories. ``enq_ready``, ``mark_ready`` and ``credit_ready`` rise 258 to 259
core cycles after ``core_rst_n`` rises, counted from the first ``core_clk``
edge after the rise, and the link layer then returns its free buffer space
as credit. The port behaviour during each reset is given in the interface
document, section 6.

--------------------
6  Supply
--------------------

6.1  Grid and supply pins
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's grid ends in M9 straps of 1.6 um in pairs every 5.4 um, over M8
straps of 0.78 um in pairs every 2.56 um, as the specification, section
7.4, describes. The top's abstract gives its supply pins as the M9 straps
themselves, 72 shapes of ``VDD`` and 71 of ``VSS`` (make views). The engine's
supply pins are M6 pairs between its reserved tracks, 62 shapes of each net,
which the top's grid reaches through its M7 and M8 straps.

6.2  Bumps
~~~~~~~~~~

The top is fed by its own bump array, which sign-off's configuration of the
top lists as its power sources. The array is the following.

=======================  ======================================================
Item                     Value
=======================  ======================================================
Bumps                    72 on a square array, 12 columns by 6 rows, 36
                         ``VDD`` and 36 ``VSS``
Pitch                    32.4 um in both directions
First bump               ``VDD`` at (16.200, 16.200) um from the top's origin,
                         nets alternating along rows and columns
Pad                      16 um, feeding the three M9 straps of its net under
                         it at both ends and the middle, 324 feed points a
                         net
=======================  ======================================================

The die's bump map must put a bump of the right net over each of these
points of every copy.

6.3  Drop and power
~~~~~~~~~~~~~~~~~~~

The static drop limit of 2.5% per rail, counted from the bumps, is shared
between the levels because their drops add. The shares and the measured
figures are the following.

===========  =======  ==========================  ==========  ==================
Level        Share    Measured VDD / VSS          Power       Run
===========  =======  ==========================  ==========  ==================
engine       1.0%     0.79% / 0.83%               76.82 mW    area sign-off 1
top          1.5%     1.42% / 1.28%               324.6 mW    area sign-off 1
===========  =======  ==========================  ==========  ==================

Power is sign-off's figure on the bench's workload run at the typical corner.
The top's figure counts each engine with its own 76.82 mW, and the macros
draw the specification's 3 mW per 1R1W and 4 mW per 256x64 macro. At 0.7 V
the top draws about 464 mA, near 13 mA for each of its 36 ``VDD`` bumps.
The worst drop at the top lies at the middle of the engines' power pins
(``u_engine_1`` on VDD, ``u_engine_3`` on VSS).

----------------------------------
7  Reserved tracks and layers
----------------------------------

The product rules reserve every fifth track, counted from the first track of
each level's own grid, for routing above the level. The abstracts leave
those tracks open, each with its wire and the least spacing on either side,
and close the rest of the layer.

================  =====  ==========  ===============================  ======
Level             Layer  Direction   Reserved tracks (um)             Count
================  =====  ==========  ===============================  ======
``txs_top``       M7     vertical    x = 0.016 + 0.320 k              1,215
``txs_engine``    M6     horizontal  y = 0.016 + 0.320 k              502
================  =====  ==========  ===============================  ======

Signal wires run on M2 to M6 in the engines and on M2 to M7 at the top, and
M1 serves pin access. Clock trunks run on M5 and M6 in the engines and on M6
and M7 at the top. The rules reports of both levels, written from the routed
databases, show no signal shape on a reserved track, no padding violation
and no trunk wire off its layers (``rules_txs_engine.rpt``,
``rules_txs_top.rpt``, make views).

--------------------
8  Scan
--------------------

Every flop is a scan flop, and every one but the spare flops (section 12)
lies on a chain. The chains are stitched in placement order after
the first placement and ordered again within each chain once the clock
tree stands, leaf by leaf of the tree, each chain keeping its registers,
length and last register; the scan order below is written at that step and
checked against the final layout by the floorplan check. No chain mixes
clocks. Each register's SI takes the QN of the one before it, so
the shifted data is inverted at every stage. The chains are the following
(``scan_chains.txt`` of each level, make views).

===============  =========  ==========  =========================  ==========
Chains           Clock      Length      Ports at the top           Load time
===============  =========  ==========  =========================  ==========
top 0 to 2       core_clk   573 to 574  ``scan_in[2:0]``,          5.74 us
                                        ``scan_out[2:0]``
top 3            apb_clk    86          ``scan_in[3]``,            0.86 us
                                        ``scan_out[3]``
engine e,        core_clk   2,254 to    ``scan_in[4+4e+k]``,       22.55 us
chain k                     2,255       ``scan_out[4+4e+k]``
===============  =========  ==========  =========================  ==========

Shift runs at 100 MHz on both clocks with ``scan_en`` high, so a load takes
10 ns for each flop of the longest chain. The top's own ``scan_out[3:0]``
are tied to 0 in the RTL and driven by the chains after stitching. A shift
simulation through every chain of the routed netlists is one of the
project's own checks (``make own-checks``).

-------------------------------------
9  Corners, derates and estimates
-------------------------------------

9.1  Corners
~~~~~~~~~~~~

Sign-off times both modes at each of the kit's corners below, with 5% early
and late derates on every cell and net and 10% on instances that have only
a typical view. The routed parasitics come from the kit's one set of
extraction rules, so the hand-off carries one SPEF per level, which serves
every corner. Sign-off extracts its own parasitics.

=========  ==========  ======  ===========  ==============================
Corner     Kit corner  Supply  Temperature  Use
=========  ==========  ======  ===========  ==============================
slow       SS          0.63 V  100 C        setup and hold
typical    TT          0.70 V  25 C         timing, power and drop
fast       FF          0.77 V  0 C          setup and hold
=========  ==========  ======  ===========  ==============================

9.2  Typical-only SRAM views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit gives the register files and tables one timing view, at the typical
corner, and the constraints derate their instances by 10%. Every figure on a
path into or out of one of the 34 macros is therefore an estimate. This
covers hold into the macros' pins, which the flow's ECO stage holds at 5 ps
or more on extracted wires, and the stages that the specification, section
5, marks as estimates.

Each Liberty view marks as an estimate every pin whose paths run through a
typical-only view, in its comment and beside the pin. No port of either
level reaches a macro without a register between, so no pin of the current
views is marked (make views).

The top's Liberty views leave out the path exceptions that end at a clock
or pass through a pin, as the writer warns, so any arc that one of them
would relax is timed as a single cycle and the view is tighter than the
block.

9.3  Timing through the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` reads each level's final netlist with its SPEF and the
constraints view of each mode and corner in OpenROAD, the top with the
engine's Liberty views. The worst slacks are the following (make views,
``readback.txt``).

==========  =====  ==========  ==========  ==========  ==========
Level       Mode   Setup SS    Hold SS     Setup FF    Hold FF
                   (ps)        (ps)        (ps)        (ps)
==========  =====  ==========  ==========  ==========  ==========
engine      func   +32.2       +25.0       +316.0      +9.3
engine      shift  +4,724.2    +25.0       +4,855.0    +9.3
top         func   +37.7       +25.5       +187.5      +10.0
top         shift  +659.2      +25.5       +884.3      +10.0
==========  =====  ==========  ==========  ==========  ==========

The shift rows above cover only the registers on ungated branches. With
``scan_en`` held at 1, OpenROAD's timer passes no rising edge through a
clock gate, so the registers behind one go untimed (engine 11,162
endpoints at SS and FF and 11,004 at TT, against 19,657 in the functional
mode). On release 1.0's layouts the router's timer timed all 19,657 in the
shift mode (shift endpoints 1); that comparison was not repeated on these
layouts. A chip team that times the shift mode in OpenROAD must allow for
this.

Sign-off, with its own extraction, measured +36.6 ps setup and +8.8 ps hold
in the engine and +35.2 ps and +9.4 ps at the top (area sign-off 1).

--------------------
10  Known limits
--------------------

The design is not signed off as a whole while items stand in the pending
list. The open items that bear on integration are the following.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Limit
     - Figure
     - Run
   * - Hold margin at FF
     - +6.1 ps engine, +10.1 ps top, +7.9 ps flat on the router's SPEF
       and +7.8 ps flat on sign-off's extraction. The top's own
       constraints give its ``core_clk`` inputs a minimum delay of -10 ps
       (section 4.2).
     - scheduler sign-off 3, own checks on the same layouts
   * - Skew across the hierarchy
     - 72.3 ps at SS and 72.1 ps at FF on sign-off's extraction and 61.1 ps
       at SS on the router's SPEF, against 100 ps (aim 50 ps)
     - own checks on the layouts of scheduler sign-off 3
   * - Drop at the top
     - 1.45% on VDD against the top's 1.5%
     - scheduler sign-off 3
   * - Enqueues with every slot in one backlog bank
     - 726 to 728 a kcycle per engine against 1,000, with 16 destinations
       in one bank, random classes and records of 64 to 320 bytes at the
       full port rate, in the first 1,500 cycles of the stream into an idle
       engine. Three attempts reached at most 775 and are not merged.
     - own check one-bank, enqueue bank 1 to 3
   * - Four-flit offers beside one-flit grants
     - drain window missed at seed 37 of seeds 20 to 59 from zero register
       start values, and at seeds 32, 37 and 47 from random ones; the
       bench's seed 8 passes, at gate level too
     - scheduler repair, third round
   * - Shift-mode timing in OpenROAD
     - registers behind a clock gate untimed with ``scan_en`` at 1 (engine
       11,162 of 19,657 endpoints timed in the read-back)
     - make views on release 1.1's layouts, shift endpoints 1; not run
       again on scheduler layout 3

--------------------------
11  Views and commands
--------------------------

``make views`` writes every view below into ``build/views`` from the final
databases in ``build/layout`` as they stand, and never redoes a layout for
them (``VIEWS=folder`` writes elsewhere). It fails when a database file or a
view is missing or empty, and when a read-back session below reports an
error or a warning other than two known ones of the kit. ``make
layout-engine layout-top`` rebuilds the databases.

===============================  ===========================================
File                             Content
===============================  ===========================================
``txs_top.gds``,                 layout streams, without time stamps
``txs_engine.gds``
``txs_top.lef``,                 abstracts with pins, supply pins and
``txs_engine.lef``               obstructions open on the reserved tracks
``<level>_<mode>_<corner>.lib``  Liberty views, 12 in all, each written in
                                 a session of its own without driving cells
``<level>_<mode>_<corner>.sdc``  constraints as sign-off reads them in that
                                 mode and corner
``<level>.v``, ``<level>.pg.v``  final netlists, without and with supply
                                 connections
``<level>.spef``                 routed parasitics, one extraction
``pins_<level>.csv``             pin tables
``spares_<level>.csv``           spare tables, written only when every
                                 register has two complete spare groups
                                 within reach (section 12)
``rules_<level>.rpt``            rules reports
``manifest.txt``                 size, sha256 and source database of each
                                 view
``readback.txt``                 summary of the read-back sessions
===============================  ===========================================

Each view is read back once as a die flow would read it. The read-back
sessions are the following.

======================  ====================================================
Read-back               Check
======================  ====================================================
Layout stream           KLayout finds one top cell of the level, its box
                        equal to the abstract's size, and no time stamp
Abstract and Liberty    OpenROAD links one instance in a harness from the
                        abstract and the three views of a mode, the pin names
                        of abstract, Liberty and netlist agree, the size
                        equals the final DEF's die, and paths are timed at
                        every corner
Netlist and SPEF        OpenROAD links the final netlist, reads the SPEF and
                        the constraints view, and times setup and hold
Netlist with supplies   OpenROAD links it on the abstracts, and every supply
                        pin lies on its own net
======================  ====================================================

The other commands are the following.

=========================  ================================================
Command                    Result
=========================  ================================================
``make pin-tables``        copies the pin tables into ``doc/``
``make spare-tables``      copies the spare tables into ``doc/``
``make view-pictures``     ``<level>_routing.png``, placed cells, the
                           longest signal nets and a frame round each
                           spare group of each level
``make signoff``           both levels from the RTL to GDS, with sign-off
``make ECO=<name> eco``    a metal-only change of ``eco/<name>/`` on the
                           released layouts (section 13)
=========================  ================================================

--------------------
12  Spare cells
--------------------

Both levels carry groups of spare cells for changes in the metal layers
alone, as the specification, section 11, describes. A group holds two scan
flops (``SDFHx1``), nine gates (``NAND2xp5``, ``NOR2xp33``, ``AOI22xp5``,
``OAI22xp5``, ``XOR2xp5``, two ``INVx2``, ``BUFx2`` and ``BUFx4``) and two
tie cells, all RVT. Every input is tied to one of the group's ties and
every output is open. The flops' clock pins are on ``core_clk``, so the
flops are sinks of the tree like any register, but they lie on no scan
chain.

The spare tables ``doc/spares_txs_engine.csv`` and
``doc/spares_txs_top.csv`` list every spare cell of a level with its
instance name, master, group, role, lower left corner in um and
orientation in the final layout. Cells are named ``spare_g<n>_<role>`` and
the tie nets of a group ``spare_g<n>_low`` and ``spare_g<n>_high``.

Every register of either level has two complete groups within 20 um,
counted as the Manhattan distance from the register's centre to the
farthest cell of each group. The layouts of run record "Scheduler repair"
gave the following (own check ``spare-reach``).

==============  ======  ======  ==================  ==================
Level           Groups  Cells   Worst nearest       Worst second
                                group (um)          group (um)
==============  ======  ======  ==================  ==================
``txs_engine``  65      845     17.0                19.1
``txs_top``     113     1,469   16.0                17.3
==============  ======  ======  ==================  ==================

A change in the metal layers alone can therefore build, near any register,
a register of up to four bits with its enable and about a dozen gates from
the flops and gates of two groups. It can add no cell, change no cell's
threshold voltage or size, and move no cell. A spare flop has only the QN
output, so it gives its bit inverted. Since the spare flops are already
clocked, such a change connects only their D and Q and no clock leaf. The
gates, the ties and the tie nets are marked dont_touch in the database,
which refuses to connect a marked net or instance, so a change clears the
mark on the cells and nets that it uses first.

--------------------------
13  Metal-only changes
--------------------------

A change in the metal layers alone is written as a patch in ``eco/<name>/``
and applied by ``make ECO=<name> eco`` to the released final databases,
which ``make`` rebuilds from the committed files. The patch holds
``rtl.diff`` (empty where the function is unchanged) and an edit list
for each level it touches, ``txs_engine.tcl`` or ``txs_top.tcl``. An
edit list uses four commands, ``create_net``, ``connect``, ``disconnect``
and ``move_loads``, which ``flow/lib/metal_eco.tcl`` describes. The stage
applies the edits, takes the wires off every net whose pins changed,
routes those nets again and checks the result. It stops on any cell whose
master, place, orientation or status changed, on a net left with two
drivers or with loads and no driver, on any router, antenna or wiring
fault, and on negative slack. It writes the database, DEF, GDS, netlist,
the router's SPEF, a rules report and the list of nets routed again to
``build/eco/<name>/<level>/``. The flow has no metal fill, and the filler
cells belong to the base layers, which the stage leaves as they are.

``make`` applies ``rtl.diff`` to a copy of ``rtl/`` and synthesizes the
copy with the release's synthesis settings. That netlist is the reference
of sign-off's equivalence check for the change. ``make ECO=<name>
signoff-eco-engine signoff-eco-top`` signs the change off with
``signoff/txs_engine_eco.toml`` and ``signoff/txs_top_eco.toml``. Each
carries the level's locked limits and the settings that it shares with
the release (``signoff/txs_*.common.toml``), and a ``[frozen]`` table
whose start is the released layout and which keeps the base layers, pins,
pin order and outline.

The trial of run record "ECO trial 1" put a spare inverter pair into one
net behind a register of the rate pipeline and of the grant loop. At each
level the stage routed four nets again and moved, added and removed no
cell, and sign-off's logic and timing groups passed with the levels' worst
setup and hold unchanged. The trial is not part of the released layouts.
A change with a non-empty ``rtl.diff`` has not been tried, and sign-off's
``rtl`` check reads ``rtl/`` itself, so such a change must also point the
configuration's design at the patched copy.
