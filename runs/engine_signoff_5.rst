.. ---------------------------------------------------------------------------
.. engine_signoff_5.rst - engine whole run after the ECO stage
.. ---------------------------------------------------------------------------

=====================================
Engine, whole run after the ECO stage
=====================================

The layout was built by make at commit ``ac2ce72`` at 8 layout threads: the
outline frozen at 86.832 x 181.440 um, hold repaired to 5 ps before routing,
placement without its own early buffering, and the new ECO stage on the
routed database (runs/instances_1.rst). The netlist is the synthesis of the
frozen RTL, unchanged. The bench is that of commit ``63dc684``, with the
one-bank and lone-drain checks. The whole sign-off ran with ``--record`` on
6 cores, beside the top's whole run, in 34 minutes, and passed.

.. code-block:: text

   SIGNOFF PASS txs_engine: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   slack     setup/func/SS 0.035872 ns, rate lane SRAM read data to fetch_refill[18]
             hold/func/FF 0.011237 ns, lane_slot[8] QN to lane_class[3] SI
   ir        drop/VDD 0.86486 %, drop/VSS 0.70786 % (at most 1)
   power     total 77.03 mW on the workload run, corner TT
   coverage  lines 100 %, branches 99.538 %, 431 of 433 covered
   mutants   all 90 % (at least 85), 27 of 30 caught
             control 80 % (at least 70), 16 of 20 caught
   size      40795 cells (at most 66000), buffers and ties aside
   gatesim   24 of 24 items passed

The ECO stage found hold at +3.4 ps at the fast corner on extracted wires,
on the register interface's input registers (``reg_addr_q``, ``reg_wdata_q``)
and on write data of a ring macro, added 112 buffers and resized 8 cells,
and routed 237 nets again with no router, antenna or wiring fault; hold then
read +8.3 ps in the flow and +11.2 ps at sign-off, where the worst hold is
now a scan hop. Setup was +26.1 ps in the flow and is +35.9 ps at sign-off.

The following table compares the run with engine sign-off 4.

=========================  =====================  =====================
Figure                     Engine sign-off 4      Engine sign-off 5
=========================  =====================  =====================
setup, func, SS            +37.7 ps               +35.9 ps
hold, func, FF             +8.8 ps                +11.2 ps
drop VDD / VSS             0.72 % / 0.68 %        0.86 % / 0.71 %
power (TT, workload)       77.04 mW               77.03 mW
placed instances           47,481                 44,801
cell area                  7,184.2 um2            7,039.9 um2
=========================  =====================  =====================

The drop at VDD rose by 0.14 points with the cells' new places; the worst
point is the clock pin of a backlog macro. The run replaced the engine's rows
of ``runs/signoff.csv``. A first whole run of the same layout without
``--record``, with the bench as it stood while its checks were being added,
gave SIGNOFF FAIL on record alone: two new bench figures were not in the
file and the cell area had moved from 7,184.2 to 7,039.9 um2. That is why
this run recorded.
