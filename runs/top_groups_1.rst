.. ---------------------------------------------------------------------------
.. top_groups_1.rst - top level sign-off, one group at a time
.. ---------------------------------------------------------------------------

=============================
Top, sign-off groups
=============================

The top was rebuilt by make on the engine's second layout (die 433.7 x
217.4 um, 18,477 instances of its own) and sign-off was run one group at a
time, because a whole run would not have finished in the time left. The
timing, layout, logic and deck groups ran; the function group did not.

.. code-block:: text

   slack       setup +55.7 ps SS, hold +10.0 ps FF
   clocks      latency 267 ps, skew 36 ps, slew 35.0 ps (limit 60)
   routing     0 violations, 0 opens of 18,419 nets, 0 shorts
   drc, lvs    no judged marker (194 of 968 windows), 0 opens, 0 shorts
   power, ir   open: the workload ran apb_clk at 2.5 ns
   structure   open: grant_class[2,5,8,11] constant; apb_paddr[1:0],
               enq_data[31:29] unread
   rtl         open: 153 of 1741 registers of u_sublink_match differ
   crossings   open: the shift-mode entry for the resets matches nothing

Fixes that followed. The constant class bits and the unread address and
reserved bits are listed under [[allow]] with their reasons, and a rerun of
the structure group passed. The power workload is now the workload run with
the APB clock at its signed-off 10 ns, and a rerun of the power group passed
at 325.4 mW (each engine counted with its own run's 77.07 mW). The shift-mode
crossing entry was removed, since the constraints now time the reset ports,
and a rerun of the crossings group passed. The 153 registers of the
matching stage remain: synthesis restructured them, and the equivalence
proof of the top netlist that would list them as retimed has not been run.

A mutants-only run of the top caught 26 of 30 (passing) and 10 of 20 control
mutants (50%, at least 70).

With the power known, the drop group ran too and failed: 9.15% on VDD and
8.97% on VSS against the top's share of 1.5%, worst inside ``u_engine_1``.
The run fed the grid over the top's M9 pin shapes only, since the bump feed
points that the flow writes are not yet given to sign-off, and the top's M7
straps join the engines over their least-width M6 pins. Both need work in
the grid scripts; the miss stands in the pending list.
