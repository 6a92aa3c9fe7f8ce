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

S4_RESULTS
