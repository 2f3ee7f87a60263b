.. ---------------------------------------------------------------------------
.. flat_trace_1.rst - where flat setup loses 25 ps on the engine's worst path
.. ---------------------------------------------------------------------------

======================
Flat trace, first run
======================

1  Question
-----------

On the layouts of release 1.1, flat timing (the own check ``flat-timing``)
gives +11.8 ps of setup at SS on the engine's worst path, from
``g_bank[0].u_backlog.update_activate`` to ``u_sched.queue_count[34]``. The
engine's own sign-off gives the same path +36.6 ps ("area sign-off 1").
Flat timing reads the router's SPEF of each level; sign-off reads its own
extraction. This run places the 24.8 ps between the two figures.

2  Run
------

``scripts/arc_probe.tcl`` was run in the router's shell on two threads at
SS, on the working build that holds the layouts of area sign-off 1 (equal
by sha256 to those that the flow of ``c8012da`` builds). It reads the
kit's SS libraries, links either the engine alone or the top with its four
engines, reads the chosen parasitics and constraints, and prints the worst
setup path through ``_60635_/CON``, the timing graph's stored delay of three
arcs on that path (minimum and maximum) and the delay calculator's report
of the same arcs. Sign-off's extraction was taken from the parasitics
folders of the two area sign-off 1 runs. Each session took 20 to 40 s.
A flat session with sign-off's extraction was started as follows, from the
repository with the build folder in place::

  PROBE_LEVEL=flat PROBE_LAYOUT=build/layout \
  PROBE_ENGINE_SPEF=build/signoff/txs_engine/parasitics/SS.spef \
  PROBE_TOP_SPEF=build/signoff/txs_top/parasitics/SS.spef \
  PROBE_ARCS="_60635_/A:_60635_/CON _60636_/B:_60636_/Y _60637_/B2:_60637_/Y" \
  $PNR -threads 2 -exit scripts/arc_probe.tcl

where ``$PNR`` is the router's shell, as the make variable ``PNR`` names it.
``PROBE_LEVEL=engine`` times the engine alone, ``PROBE_ENGINES`` names the
engines whose parasitics are read (engine 1 by default), and
``PROBE_SDC=0`` leaves the constraints out.

The following table gives the slack of the path in each session.

======================================  ===============================  =========
Session                                 Parasitics                       Slack
======================================  ===============================  =========
engine alone                            router's SPEF                    +31.7 ps
engine alone                            sign-off's extraction            +36.1 ps
top and engines, flat, four engines     router's SPEF (the own check)    +11.8 ps
top and engines, flat, engine 1 only    sign-off's extraction            +16.3 ps
======================================  ===============================  =========

The flat session with sign-off's extraction gave +16.3 ps in each of these
variants: parasitics read for engine 1 alone or for all four, the top's
parasitics read or left out, and one thread instead of two.

3  Arcs
-------

The path's cells, input slews and output loads are the same in both
sessions: ``_60635_/A`` has a slew of 92.2 / 62.7 ps rising and
80.9 / 38.7 ps falling (maximum / minimum) in both, and the delay
calculator's report of ``_60635_`` A falling to CON rising gives the same
pi model (C1 1.427 fF, Rpi 0.060 kOhm, C2 0.012 fF) and 43.66 ps in both.
The delays stored in the timing graph differ in the flat session, as the
following table gives (ps, minimum : maximum, before the 5% derate).

===================================  ==============  ==============
Arc                                  Engine alone    Flat
===================================  ==============  ==============
``_60635_`` A fall, CON rise         35.20 : 43.66   6.74 : 54.72
``_60636_`` B fall, Y fall           26.37 : 35.77   11.47 : 39.76
``_60637_`` B2 fall, Y fall          31.59 : 33.31   21.81 : 36.89
===================================  ==============  ==============

The flat graph also holds a minimum output slew at ``_60635_/CON`` of 18.2
ps rising against 55.5 ps in the engine alone. The same differences stand
when both sessions read no constraints at all.

4  Finding
----------

Of the 24.8 ps, 4.5 ps come from the router's SPEF against sign-off's
extraction (+11.8 against +16.3 flat, +31.7 against +36.1 alone), 0.5 ps
from sign-off's timer against the router's on the same extraction (+36.6
against +36.1), and 19.8 ps from the flat session: its data path is 19.7 ps
longer, 19.5 ps of it on the last three cells (11.7, 4.1 and 3.7 ps after
derate), and its clock paths, which run through the top's tree, differ in
launch, capture and reconvergence credit by a net 0.1 ps. The same
session's delay report does not reproduce the stored delays of those
cells. The flat figure is therefore the
more pessimistic reading of this path. The stored minimum delays are lower
in flat as well, which would make flat hold the more pessimistic reading on
such arcs; the hold paths were not probed.

Why the flat session stores these delays was not found: the input slews,
the parasitics, the thread count, the constraints and the number of engine
parasitics read were ruled out as above. Nothing in the flow or the checks
was changed by this run, and the flat check keeps its figure.
