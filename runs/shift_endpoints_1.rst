.. ---------------------------------------------------------------------------
.. shift_endpoints_1.rst - endpoints timed in shift mode by the read-back
.. ---------------------------------------------------------------------------

===========================
Shift-mode endpoints, run 1
===========================

1  Finding
----------

The read-back of ``make views`` times fewer endpoints in the shift mode than
in the functional mode, and fewer at SS than at TT and FF. In the release
clone (commit ``6faf3e3``) the engine gave 19,657 endpoints in every
functional session, and 10,824 at TT and FF and 10,664 at SS in the shift
sessions. The top gave 4,359 functional, and 2,323, 2,172 and 2,137 shift
endpoints at TT, FF and SS.

2  Cause
--------

The endpoints of the engine's shift sessions were written out at SS and TT
with ``scripts/view_endpoints.tcl`` (the read-back script followed by a list
of every setup endpoint), once in OpenROAD, as ``make views`` runs it, and
once in the router's own timer (the command that ``tools/tools.mk`` names
``PNR``), on the views of the release clone. The
functional session in OpenROAD was listed as well. The following table gives
the counts.

=============================  ==========  ==========  ==========  ==========
Session                        Endpoints   SI pins     Setup (ps)  Hold (ps)
=============================  ==========  ==========  ==========  ==========
func, SS, OpenROAD             19,657      9,018       +29.5       +27.6
shift, SS, OpenROAD            10,664      4,420       +8,918.5    +27.6
shift, TT, OpenROAD            10,824      4,423       +4,809.6    +18.6
shift, SS, router's timer      19,657      9,018       +4,702.7    +27.6
shift, TT, router's timer      19,657      9,018       +4,793.6    +18.6
=============================  ==========  ==========  ==========  ==========

In the shift mode ``scan_en`` is held at 1, and it is the test enable of
every clock gate. OpenROAD's timer then passes only the falling edge through
an ``ICGx1`` cell, so every register behind a clock gate loses its rising
clock and goes untimed. The router's timer passes the rising edge and times
them all. The reference register of the port budgets is chosen by clock
arrival for each corner. At SS in both levels it sits behind a clock gate
(``clockgate$_107`` for the engine's
``u_sched.g_context[2].u_context.front_bytes[5]``), so in OpenROAD the input
and output delays that refer to it carry no clock and the port paths go
untimed as well. These are the 160 engine endpoints missing at SS, for
example ``enq_bytes_q[0]$_DFF_P_/D`` ("No paths found").

The top's shift sessions in the router's timer gave 4,359 setup endpoints,
as in the functional mode, with +783.4 / +23.6 ps at SS and +930.5 / +9.8 ps
at FF (setup / hold). The engine's gave +4,848.2 / +11.4 ps at FF.

3  Effect
---------

The shift rows of the read-back in ``make views`` cover the registers on
ungated branches only. The own flat timing check runs in the router's timer
and times every register in the shift mode (82,327 setup endpoints in both
modes at SS, counted on the release layouts). The count came from a probe
not kept in the repository, which sourced ``scripts/flat_timing.tcl`` and
printed ``llength`` of ``find_timing_paths -path_delay max
-group_path_count 1000000 -endpoint_path_count 1``. A second probe of that
kind reported the hold path into the gated register
``u_engine_0/u_sched.g_context[2].u_context.front_bytes[5]`` in the flat
shift session, clocked through ``clockgate$_107`` (+84.2 ps). The Liberty views hold the
same number of timing groups in both modes and all corners (334 in the
engine, 574 in the top), and their values were not compared. Nothing was
changed, and the integration notes give the figures of both timers.
