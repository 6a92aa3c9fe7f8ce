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
ones that the scripts produce, read back from the placed databases of run r03.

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
placed. The netlist came out about twice that size: about 56,600 logic cells
and 12,509 flops after synthesis, and about 69,000 placed cells with 1.26 mm2
of cell area at placement (runs r01 to r03). We therefore derive the outline
from one figure, the placed cell area with clock tree and hold repair,
``CELL_AREA`` = 1.47 mm2 (1.279 mm2 at the first floorplan plus 15%).

=================  =====================================================  ==================
quantity           derivation                                             value
=================  =====================================================  ==================
base core area     (1.47 + 1.287) mm2 / 0.50                              5.514 mm2
base core          width = sqrt(1.5 x area) on the 0.48 um site grid,     2,876.16 x 1,916.46
                   height = area / width on the 3.78 um row grid          um
narrow core        same width, height x 50 / 55 on the row grid           2,876.16 x 1,742.58
                                                                          um
north band         base height minus narrow height                        173.88 um
die                core plus a 10.08 um margin, core origin at            2,896.32 x 1,937.88
                   (10.08, 11.34)                                         um (base)
=================  =====================================================  ==================

The base core comes to 50.0% and the narrow core to 55.0% at ``CELL_AREA``.
Before the tree and hold repair the placed cells fill 46.5% and 51.1%.

West, east and south pins lie below the narrow outline's north edge, so that
both revisions keep them exactly. North pins keep order and spacing and move
down with the edge by 173.88 um.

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
centre       944.72 to 1,921.52          ring port delay lines and parse, DLR engine,
                                         filter pipeline and CAM, header-template SRAM
                                         (1,495.20 to 1,911.84) beside the producer state
                                         SRAM, register ring node at the north edge, clock
                                         spine
east column  1,931.52 to 2,716.00        from north: output bank pair, input bank pair,
             (SRAMs), halos to 2,726.00  producer state SRAM, host queue pair
east strip   2,726.16 to 2,876.16        host and application port pipelines, host
                                         descriptor FIFOs, pins
===========  ==========================  ====================================================

The 702.83 um queue SRAMs sit against the column's outer edge, so the 81.65 um
left at their inner end opens a corridor on the side of the centre. The
header-template SRAM stands at the east side of the centre with its bottom
level with the producer state SRAM, so both pin faces open onto the state
SRAM's channel. The rest of the centre, about 540 um wide, holds the spine and
the shared logic.

Channels
--------

Each pair is placed face to face, the upper macro R0 and the lower MX, so that
both pin edges open onto one east-west channel. The watchdog SRAM (MX) has its
channel above it and the producer state SRAM (R0) below it. A channel holds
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
west            403.94 + 367.56 + 403.94 + 194.36, south band 40          1,409.8   126.7     83.2
east            367.56 + 367.56 + 194.36 + 403.94, south band 40          1,373.4   135.8     92.3
==============  ========================================================  ========  ========  ========

Both stacks fit both outlines. The narrow floorplan shortens only the gaps and
keeps every channel width, and the lowest SRAMs stay at the south band in both.

Pins
----

==========  =======================================  ======  =============================
edge        pins                                     count   placement
==========  =======================================  ======  =============================
west        ring port 0 (lower half of the narrow    160     Metal3, 80 pins per half,
            side), ring port 1 (upper half)                  10.89 um pitch
east        host port (lower half), application      214     Metal3, host 10.89 um,
            port (upper half)                                application 6.50 um pitch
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
(871.29 um each). Every port is registered within about 150 um of its pin. A
path between the west and east zones starts and ends at a register, and a run
over about 1.2 mm gets a register stage on the way.

Clock
-----

``core_clk`` enters at the southwest corner, far from the eastern macros and
the producer. A pre-placed, buffered trunk with double width and spacing runs
along the south band to the centre, and a spine runs up the centre on Metal4,
fed at mid-height so that its north and south halves match. Length-matched
ribs run east and west on Metal5 and Metal3 along the channels and strips,
since the vertical legs of an H-tree would cross the macro columns. Taps sit
in the channel rows, each with at most about 500 sinks and the tree builder
below it.

Clock gates sit at one depth, right after a tap, and drive buffers. The
ungated branches get matched buffers. SRAM clock pins join the register tree
at their channel's tap. An SRAM's capture flops must not be clocked before the
SRAM, and the SRAM clock pins may be advanced within the skew budget, which
eases SRAM input hold and the read path.

The wider outline lengthens the tree. The farthest sink is at the northeast
corner: 1.44 mm of trunk to the centre, 0.96 mm up to the spine's feed and
0.96 mm to its north end, and 1.44 mm of rib, 4.79 mm in the base outline
(the plan had 4.1 mm). At the plan's estimate of 0.55 ns per mm of buffered
Metal4 and Metal5 at the slow corner:

=========================================  ===========  ==========
segment                                    insertion    skew
=========================================  ===========  ==========
clock port and root buffer                 0.20 ns
trunk, spine and rib, 4.79 mm              2.64 ns      0.20 ns
tap to sink                                0.30 ns      0.25 ns
derate and variation remainder                          0.15 ns
total                                      3.14 ns      0.60 ns
limit                                      3.0 ns       0.6 ns
=========================================  ===========  ==========

At that rate the tree misses the 3.0 ns limit, so the trunk, spine and ribs
must reach about 0.46 ns per mm (2.2 ns over 4.79 mm) to keep the 2.7 ns aim,
or 0.52 ns per mm to meet the limit. These are estimates, and no clock tree
has been built yet. Our own latency and skew script measures every register
and SRAM clock pin at the slow corner with derate after the first tree, with
gated and ungated sinks reported apart. Clock slew is read at every tree pin
in each corner and mode.

The register ring clock is local to the north of the centre and has its own
small tree. In ``shift`` both clocks run at 40 ns through the same trees.

Power and routing
-----------------

VDD and VSS only. Metal1 follow-pins, Metal5 straps crossing each SRAM's
Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS), and
TopMetal1 straps over the whole core, which are the block's supply pins. The
top connects them from TopMetal2, which the block does not use. Static IR
drop is at most 3% per rail. Signals use Metal2 to Metal5 in the router
settings, with Metal1 left to the cells.
