.. ---------------------------------------------------------------------------
.. flat_paths_1.rst - worst flat paths of the release layouts
.. ---------------------------------------------------------------------------

=====================
Flat paths, first run
=====================

1  Run
------

The flat timing check gives only each corner's worst slack. Its paths were
read with ``make flat-paths-func-fast-min``, ``flat-paths-shift-fast-min``
and ``flat-paths-func-slow-max`` (scripts/flat_paths.tcl, which runs the
flat check and then prints the worst paths of each clock, all and from
registers only). The layouts were those of the clean run of release 1.0
(commit ``6faf3e3``), whose final DEF, GDS and netlists match the working
build of ``ac2ce72`` by sha256. The same three runs, and a first probe of
the hold paths, were made on the working build first, with the same paths
and figures, and took 11 to 13 s each.

2  Hold at FF
-------------

The thinnest hold margins lie at the top's input ports, not between
registers. The constraints give every input a minimum delay of 0 from the
clock's arrival at a reference register of each clock (162.2 ps for
``core_clk`` and 54.2 ps for ``apb_clk`` at FF), so an input may change as
that register is clocked. The registers that capture these inputs are
clocked 6 to 20 ps after their reference.

The following table gives the worst paths of each kind in the functional
mode. The shift mode gives the same paths and figures.

=============================  ========================================  ==========
Start                          End                                       Hold (ps)
=============================  ========================================  ==========
``scan_in[0]``                 ``u_mark_intake.spare_record[2]`` (SI)    +7.3
``enq_data[6]``                ``u_intake.head_record[6]``               +8.0
``enq_data[13]``               ``u_intake.spare_record[13]``             +8.0
``apb_pwdata[17]``             ``u_apb_bridge.hold_wdata[17]``           +9.8
register ``g_offer[3]...``     ``u_regs.rdata_in[2][19]`` (SI)           +10.0
register ``lane_slot[8]``      ``u_engine_0/u_sched.lane_class[3]``      +11.4
register ``hold_wdata[4]``     ``u_apb_bridge.rdata_q[16]``              +13.2
=============================  ========================================  ==========

The port paths already hold one or two hold buffers after the input buffer.
A chip driver that changes these inputs earlier than the clock at the
mean of the top's registers eats into these figures ps for ps, which the
integration notes state.

3  Setup at SS
--------------

The worst flat setup path (+26.1 ps) runs inside engine 2, from the rate
table lane's ``fetch_hit_update`` through the rate update arithmetic (26
cells, two full adders among them) to ``u_rate.u_lane_1.update_word[6]``,
launched and captured on two leaves of one branch of the engine's tree. The
engine's own sign-off gives +35.9 ps at SS with its own extraction, so flat
timing reads about 10 ps less. Whether that path is the same one and where
the 10 ps go was not worked out.

Lines from ``func-slow-max.log``::

   282.8 ^ u_engine_2/u_rate.u_lane_1.fetch_hit_update$_SDFF_PP0_/CLK
  1302.8 ^ u_engine_2/u_rate.u_lane_1.update_word[6]$_DFF_P_/D
  1329.0   data required time
    26.1   slack (MET)

Nothing was changed from this reading.
