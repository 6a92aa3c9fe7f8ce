Ovar-DLR floorplan and clocking
===============================

Ovar-DLR is hardened as one flat block in a rectangle of about 1.5:1, long
side east-west, at 50% utilization. Ring MACs are to the west, the host MAC
and the application logic to the east, and the application subsystem to the
north, so data flow sets the layout: ring port logic and its queues in the
west, host, banks and producer in the east, and the units that serve both in
the centre. The fifteen SRAMs stand in two columns of face-to-face pairs.
A second, narrow outline gives up a full-width band along the north edge and
reaches 55% with the same netlist.

The floorplan and macro scripts compute every position from the core size,
the halos and strip widths of the flow configuration and the LEF, and find
the SRAMs by query under their units. The figures below are the
ones that the scripts produce, read back from the placed databases of run r12.

Macros
------

=====================================  =====  ==================  ==========  ============
macro                                  count  size (um, LEF)      area (um2)  users
=====================================  =====  ==================  ==========  ============
``RM_IHPSG13_1P_256x64_c2_bm_bist``    6      784.48 x 118.78     559,083     forwarding,
                                                                              output and
                                                                              input banks
``RM_IHPSG13_1P_64x64_c2_bm_bist``     2      784.48 x 64.36      100,978     watchdog,
                                                                              producer state
``RM_IHPSG13_2P_256x32_c2_bm_bist``    6      702.83 x 136.97     577,600     egress queues
``RM_IHPSG13_1P_256x32_c2_bm_bist``    1      416.64 x 118.78     49,488      header templates
total                                  15                         1,287,150
=====================================  =====  ==================  ==========  ============

The SRAM pins lie on one long edge on Metal2, and the macros block Metal1 to
Metal4. No vertical Metal4 route crosses a column, so vertical signal and
clock routes use the strips, the centre and the gaps between stacks.

Outline
-------

The plan counted about 0.65 mm2 of standard cells after synthesis and 0.75 mm2
placed. The netlist came out about twice that size: about 59,400 logic cells
and 12,509 flops after synthesis, and about 81,800 cells once routed. We
therefore derive the outline from one measured figure, the routed cell area
with scan, clock tree, repair and antenna cells and without fill, of the
final base layout of run r11: ``CELL_AREA`` = 1,566,308 um2 (own utilization
script). Earlier runs used estimates with a margin (1.47 mm2 up to r08, 1.65
mm2 in r09 and r10), which ended 1.2 points over and 2.1 points under the
targets. Run r11 took r10's routed area (1,530,844 um2), and its long-wire
buffers, hold repair and sized drivers added 2.3% to it, which ended at 50.61%
and 55.75%, just outside the band.

At exactly 50% the base die would be 2,945.76 x 1,971.90 um (5.809 mm2), over
the 5.8 mm2 goal of the limits. The base core is therefore sized for 50.2%,
which stays inside the half-point band and meets the goal. The narrow core is
sized for 55.0% from the same figure.

=================  =====================================================  ==================
quantity           derivation                                             value
=================  =====================================================  ==================
base core area     (1.566 + 1.287) mm2 / 0.502                            5.684 mm2
base core          width = sqrt(1.5 x area) on the 0.48 um site grid,     2,919.84 x 1,946.70
                   height = area / width on the 3.78 um row grid          um
narrow core        same width, height = (1.566 + 1.287) mm2 / 0.55 /      2,919.84 x 1,776.60
                   width on the row grid                                  um
north band         base height minus narrow height                        170.10 um
die                core plus a 10.08 um margin, core origin at            2,940.00 x 1,968.12
                   (10.08, 11.34)                                         um (base, 5.786 mm2),
                                                                          2,940.00 x 1,798.02
                                                                          um (narrow, 5.286 mm2)
=================  =====================================================  ==================

At ``CELL_AREA`` the base core comes to 50.20% and the narrow core to 55.01%.
Closure adds or removes cells, so the utilization script allows half a point
either way on the final layouts. The base band then holds between 1.1% more
and 2.5% less cell area than r11.

