.. ---------------------------------------------------------------------------
.. top_place_1.rst - first top placement, stopped by the constraints
.. ---------------------------------------------------------------------------

==========================
Top, first placement
==========================

The flow stops a placement on any unconstrained endpoint. The first top
placement stopped there: the constraints gave ``core_rst_n`` and
``apb_rst_n`` no input delay, so both ports and the first stages of their
synchronizers were untimed. The constraints now give both ports an input
delay with the bound that the crossing needs.

A copy of the constraints with only those two lines added placed the top
at +30.3 ps at SS (ideal clocks). The worst path ran through the sublink
matching stage, from ``g_offer[2].u_offer_reg.offer_class[0]`` to
``u_sublink_match.match_bytes[27]`` in 24 stages, and the next from
``u_credit.return_class[9]`` to ``u_credit.overflow`` at +49.1 ps.
