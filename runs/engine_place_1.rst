.. ---------------------------------------------------------------------------
.. engine_place_1.rst - first placement of the engine
.. ---------------------------------------------------------------------------

=============================
Engine, first placement
=============================

The engine netlist of 37,321 cells (8,159 registers) was placed on a die of
108.0 x 135.5 um at 52.5% row utilization, with the backlog macros mirrored
on the west edge and the rate and ring macros on the east edge. Timing is
at SS with ideal clocks, 5% derates and 30 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Slack
     - Stages
     - Start
     - End
   * - +17.4 ps
     - 24
     - u_rate.u_lane_0.u_sram.u_macro/rdata_out[50]
     - u_rate.u_lane_0.fetch_refill[17]/D
   * - +28.8 ps
     - 20
     - g_bank[0].u_backlog.update_activate
     - u_sched.queue_count[17]
   * - +33.9 ps
     - 27
     - u_sched.current[1]
     - u_sched.deficit[62]

An earlier netlist of the same hour placed at +1.6 ps, on a 42-stage path
from ``u_intake.same_queue`` to ``u_active.inflight``. The intake's issue
choice was registered one stage earlier in the RTL, which removed that path.
The remaining worst path is the refill product straight after the rate
macro's read, whose 0.22 ns clock-to-output rests on a typical-only model
(estimate).

The top was then about 518 x 259 um, 97% of its rows empty, because the
engine was wide. This run decided the reshaping in the second layout run.