West, east and south pins lie below the narrow outline's north edge, so that
both revisions keep them exactly. North pins keep order and spacing and move
down with the edge by 170.10 um.

Zones
-----

Halos are 35 um on pin faces and 10 um on backs and ends, and every channel is
130 um wide. A 40 um band along the south edge keeps rows under both columns
for the clock trunk. Zone edges follow from the strips, the LEF widths and the
end halos (x in core coordinates, the same in both outlines):

===========  ==========================  ====================================================
zone         x (um)                      contents
===========  ==========================  ====================================================
west strip   0 to 140                    ring port pin registers and egress stages,
                                         descriptor FIFOs of both ring queues, ring pins
west column  150.24 to 934.72 (SRAMs),   from north: ring port 1 queue pair, forwarding
             halos to 944.72             pair, ring port 0 queue pair, watchdog SRAM
centre       944.72 to 1,965.20          ring port delay lines and parse, DLR engine,
                                         filter pipeline and CAM, producer logic,
                                         register ring node at the north edge, clock
                                         spine
east column  1,975.20 to 2,760.00        from north: output bank pair, input bank pair,
             (SRAMs), halos to 2,770.00  header-template and producer state pair, host
                                         queue pair
east strip   2,770.00 to 2,919.84        host and application port pipelines, host
                                         descriptor FIFOs, pins
===========  ==========================  ====================================================

The 702.83 um queue SRAMs sit against the column's outer edge, so the 81.65 um
(west) and 81.60 um (east) left at their inner end open a corridor on the side
of the centre. The header-template SRAM (R0) faces the producer state SRAM (MX)
across their channel, flush with the east edge of the column, which leaves
368 um of placement beside it on the centre side. The centre, about 1,020 um
wide, holds the spine and the shared logic with no SRAM in it.

Until run r08 the template SRAM stood in the centre, beside the state SRAM and
level with it. The two made an east-west wall of about 1,200 um, and global
routing sent the producer's vertical nets around its west end, up to 620 um
out of their way. Those nets extracted at up to 501 fF, over the 300 fF
limit, and gave the worst setup paths at sign-off (-3.03 ns, run r07).

Channels
--------

Each pair is placed face to face, the upper macro R0 and the lower MX, so that
both pin edges open onto one east-west channel. The watchdog SRAM (MX) stands
alone with its channel above it. A channel holds
only its SRAMs' launch and capture registers, tie cells and hold cells, and
the halos are hard placement blockages, so those flops line the channel at the
pin-face halo's edge. The plan sized the channels as follows (cell areas are
the plan's estimates, not yet measured per channel):

================  ===========  ============  =======  ==========  ==========
channel           cell area    length (um)   width    usable      fill
                  (um2, est.)                (um)     band (um)
================  ===========  ============  =======  ==========  ==========
queue pair        14,000       702.83        130      60          33%
256x64 pair       22,400       784.48        130      60          48%
single 64x64      11,000       784.48        130      95          15%
================  ===========  ============  =======  ==========  ==========

The cell areas count a scan flop (63.5 um2) for every SRAM input and output
bit and two delay cells (16.3 um2 each) on every SRAM input for the 0.85 to
1.05 ns of input hold at the slow corner. Channels stay at 130 um, inside
the 120 to 135 um that routes, because the fill must leave room for hold
repair and buffering at the channel mouths. SRAM tie-offs share one tie cell
per eight neighbouring pins.

OpenROAD's antenna check reads neither the metal nor the gates inside an
SRAM, so the global-route stage and every ECO round protect the SRAM inputs
themselves (``flow/sram_diodes.tcl``). Each input that logic drives gets an
antenna diode (``sg13g2_antennanp``) of its own, placed in the first row
outside the pin-face halo below its pin, and each tie cell of the tied
inputs stands at the same place below the middle pin of its group, so that
its driver joins the net beside the pins. The stage fails if a diode or a
tie cell ends more than 75 um from its place after legalization. A diode on
every tied pin as well would add about 17,900 um2 of cells (3,296 diodes),
which the base outline cannot hold inside its utilization band.

