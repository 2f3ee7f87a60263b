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
arcs on that path (minimum and maximum), the slews at their pins and the
delay calculator's report of the same arcs. Sign-off's extraction was taken from the parasitics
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

Reading sign-off's extraction for engine 1 into the flat session warns
that 251 loads of 167 nets are not joined to their drivers by resistors,
which the engine alone does not. With the router's SPEF there is no such
warning, and the stored delays differ in the same way (6.70 : 54.93 ps on
the first arc), so those loads are not the cause.

Why the flat session stores these delays was not found: the input slews,
the parasitics, the thread count, the constraints and the number of engine
parasitics read were ruled out as above. Nothing in the flow or the checks
was changed by this run, and the flat check keeps its figure.

5  The flat check on sign-off's extraction
------------------------------------------

The flat check itself was also run with sign-off's extraction in place of
the router's SPEF: ``make flat-paths-func-slow-max`` and
``flat-paths-func-fast-min`` with ``CHECKS_LAYOUT`` set to a folder of links
that hold each level's final netlist and, as ``final.spef``, sign-off's
parasitics of that level from area sign-off 1. Sign-off extracts once and
writes the same parasitics for SS, TT and FF (the files compare equal at
both levels). The following table gives the check's figures in the
functional mode.

================================  ==============  ======================
Figure                            Router's SPEF   Sign-off's extraction
================================  ==============  ======================
Setup at SS                       +11.8 ps        +16.3 ps
Hold at SS                        +25.0 ps        +24.2 ps
Setup at FF                       +149.2 ps       +139.6 ps
Hold at FF                        +9.2 ps         +0.7 ps
Skew of ``core_clk``, SS / FF     76.1 / 73.4 ps  87.1 / 82.0 ps
================================  ==============  ======================

The hold path at FF is the same in both: the input ``scan_in[0]`` through
its input buffer and two hold buffers to the SI pin of
``u_mark_intake.spare_record[8]``. Its minimum input delay is 0 from the
clock's arrival at a reference register, which sign-off's SDC procedure
``at_mean_arrival`` takes at the mean clock arrival of the registers. In
flat timing most ``core_clk`` registers lie in the engines, and the
reference register is one of engine 1. With sign-off's extraction the capture
clock reaches the register 36.1 ps after the reference, against 28.7 ps
with the router's SPEF. The top's own sign-off, in which the engines are
timing views, gives +9.4 ps for the top at FF. How much of the 8.5 ps comes
from the extraction and how much from the flat session's stored delays
of section 4 was not traced. Both figures meet the limit of 0, and no
change was made for them.

