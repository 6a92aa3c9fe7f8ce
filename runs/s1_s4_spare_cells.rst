Runs s1 to s4: spare cells of release 1.2
=========================================

Release 1.2 puts spare cells into the 1.1 layouts of both revisions
(``spares/``, ``doc/floorplan.rst``, Spare cells). Runs s1 to s4 are stage
runs of the spare ECO by hand, each on a fresh copy of the r13 1.1 final
databases (``make spares-start-VARIANT spares-change-VARIANT
spares-finish-VARIANT``, 3 threads each), while run r14 used the rest of
the machine. They differ only in how each island's clock leaf chooses the
tree net that it hangs on.

The plan
--------

The planner (``spares/islands.tcl``) read the same figures from both 1.1
layouts in every run:

=====================================  ===============  ===============
                                       base             narrow
=====================================  ===============  ===============
utilization before (own rule)          50.238%          55.107%
area budget to the window, less 0.005  14,589 um2       20,114 um2
points for route diodes
general islands (415.5 um2)            31               44
register-node islands (756.6 um2)      2                2
spare cells                            1,100            1,516
setup paths under 0.25 ns kept clear   53 cells         400 cells
island boxes of 30 / 38 / 45 / 53 um   1 / 8 / 9 / 15   2 / 8 / 6 / 30
=====================================  ===============  ===============

The tree's nets that feed leaf buffers all carry eight loads (233 of 236
at base), so a spare leaf cannot hang one level above the leaves, where it
would match its neighbours. It hangs on a net of the tree with room, which
is earlier or later than its neighbours, and the choice is made by timing
each candidate in place.

s1: leaf beside the net, wire at 0.2 ps per um
----------------------------------------------

The leaf stood beside the chosen net and drove its own wire, up to 300 um,
to the island. The wire was charged at 0.2 ps per um. Both revisions
routed, placed every spare with no start cell moved (0.0 um displacement)
and added one diode at base and three at narrow. The own tree script on
sign-off's extraction then read:

=================================  ===========  ==============
core_clk, slow (own script)        base         narrow
=================================  ===========  ==============
insertion delay                    2.454 ns     2.615 ns
skew                               0.573 ns     0.714 ns (FAIL)
=================================  ===========  ==============

The routed leaf wires added 15 to 170 ps over the estimate, with no clear
dependence on length between 250 and 290 um. At narrow, island g40 had
taken the clock net of an SRAM (``clock_sram_6_1_out``, an
``sg13g2_buf_4`` that drives the SRAM's clock pin), and its flops came out
0.397 ns over the estimate. The sign-off run of s1 at narrow passed every
check that ended (equivalence, rtl, structure, LVS, slack, electrical and
the rest) except ``frozen``, whose entry ``ANTENNA_*`` matched no change:
the netlist comparison passes route diodes over. Its DRC was cut by the
next run's start, and the base run was stopped by the kernel's memory
killer beside run r14.

s2 and s3: the window alone
---------------------------

s2 kept 0.2 ns under the late limit and found no net within 300 um for
island g22 at base and g23 at narrow (``FLW-1230``), because the only nets
in reach there are leaf nets, whose arrival plus the leaf is already late.
s3 charged the wire at 0.6 ps per um, the most seen in s1. It placed every
leaf, but its earliest spare flops would have arrived 0.14 ns before the
earliest sink had the wire added as little as in s1's best case, so it was
stopped before routing.

s4: both bounds of the wire
---------------------------

s4 charges the leaf's wire at 0.05 and at 0.6 ps per um, and keeps a
candidate only if the flops stay inside the window at both bounds, within
200 um. SRAM clock nets are left out. Every island found a net.

In s4 every island placed its leaf within 200 um. The layout pictures mark
the spare cells with a margin of 8 um (the small marks apart from the
islands are the leaves, beside the nets that they hang on):

.. image:: s4_base_spares.png

.. image:: s4_narrow_spares.png
 The routed figures, with
sign-off's extraction (own scripts) and the base sign-off run:

==========================================  ===============  ===============
s4                                          base             narrow
==========================================  ===============  ===============
insertion delay, slow (1.1: 2.433, 2.374)   2.448 ns         2.435 ns
skew, slow (1.1: 0.557, 0.433)              0.571 ns         0.547 ns
largest clock-net fanout                    8                8
utilization (1.1: 50.24%, 55.11%)           50.49%           55.49%
spare area                                  14,394 um2       19,795 um2
spare flops counted apart (chains, flush)   66               92
largest reach, core_clk / reg_clk           485 / 1,253 um   385 / 1,087 um
diodes added by the route                   1                3
==========================================  ===============  ===============

At base the latest sinks are now the two flops of the core reset
synchronizer (2.448 ns, 2.433 in 1.1): an island's leaf hangs on their net,
which carried two loads, and slows it by 15 ps. At narrow a spare flop is
both the earliest and the latest sink (1.888 and 2.435 ns), inside the
window. The base sign-off run passed every check that ended, ``frozen``
(no start cell moved, resized or removed), equivalence, rtl, structure,
crossings, slack, electrical, antenna, LVS and IR drop among them, but
``clocks`` failed on the clock-pin slew of island g28's spare flops at the
typical corner::

    FAIL  clocks       14 of 16 items passed, 528 s
            fail slew/func/typ_1p20V_25C: 166.81 ps (at most 150), spare_g28_flop1/CLK; 2 of 13116 pins over

Its leaf, an ``sg13g2_buf_4``, drives 192 um of wire. Its DRC was stopped
to free memory for run r14.

Readiness (``make spare-readiness-VARIANT``, fast corner, on the s4
layouts): every general island has two free delay cells that add 0.517 ns of
hold delay driving a D pin and 30 um of wire, and each register-node island
22 that add 5.74 ns against a need of 22 cells for its two flops. Every
spare leaf's own clock net carries 2 of 8 loads.

s5: an sg13g2_buf_8 leaf
------------------------

s5 makes the leaf an ``sg13g2_buf_8`` (424.6 and 765.7 um2 islands), so the
area rule gives 30 general islands at base and 43 at narrow (1,068 and
1,484 cells). At base it routed with no diode added and no start cell
moved, at 50.49% utilization, 2.453 ns insertion delay and 0.577 ns skew
(the reset synchronizer's net again, now 20 ps slower), and a reach of 502
and 1,253 um. The chain listing passed with 64 spare flops apart.

Sign-off's extraction of the s5 base layout (``make views-base
FLOW_PREFIX=spares_``) then failed on one tie net::

    FAIL  parasitics   0 of 3 items passed, 182 s
            fail slow_1p08V_125C: 1 of 82116 loaded nets have no or partial parasitics (unrouted or open?): spare_g03_low2

Its resistor network has two parts: the tie-low with island g03's
``oai1`` and a branch that ends short, and ``oai0`` with ``aoi1``, joined to
each other but not to the tie. The route reported no violation and no
diagonal step. A step that finds nets whose wires do not join all their
pins after the route, and routes them again, is still to be written, and
s5 at narrow, its views and its sign-off were not run in this session.

What failed or went unchecked
-----------------------------

- s4: clock-pin slew at base, and the DRC at both revisions.
- s5: the open tie net at base; nothing at narrow beyond the route.
- The decap fill trial (``make spares-decap-VARIANT``) was not run.
- Three sign-off runs were stopped by the kernel's memory killer when two
  ran beside a third or beside run r14 (one sign-off run peaks near 10 GB).