Stacks
------

A pair with its channel is 2 x macro height + 130 um. Each column is filled
from the north: the spare height over the south band is shared equally by the
north margin and the three gaps between items, and each gap must hold two back
halos (20 um), which the macro script checks for both outlines.

==============  ========================================================  ========  ========  ========
stack           items from north (um)                                     height    base      narrow
                                                                          (um)      gap       gap
==============  ========================================================  ========  ========  ========
west            403.94 + 367.56 + 403.94 + 194.36, south band 40          1,409.8   134.2     91.7
east            367.56 + 367.56 + 313.14 + 403.94, south band 40          1,492.2   113.6     71.1
==============  ========================================================  ========  ========  ========

Both stacks fit both outlines. The narrow floorplan shortens only the gaps and
keeps every channel width. Each item is snapped to the row grid, so single
gaps differ from the shared figure by up to 1.9 um, and the lowest SRAMs sit
between 38.32 um (narrow, east) and 43.78 um (narrow, west) above the core's
south edge. The narrow host queue therefore reaches 1.68 um into the south
band.

Pins
----

==========  =======================================  ======  =============================
edge        pins                                     count   placement
==========  =======================================  ======  =============================
west        ring port 0 (lower half of the narrow    160     Metal3, 80 pins per half,
            side), ring port 1 (upper half)                  11.10 um pitch
east        host port (lower half), application      214     Metal3, host 11.10 um,
            port (upper half)                                application 6.63 um pitch
north       register ring, ``reg_clk``,              20      Metal4, 9.6 um pitch at the
            ``reg_rst_n``                                    centre, moves with the edge
south       ``core_clk`` and ``core_rst_n`` at       20      Metal4, clock 20 um and reset
            the southwest corner, scan                       30 um from the core's west
                                                             edge, each core chain's ends
                                                             under its seventh of the
                                                             width, the ``reg_clk`` chain
                                                             and scan controls at the
                                                             centre
==========  =======================================  ======  =============================

The halves of the west and east edges are those of the narrow core's height
(888.30 um each). Every port is registered within about 150 um of its pin. A
path between the west and east zones starts and ends at a register, and a run
over about 1.2 mm gets a register stage on the way.

Clock
-----

``core_clk`` enters at the southwest corner, far from the eastern macros and
the producer. A chain of ``sg13g2_buf_16``, one every 500 um, runs east along
the south band to the spine. The spine stands in the widest free corridor
between the macro stacks, a quarter of the way in from its west side, and runs
north, fed from its south end. Its only loads are rib heads, at most six on a
segment. The farthest sink, in the northeast, is equally far from the clock
pin wherever the spine stands, so a spine further west only shortens the
western paths. Ribs leave the spine east or west at the height of a free row
(a channel, a gap between stack items or the south band) that is clear across
every stack they cross, with the same buffer spacing and at most four taps on
a segment. Ribs to the farthest taps get an ``sg13g2_buf_16`` head and the
others an ``sg13g2_buf_8``, which keeps the spine light. Trunk, spine and rib
nets carry a rule of double width and spacing. No routing layer is assigned to
them, so the router chooses Metal4 or Metal5 for the spine and the ribs.

Sinks are first split by zone (the channel or gap in a column, a strip or the
corridor), so that no subtree climbs over a macro. Each zone is then halved
until a tap has at most eight branches. A branch is either a clock gate or an
``sg13g2_buf_8`` over at most 56 registers, so every clock gate sits exactly
one level below a tap, at the depth of the ungated branches. The stock tree
builder (clusters of 8 within 120 um) works only below the branches, which
keeps every clock net within the fanout limit of 8. Each SRAM has its own
``sg13g2_buf_4`` on its channel's rib, 37 um from its pin face. After the
builder, ``sg13g2_buf_2`` pads go in front of taps and branches until every
branch's last register lies within 0.1 ns of the latest, and each SRAM is
brought 0.05 ns ahead of the earliest register of its zone, which eases SRAM
input hold and the read path. Trunk, spine, rib, tap, driver and pad cells
are then fixed, so that later legalization does not move them.

