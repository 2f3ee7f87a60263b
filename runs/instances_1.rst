.. ---------------------------------------------------------------------------
.. instances_1.rst - placed instance count by kind and cause
.. ---------------------------------------------------------------------------

=====================================
Placed instances, by kind and cause
=====================================

1  Result
---------

The own check ``cell_mix`` counts the placed instances of the top and four
engines, fill and taps aside, against a ceiling of 204,000 (twice the
estimate of about 102,000). The layouts that make built at commit
``ec5e321`` held 207,946. The layouts built at commit ``ac2ce72`` hold
196,171 and the check passes. The RTL, the synthesis script and the
constraints did not change between the two, so the synthesized engine is the
same netlist (40,863 cells, 9,018 registers). The top was synthesized again
against the engine's new timing view (9,630 to 9,577 cells).

The following table gives the counts, taken from each level's final DEF by
instance name.

===============================  ==========  ==========
Kind                             ec5e321     ac2ce72
===============================  ==========  ==========
engine, all placed instances     47,481      44,801
engine, hold buffers             2,849       1,281
engine, repair buffers           2,440       794
engine, rebuilt logic cones      1,409       491
engine, clock buffers            754         754
engine, inverters on a QN        5,251       5,161
top, all placed instances        18,022      16,967
top, hold buffers                941         733
top, repair buffers              2,813       1,032
top, load and slew buffers       4,209       5,024
top and four engines             207,946     196,171
===============================  ==========  ==========

Inverters on a QN are counted in the final netlist as inverters whose input
is a register's QN.

2  Hold buffers
---------------

The hold buffers of the engine were classed by the pin that each chain of
buffers ends on.

===============================  ==========  ==========
Class                            ec5e321     ac2ce72
===============================  ==========  ==========
scan shift, QN to SI             1,990       461
register D pins                  266         282
macro data and address pins      244         234
logic before registers           349         304
===============================  ==========  ==========

The flow repaired hold to a margin of 20 ps after the clock tree, on
estimated wires, because its estimate read hold better than sign-off. At
that margin 2,237 endpoints failed, most of them scan hops, whose data path
is a register's clock-to-QN and a short wire. On the routed database the
flow's extraction and sign-off agree to a fraction of a picosecond (engine,
fast corner, hold +9.1 ps in the flow and +8.8 ps at sign-off, at
``ec5e321``), so the margin covered a disagreement of the estimate and not
variation. Hold is now repaired to 5 ps on estimated wires, and to 5 ps on
extracted wires in the new ECO stage on the routed database, which is the
margin that flat timing needs inside a placed engine. At the engine the ECO
stage found 3.4 ps at the fast corner (the register interface's input
registers and ring macro data pins, behind input ports) and added 112
buffers; at the top it found 1.6 ps and added 35. Sign-off reads hold at
+11.2 ps in the engine.

The remaining scan buffers sit on hops whose capturing register is clocked
later than the launching one, by up to the tree's skew. Ordering the chains
by clock leaf after the tree would remove most of them; it is not done.
Macro pins keep theirs because the register files need about 50 ps of hold
at every corner.

3  Repair buffers
-----------------

Timing-driven placement buffered and sized the netlist twice while the
cells were still spread (overflow 0.3 and 0.18), and kept those changes: the
placement log gives 2.22% of area for its first pass. Repair after placement
then found 4 nets to buffer. Placement now leaves the netlist alone
(``-keep_resize_below_overflow 0``), and repair after placement buffers what
the settled placement needs. The engine's repair buffers fell from 2,440 to
794 and its rebuilt cones from 1,409 to 491, with setup at sign-off at
+35.9 ps (SS) against +37.7 ps before. At the top the load and slew buffers
that repair puts on the long nets between the engines and the strips rose by
815, while its repair buffers fell by 1,781.

4  Inverters on a register's output
-----------------------------------

The kit's scan register (SDFH) has only QN, and so has the flop that
synthesis maps to and the floorplan swaps one for one. Synthesis keeps every
register's name and polarity (register policy keep, kept registers, same
polarity), so that the equivalence proof and sign-off's equiv and rtl checks
pair each register with the RTL. A register whose loads want the true value
then gets an inverter behind its QN. Synthesis of the engine with other
settings gave the following counts.

=========================================  ==========  =========  ===========
Settings                                   Registers   Cells      Inverters
                                                                  on a QN
=========================================  ==========  =========  ===========
as built (keep, kept registers, same)      9,018       40,863     5,242
polarity free                              9,018       40,863     5,242
policy free, kept registers                9,018       41,279     4,829
policy keep, registers not kept            8,826       40,451     5,118
policy free, registers not kept            8,802       40,297     3,989
=========================================  ==========  =========  ===========

Under the policy keep the polarity setting changes nothing. Synthesis stores
a register inverted only under the policy free, and then also removes or
joins registers that sign-off's rtl check cannot follow. Whether the checks
pair a register that stores its complement was tried on the engine's final
netlist of ``ec5e321``, with three registers stored inverted by hand (the
complement cell before D, the inverter behind QN removed):
``g_bank[0].u_backlog.read_kind[0]``, ``g_bank[0].u_backlog.update_odd`` and
``g_bank[1].u_backlog.read_merge``.

* sign-off, equiv (194 s): "fail registers: 5 of 9018 registers' next states
  differ from the synthesised netlist", the three registers and the two that
  they feed, and 25 macro inputs.
* sign-off, rtl (447 s): "fail registers: 3 of 9016 registers' next states
  differ from the RTL: g_bank[0].u_backlog.update_odd,
  g_bank[1].u_backlog.calc_merge, g_bank[1].u_backlog.read_merge", and 25
  macro inputs.
* the equivalence proof (288 s): "Verdict: INCONCLUSIVE (exit 2):
  budget-exhausted ... no relation between the registers was found"; the
  placed engine proves in about 15 s without the change.

Neither sign-off check nor the proof pairs an inverted register, so the
inverters stay and the swap to SDFH stays one for one. Absorbing them into
the logic behind would need each load to take the complement, which the
kit's gates do not offer in general.

5  Trial layouts
----------------

Two trial layouts of the engine, from the database of ``ec5e321``, judged
the changes before the flow took them; each ran at 4 to 8 threads in a
scratch folder.

================================================  ==========  ==========  ==========
Trial                                             Hold bufs   Instances   Hold FF
================================================  ==========  ==========  ==========
hold margin 5 ps, from the placed database        1,213       45,839      +7.3 ps
as above, and placement without early buffering   1,025       45,033      +8.7 ps
================================================  ==========  ==========  ==========

Hold is the flow's own extracted figure at the fast corner. After the tree
alone, the margin of 5 ps gave 629 hold buffers against 2,550 at 20 ps. A
trial of the ECO stage on the second layout with a margin of 12 ps added 763
buffers and rerouted 1,618 nets cleanly, which showed the stage's repair and
incremental routing at work before it joined the flow.

6  Not done
-----------

Scan chains ordered by clock leaf, useful skew at the register files, and
the inverters on QN, as above. The top's own count was not broken down
further.
