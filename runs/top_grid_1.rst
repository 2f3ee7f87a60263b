.. ---------------------------------------------------------------------------
.. top_grid_1.rst - top power grid and bump feed for static drop
.. ---------------------------------------------------------------------------

===============================
Top, power grid and bump feed
===============================

The top groups run read a static drop of 9.15% on VDD and 8.97% on VSS
against the top's share of 1.5%, worst at the terminal of ``u_engine_1``.
That run fed the grid over whole M9 straps. With the flow's bump points as
sources, a study on the floorplan with sign-off's resistances and the
engines at their run's power read 90.4 mV (12.9%).

The sign-off solver draws a hardened block's current at the middle of each
of its pin shapes. Each engine's 110 mA therefore enters its 70 least-width
M6 power pins at their midpoints, a line down the middle of the engine, and
every layer of the top grid had to carry it there. Setting one layer at a
time to no resistance divided the 90.4 mV as follows: M9 and the bump feed
26 mV, M8 20 mV, M7 25 mV and the M6 pins with their V6 cuts 17 mV. The M7
straps, least-width pairs every 2.56 um, carried the current 21.6 um between
M8 straps, and a pin's midpoint could lie 1.28 um from the nearest V6 cut.

The grid was changed as follows.

=========  ==================================  ==============================
Layer      Before                              After
=========  ==================================  ==============================
M5         0.12 um pairs every 10.8 um         every 5.4 um
M7         least-width pairs every 2.56 um     over the engines, a strap on
                                               each of the four free tracks
                                               of every five
M8         1.6 um pairs every 21.6 um          0.78 um pairs every 2.56 um,
                                               in step with the engine pins
M9         1.6 um pairs at each bump column    1.6 um pairs every 5.4 um,
                                               three under each pad
Bumps      43.2 um pitch, not given to         32.4 um pitch, 78 bumps, given
           sign-off                            as power.sources
=========  ==================================  ==============================

Over each engine the M7 straps run half a pin period past the first and last
pin rows, so the signal pins on the engine's edges stay clear, and the
reserved tracks stay empty. Each strap has a via onto every pin of its net
that it crosses and the grid builder's via array into every M8 strap of its
net. The M8 power strap lies 0.22 um below each engine power pin and the
ground strap 0.22 um above each ground pin, with 0.5 um between them. Each
16 um bump pad covers three M9 straps of its net and feeds them at both ends
of the pad and at its middle, 351 points a net. The study read 11.2 mV
(1.59%) with bumps at 43.2 um and 7.9 mV (1.13%) at 32.4 um. On the routed
layout with the cells' power, a clock buffer at the end of a west strip row
beside ``u_engine_0`` then read 10.7 mV, 10 um along its rails from the last
M5 strap. M5 straps every 5.4 um brought it to 5.6 mV.

Sign-off's power and ir groups were then run on the changed layout, with
the engine's own power run on the same engine GDS beside it (77.04 mW). The
drop no longer fails, and the pending row for it can go.

.. code-block:: text

   PASS  power  325.46 mW; each txs_engine counts with the 77.04 mW of its own run
   ir    drop/VDD  1.1581 % (at most 1.5), 8.11 mV at u_engine_3 (366.552, 108.88)
         drop/VSS  1.184 % (at most 1.5), 8.29 mV at
                   u_dest_table.u_descriptor_copy.u_macro (9.062, 83.376)
         fail pending/*: nothing fails under the pending row txs_top:ir

The table below compares the groups run with this one.

=============================  ======================  ======================
Figure                         Before                  After
=============================  ======================  ======================
Static drop VDD                9.15%, ``u_engine_1``   1.16%, ``u_engine_3``
Static drop VSS                8.97%                   1.18%, descriptor table
Feed                           whole M9 straps         78 bumps, 351 points a
                                                       net
Setup at SS, hold at FF        +61.3 ps, +9.5 ps       +57.2 ps, +9.2 ps
Router violations              0                       0
Rules report                   pass                    pass
=============================  ======================  ======================

The commands were ``make THREADS=4 LAYOUT_THREADS=4 layout-top`` in a build
folder of its own, once before the change and once after it with the engine
and the top netlist kept, ``signoff run signoff/txs_engine.toml --only
power,drc`` and ``signoff run signoff/txs_top.toml --only power,ir``. The
before figures of timing are from the first build, the drop from the groups
run. The worst VSS point moved to the descriptor table, whose 4 mW from the
specification is added to its own power at the west edge of the bump array.

One layout of the changed grid left 8 clock trunk segments (0.6 um) on M4
and M5 in the north strip and failed the rules report, as an earlier top
route had once. The next layout, after the M7 straps were ended short of
the engines' edges, passed, so that fault can come back. DRC of the changed
grid was checked only with the kit's deck on ten 10 um windows of the GDS
(engine middle and edges, channel, strips). It found no marker beyond the
rules that stock blocks break, apart from latch-up markers in three windows
whose cut left out the nearest tap. The drc and lvs groups and a whole
sign-off run were not made.