The scripts are ``flow/clock_tree_trunk.tcl`` (taps, trunk, spine and ribs,
before the builder) and ``flow/clock_tree_balance.tcl`` (pads and the routing
rule, after it). Our own script measures insertion and skew over every
register and SRAM clock pin at the slow corner with derates. On the r09
placements, with placement parasitics and before routing:

=========================================  ===========  ===========  ===========
figure (slow corner)                       base         narrow       stock tree
                                                                     (r09 base)
=========================================  ===========  ===========  ===========
insertion delay, latest sink               2.786 ns     2.716 ns     3.711 ns
skew, all sinks                            0.284 ns     0.263 ns     0.815 ns
SRAM clock pins                            2.50-2.63    2.45-2.56    3.00-3.42
taps, ribs                                 47, 14       52, 14
buffers on ``core_clk`` (pads among them)  4,372 (670)  4,129 (556)  3,496
=========================================  ===========  ===========  ===========

The limits are 3.0 ns and 0.6 ns, and the plan aimed at 2.7 ns. The latest
sinks are the output bank registers (base) and the application port registers
(narrow) in the northeast. The routed figures are in the run records.

The register ring clock is local to the north of the centre and has its own
small tree. In ``shift`` both clocks run at 40 ns through the same trees.

Spare cells (release 1.2)
-------------------------

This plan was carried out as an ECO on the 1.1 layouts (release 1.2, not
signed off, scripts in ``spares/``). The 1.3 and 1.4 layouts hold no spare
cells, and the plan applies to a later ECO on them. Release 1.2 places spare
cells in islands, so that a later fix can be made in metal only. A general island serves the changes this block sees (a
register bit with its decode and masking, a compare, a select, a long wire
and its hold) and is clocked by ``core_clk``. A register-node island serves
a ``reg_clk`` register bit, whose three hold endpoints (D, its read-back bit
and scan data) against 1 ns of hold uncertainty took about 3.6 delay cells
each in the 1.1 ECO, so it carries 11 delay cells for each spare flop.

Each cell is the drive strength that the 1.1 layout uses most for its
function (instances at base in brackets):

=======  ========================  =======  ========  =====================================
kind     cell                      general  register  reason
                                            node
=======  ========================  =======  ========  =====================================
flop     ``sg13g2_sdfrbpq_1``      2        2         the design's register (12,850)
nand     ``sg13g2_nand2_1``        4        4         decode and masking (9,616)
nor      ``sg13g2_nor2_1``         4        4         (4,484)
aoi      ``sg13g2_a21oi_1``        2        2         (4,831)
oai      ``sg13g2_o21ai_1``        2        2         (9,122)
inv      ``sg13g2_inv_1``          2        2         (5,921)
mux      ``sg13g2_mux2_1``         2        2         a select or a hold-value loop (638)
xor      ``sg13g2_xor2_1``         1        1         a compare (449)
xnor     ``sg13g2_xnor2_1``        1        1         (1,294)
buf      ``sg13g2_buf_4``          1        1         a long wire (954)
delay    ``sg13g2_dlygate4sd3_1``  2        22        the hold repair's cell (3,584)
diode    ``sg13g2_antennanp``      1        1         the kit's diode, left open
leaf     ``sg13g2_buf_8``          1        1         the spare clock leaf, see below
tiehi    ``sg13g2_tiehi``          1        1
tielo    ``sg13g2_tielo``          6        8
total                              32       54
area                               424.6    765.7     um2, from the LEF
=======  ========================  =======  ========  =====================================

Every input is tied, eight to a tie cell, because the cells' Liberty sets a
fanout limit of 8 on every pin, tie outputs too. The tie-high takes the
flops' clears and six gate inputs, and the tie-lows the flops' data, scan
data and scan enable and the rest. Outputs stay open. The spare flops are in
no scan chain.

