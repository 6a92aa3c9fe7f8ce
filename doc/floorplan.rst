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

The sizes below are planning figures. The floorplan script computes every
position from the core size and the LEF, and finds objects by query. The
outlines are fixed at RTL freeze from the first run through clock tree and
hold repair.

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

Standard cells come to about 0.65 mm2 after synthesis. Tie cells, the clock
tree, ``scan_en`` buffering and hold cells add 14 to 21%, so we plan with
0.75 mm2 placed.

=================  =================================================  ==================
quantity           derivation                                         value
=================  =================================================  ==================
base core area     (1.287 + 0.75) mm2 / 0.50                          4.074 mm2
base core          width = sqrt(1.5 x area), height = area / width    2,472 x 1,648 um
narrow core        same width, height x 50 / 55                       2,472 x 1,498 um
north band         base height / 11                                   150 um
=================  =================================================  ==================

West, east and south pins lie below the narrow outline's north edge, so that
both revisions keep them exactly. North pins keep order and spacing and move
down with the edge.

Zones
-----

Zone edges come from the LEF widths plus halos: 35 um on pin faces and 10 um
on backs and ends. A 784.48 um column with its end halos is 804.48 um wide.

===========  ==========================  ====================================================
zone         x (um, both outlines)       contents
===========  ==========================  ====================================================
west strip   0 to 140                    ring port pin registers and egress stages,
                                         descriptor FIFOs of both ring queues, ring pins
west column  140 to 944.48               from north: ring port 1 queue pair, forwarding
                                         pair, ring port 0 queue pair, watchdog SRAM
centre       944.48 to 1,517.52          ring port delay lines and parse, DLR engine,
                                         filter pipeline and CAM next to the watchdog,
                                         producer logic with the template SRAM, register
                                         ring node at the north edge, clock spine
east column  1,517.52 to 2,322           from north: output bank pair, input bank pair,
                                         producer state SRAM, host queue pair
east strip   2,322 to 2,472              host and application port pipelines, host
                                         descriptor FIFOs, pins
===========  ==========================  ====================================================

The centre is 573 um wide, which holds the 416.64 um template SRAM with its
end halos (436.64 um) beside the spine. The 702.83 um queue SRAMs sit against
the column's outer edge, and the 81.65 um left at their inner end holds their
lanes' pointer logic.

Channels
--------

Each pair is placed face to face, the upper macro R0 and the lower MX, so that
both pin edges open onto one east-west channel. A channel holds only its
pair's launch and capture registers, tie cells and hold cells. A channel
width is the cell area over the usable length, at the fill we accept, plus the
two pin-face halos.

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
repair and buffering at the channel mouths.

Stacks
------

A pair with its channel is 2 x macro height + 130 um. Stacked blocks are
20 um apart (two back halos), with 10 um to the core edge.

==============  ========================================================  ========  ========  ========
stack           blocks (um)                                               height    base      narrow
                                                                          (um)      spare     spare
==============  ========================================================  ========  ========  ========
west            403.94 + 367.56 + 403.94 + 194.36, 3 gaps, 2 edges        1,449.8   198       48
east            367.56 + 367.56 + 194.36 + 403.94, 3 gaps, 2 edges        1,413.4   235       85
==============  ========================================================  ========  ========  ========

Both stacks fit both outlines. The narrow floorplan shortens the gaps and
keeps every channel width, and the floorplan script checks both stacks
against both outlines.

Pins
----

==========  =======================================  ======  ===================
edge        pins                                     count   pitch
==========  =======================================  ======  ===================
west        ring port 0 (lower half), ring port 1    160     9.4 um over 1,498
            (upper half of the narrow edge)
east        host port (lower), application port      214     7.0 um over 1,498
            (upper)
north       register ring, ``reg_clk``,              20      centre, moves with
            ``reg_rst_n``                                    the edge
south       scan, ``core_clk`` and ``core_rst_n``    20      core clock at the
            at the southwest corner                          southwest corner
==========  =======================================  ======  ===================

Every port is registered within about 150 um of its pin. A path between the
west and east zones starts and ends at a register, and a run over about
1.2 mm gets a register stage on the way.

Clock
-----

``core_clk`` enters at the southwest corner, far from the eastern macros and
the producer. A pre-placed, buffered trunk with double width and spacing runs
along the south edge to the centre, and a spine runs up the centre on Metal4,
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

The farthest sink is at the northeast corner, about 4.1 mm of routing from
the clock pin in the base outline and 3.97 mm in the narrow one. At an
estimated 0.55 ns per mm of buffered Metal4 and Metal5 at the slow corner:

=========================================  ===========  ==========
segment                                    insertion    skew
=========================================  ===========  ==========
clock port and root buffer                 0.20 ns
trunk, spine and rib, 4.1 mm               2.26 ns      0.20 ns
tap to sink                                0.30 ns      0.25 ns
derate and variation remainder                          0.15 ns
total, aim                                 2.76 ns      0.60 ns
limit                                      3.0 ns       0.6 ns
=========================================  ===========  ==========

These are estimates. Our own latency and skew script measures every register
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
drop is at most 3% per rail. Signals and clocks use Metal1 to Metal5.
