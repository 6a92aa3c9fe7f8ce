Runs r06 and r07: first clock tree and global route
===================================================

Both outlines went from their r05 placements through the clock tree, the
repair after it and global routing (``make cts-base grt-base`` and the same
for narrow, 6 threads each). The tree is the stock builder's, with leaf
clusters of at most 8 sinks for the kit's fanout limit, and the SRAM clock pins
on the register tree: ``flow/cts_pre.tcl`` takes the 21 SRAM clock pins off
``core_clk`` before the builder runs, and ``flow/cts_post.tcl`` connects each
SRAM to the net that feeds the nearest leaf buffer with room, so that it is
clocked one buffer ahead of its registers. Where no such net lies within
150 um, the SRAM joins the nearest leaf net with room. The repair then reads
the flow's constraints again against the tree, repairs setup at the slow
corner and hold at both corners (margins 0.1 and 0.05 ns), and legalizes.

r06 built the tree with a buffer every 100 um. Its insertion delay was far
over the limit, so r07 rebuilt it from the same placements with 200 um, which
cut a tenth of the clock buffers, 0.55 ns of insertion at the base outline
and a quarter of the hold cells. r06 stopped in global routing. Tree figures
come from ``scripts/clock_tree.tcl`` at the slow corner with placement
parasitics and the 5% derates (late arrivals):

.. code-block:: text

   r07 base
   core_clk: 12763 sinks, 3576 buffers and inverters, 24 clock gates, corner slow
   group       sinks  late min  late max      skew early min
   ungated     11395     2.789     3.526     0.737     2.472
   gated        1368     2.755     2.928     0.173     2.434
   sram           21     2.789     3.223     0.434     2.472
   FAIL insertion delay 3.526 ns at u_obuf.front\[16\]$_DFFE_PN0P_/CLK, over 3.0 ns
   FAIL skew 0.771 ns between u_filter.u_cam.entry\[6\].timeout\[5\]$_DFF_PN0_/CLK and u_obuf.front\[16\]$_DFFE_PN0P_/CLK, over 0.6 ns

==================================  =============  =============  =============  =============
figure (slow corner)                r06 base       r06 narrow     r07 base       r07 narrow
==================================  =============  =============  =============  =============
buffer spacing                      100 um         100 um         200 um         200 um
clock buffers and inverters         3,836          not kept       3,576          3,552
insertion delay, latest sink        4.072 ns       4.502 ns       3.526 ns       4.001 ns
earliest sink                       3.293 ns       3.368 ns       2.755 ns       2.830 ns
skew, all sinks                     0.779 ns       1.134 ns       0.771 ns       1.171 ns
SRAM clock pins                     3.29-3.79 ns   3.47-3.96 ns   2.79-3.22 ns   2.93-3.43 ns
hold buffers after the tree         1,052          1,640          799            1,607
==================================  =============  =============  =============  =============

The stock tree misses both limits at both outlines (3.0 ns and 0.6 ns). In the
base outline 11,359 of 12,763 sinks arrive after 3.0 ns, so the whole tree is
too deep, and the latest sinks sit in the far northeast (output buffer and
application port registers), the farthest from the clock pin. The tree also
differs from the designed one in every part: there is no pre-placed trunk
along the south edge and no spine or ribs, the builder's H-tree crosses the
macro columns, taps are its own leaf clusters, and the 24 CAM clock gates hang
on a separate branch that the builder balances only coarsely. The SRAMs sit
one buffer ahead of their registers by design, which stays within the skew
that the rest of the tree already uses.

Timing after the tree and after global routing, with the repair's own
estimates (placement parasitics after the tree, global-route parasitics
after routing):

========================================  ===================  ===================
figure                                    r07 base             r07 narrow
========================================  ===================  ===================
setup WNS slow, before tree repair        -3.352 ns            -3.343 ns
hold WNS slow / fast, before repair       -0.754 / -0.970 ns   -1.267 / -1.153 ns
setup WNS / TNS slow, after repair        +0.017 / 0 ns        +0.029 / 0 ns
hold WNS slow / fast, after repair        +0.042 / +0.049 ns   +0.052 / +0.046 ns
setup WNS fast, after repair              +2.363 ns            +2.266 ns
cells after the tree (no fill)            78,820               79,212
utilization after the tree                50.8%                56.0%
global route overflow                     0                    0
Metal2 / Metal3 usage                     42.7% / 44.6%        47.8% / 50.3%
setup WNS at global route, before repair  -4.448 ns            -1.962 ns
setup WNS at global route, after repair   -0.093 ns (1 path)   -0.047 ns (1 path)
hold WNS at global route, after repair    -0.423 ns (1 path)   +0.050 ns
antenna violations, global route          347, 0 after repair  336, 0 after repair
clock tree stage                          3 min 35 s           4 min 36 s
global route stage                        14 min 48 s          10 min 42 s
========================================  ===================  ===================

Notes on the figures:

- The setup misses before the tree repair were the ``scan_en`` tree to the
  flops' SCE pins. Upsizing 94 cells cleared them in 20 s.
- The last global-route misses of the base outline are on one register,
  ``u_producer.due_from_now``: setup -0.093 ns at D from ``now_us`` and hold
  -0.423 ns at SCD (RSZ-0064). Read again with placement parasitics on the
  globally routed database, the same paths have +1.008 ns of setup and +0.081 ns of hold
  at the fast corner, so the global-route estimate of the clock nets there is
  pessimistic. Detailed routing was started on both outlines, and extracted
  timing decides.
- The hold repair placed a 0.73 ns delay cell (``hold41941``) on the setup path
  from ``u_producer.now_us[0]``, where the launch clock arrives 0.32 ns after
  the capture clock.
- Utilization after the tree is 0.8 and 1.0 points over the targets of 50% and
  55%, as review finding R10 expected.