The leaf is an ``sg13g2_buf_8``, the tree's branch buffer. It drives two
flops now and at most eight later, over a wire of up to 200 um, and an
``sg13g2_buf_4`` there left two spare clock pins at 167 ps at the typical
corner, over the 150 ps limit (run s4).

The tree's nets that feed leaf buffers all carry eight loads, so no leaf can
hang exactly one level above the registers. A leaf hangs instead on
whichever ungated net of its domain within 200 um of the island has room
and brings the spare flops closest to the late arrival of the registers
within 100 um, inside the limits of 3.0 ns and 0.6 ns with 50 ps to spare.
Each candidate is timed in place, and its flops must stay inside that window
with the leaf's wire charged at 0.05 and at 0.6 ps per um, the range that
routed wires showed (run s1). The leaf stands beside that net, so the tree's
wires barely change and the long wire is the leaf's own. Trunk, spine and rib
nets are left out, and so are the SRAMs' clock nets, whose weak drivers a
stub slowed by 0.4 ns.

The area budget sets the count. Utilization leaves out physical-only cells
(fill, decap and tap), as the floorplan check does, because they hold no
logic and the router treats their sites as free. Spares count. The window
ends half a point over the target, and 0.005 points are kept for the
antenna diodes that the route adds:

=================================  ===============  ===============
(1.1 layouts, ``spares/islands.tcl``)  base         narrow
=================================  ===============  ===============
utilization before                 50.238%          55.107%
budget                             14,589 um2       20,114 um2
register-node islands              2                2
general islands                    30               43
spare cells                        1,068            1,484
=================================  ===============  ===============

Islands are placed by ``spares/islands.tcl`` on the layout itself, which it
reads for free sites, registers and unit regions:

- One general island is fixed in the region of each unit that a fix is
  likely to touch: the register node's core side, the CAM, the filter, the
  DLR engine and both beacon builders, the forwarding engine, each queue,
  the producer and the output and input banks. Its centre is the median of
  the unit's ``core_clk`` registers. A queue's region is the channel of its
  SRAM pair, where its capture and launch registers stand.
- The other general islands follow the ``core_clk`` registers by
  k-medians, which spreads them by register density. The last five go to
  the registers farthest from every island so far. At the planned centres
  on the 1.1 base layout this cut the longest reach from 565 to 466 um, for
  a mean reach of 176 um instead of 171.
- The two register-node islands follow the 300 ``reg_clk`` registers by
  k-medians, which puts both at the register node. The ring's nine port
  registers at the north pins are about 1,100 um from them.
- An island takes the free sites nearest its centre, largest cells first,
  in a box of 30 um that grows a row at a time up to 60 um, searched up to
  300 um from the centre (inside the unit's region for a fixed one). No
  site lies inside an SRAM with its halo (35 um on the pin face, 10 um
  elsewhere) or in the three rows beyond a pin-face halo, where the channel's
  launch, capture and hold cells stand. None lies within 10 um of the clock
  trunk's cells, within 20 um of the spine's, or within 15 um of a cell of
  a setup path with under 0.25 ns of slack at the slow corner (the
  forwarding lookup compare, 53 cells at base and 400 at narrow).

Most islands needed the larger boxes, because the free sites near the
registers are split into short runs: at base 16 islands reached 53 um,
8 reached 45 um, 7 reached 38 um and one kept 30 um, and at narrow 29, 7,
7 and 2 (run s5). The reach that the
islands give and each island's capacity are in the 1.2 run record.

Power and routing
-----------------

VDD and VSS only. Metal1 follow-pins, Metal5 straps crossing each SRAM's
Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS), and
TopMetal1 straps over the whole core, which are the block's supply pins. The
top connects them from TopMetal2, which the block does not use. Static IR
drop is at most 3% per rail. Signals use Metal2 to Metal5 in the router
settings, with Metal1 left to the cells.
