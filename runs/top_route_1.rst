.. ---------------------------------------------------------------------------
.. top_route_1.rst - first routed top, from patched constraints
.. ---------------------------------------------------------------------------

=====================
Top, first routing
=====================

The top was taken to a routed GDS stage by stage outside make, from the
copy of the constraints described in the first top placement record, with
the engine views of the first routed engine.

The top's clock tree was balanced to the engines' clock pins using the
insertion that the views give. Top registers at SS arrived at 255.8 to
284.7 ps and engine registers at 249.6 to 282.3 ps, a span of 35.1 ps at SS
and 25.6 ps at FF against the limit of 100 ps. Global routing ended with no
overflow, but the first routes asked for 18,616 tracks more than there were,
along the engines' north edges, where the north strip carries east-west
traffic past the engine pins. Detailed routing M2 to M7 with every fifth M7
track reserved ended with no violation.

Setup at SS was +52.3 ps and hold at FF +9.5 ps, with 21.2% of the top's
instances in SLVT. One earlier run left 6 trunk segments (0.5 um) on M5
beside an engine corner. This one passed the rules report, so that fault
can come back.
