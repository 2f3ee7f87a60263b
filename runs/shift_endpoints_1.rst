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
and compared with those of the functional session at SS, in OpenROAD with
the views of the release clone. The following table gives the counts.

======================  ==========  ==========  ==========
Session                 All         SI pins     D pins
======================  ==========  ==========  ==========
func, SS                19,657      9,018       9,016
shift, TT               10,824      4,423       4,778
shift, SS               10,664      4,420       4,688
======================  ==========  ==========  ==========

In the shift mode ``scan_en`` is held at 1, and it is the test enable of
every clock gate. OpenROAD's timer then passes only the falling edge through
an ``ICGx1`` cell, so every register behind a clock gate loses its rising
clock and goes untimed. The reference register of the port budgets is
chosen by clock arrival for each corner. At SS in both levels it sits
behind a clock gate (``clockgate$_107`` for the engine's
``u_sched.g_context[2].u_context.front_bytes[5]``), so the input and output
delays that refer to it carry no clock, and the port paths go untimed as
well. These are the 160 engine endpoints missing at SS, for example
``enq_bytes_q[0]$_DFF_P_/D`` ("No paths found").

Every endpoint that a shift session times is also timed in the functional
session, and the functional session times all 9,018 SI pins with the same
clock cells and wires.

3  Effect
---------

The shift-mode figures of the read-back and of the own flat timing check
cover the registers on ungated branches only. The Liberty views hold the
same number of timing groups in both modes and all corners (334 in the
engine, 574 in the top), and their values were not compared. Nothing was changed, and the integration
notes state the limit.
