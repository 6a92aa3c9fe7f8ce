Run r11: closure at the 50% and 55% outlines
============================================

r11 rebuilds both outlines from the frozen RTL with the outline derived from
r10's routed cell area, the layer values fitted to sign-off's extraction, the
long-wire buffering after the tree, the SRAM views with their bus limits on
the pins, and the incremental ECO rounds. It was started as ``make signoff``
at commit cd13fd4 in a clean build folder, and resumed stage by stage after
two faults (below). All stages ran at 6 threads, the two outlines side by
side.

Outline
-------

``CELL_AREA`` is 1,530,844 um2, the cell area of r10's routed base layout.

=========================  ======================  ======================
figure                     base                    narrow
=========================  ======================  ======================
core (um)                  2,907.36 x 1,939.14     2,907.36 x 1,761.48
die (um)                   2,927.52 x 1,960.56     2,927.52 x 1,782.90
die area                   5.740 mm2               5.220 mm2
stack gaps, west / east    132.3 / 111.7 um        87.9 / 67.3 um
=========================  ======================  ======================

The floorplan check passes at both outlines (pairs, channels, halos, grid,
pins, the narrow pins against the base).

Faults of the run
-----------------

- ``make signoff`` named the clock tree, global route, detailed route and
  finish stages of an outline in one sub-make. Once the narrow outline had
  failed, the jobserver slot that it freed let the base's finish stage start
  beside its detailed route, and fail. Each stage now has its own recipe
  line (commit 6d2168d). The base outline was resumed at its finish stage.
- The narrow global route overflowed 71 gcells (Metal3 22, Metal4 5, Metal5
  44), at the mouths of the west column's channels around x = 150 to 200 um
  and 800 to 900 um. Global routing of the narrow outline now keeps more of
  Metal3 and Metal5 (adjustments 0.4 and 0.1 in place of 0.5 and 0.15), and
  routed with no overflow. Placement still sees the common values.

Class 1 and 2: estimates and long wires
---------------------------------------

After the tree, ``repair_design -max_wire_length 600`` found 909 long nets at
base and 968 at narrow and buffered them, before timing repair:

=============================================  ===================  ===================
figure (flow, slow corner)                     base                 narrow
=============================================  ===================  ===================
setup after the tree, before repair            -3.374 ns, TNS       -3.498 ns, TNS
                                               -13,226              -16,574
after the long-wire buffers                    -2.815 ns, TNS       -2.706 ns, TNS
                                               -5,788               -9,224
after timing repair                            +0.023 ns            -0.076 ns
hold buffers after the tree                    826                  3,208
global route, worst setup                      +0.05 ns             +0.05 ns
global route overflow                          0                    0
=============================================  ===================  ===================

The flow's global route now reads about the same slack at both outlines, but
sign-off's extraction of the routed layouts still read 0.35 ns (base) and
0.67 ns (narrow) worse. The fitted layer values closed most of the gap on the
nets that r10's worst paths used (run record r11, correlation). What remains
comes from detailed routing, which was not compared net by net in this run.

ECO rounds
----------

``flow/eco_rounds.sh`` ran the rounds on sign-off's extraction
(``signoff run --only parasitics,slack,electrical``). Round 1 of both outlines
ran with the ECO of commit 1242bea. After it, the base's worst paths ran from
``u_host_fanout.out_last`` to the ring port 0 queue lanes through ``buf_1``
drivers on up to 229 fF (1.2 ns on one stage), where the repair's estimates
had read +0.084 ns. Round 2 ran with the ECO of commit 5297d12, which sizes up
the one- and two-drive drivers of every net above 120 fF in place, so that
their nets keep their extraction. The base round 2 that had started with the
older script was stopped and run again with the new one.

=====================================  ==============  ==============  ==============
base (sign-off, slow setup / fast      round 0         round 1         round 2
hold)
=====================================  ==============  ==============  ==============
setup WNS                              -0.295 ns (4)   -0.221 ns (22)  +0.156 ns
hold WNS                               +0.009 ns       +0.095 ns       +0.097 ns
electrical items failing               4               0               0
ECO repair's own estimate                              +0.084 ns       +0.114 ns
buffers: long nets, SRAM pins, hold                    3, 1, 56        0, 0, 10
drivers sized up                                       0               482
nets routed again (and ruled nets)                     196 (582)       1,325 (582)
=====================================  ==============  ==============  ==============

=====================================  ==============  ==============  ==============
narrow                                 round 0         round 1         round 2
=====================================  ==============  ==============  ==============
setup WNS                              -0.624 ns (44)  -0.028 ns (4)   +0.004 ns
hold WNS                               +0.075 ns       +0.091 ns       +0.093 ns
electrical items failing               2 (14 slew      0               0
                                       pins)
ECO repair's own estimate                              +0.089 ns       +0.104 ns
buffers: long nets, SRAM pins, hold                    6, 3, 31        0, 0, 9
drivers sized up                                       0               461
nets routed again (and ruled nets)                     227 (588)       1,214 (588)
=====================================  ==============  ==============  ==============

Worst setup paths:

.. code-block:: text

   base round 0    u_fwd.capture_who[1]$_DFF_PN0_/Q to u_fwd.match_hit1$_DFF_PN0_/D           -0.295 ns
   base round 1    u_host_fanout.out_last$_DFFE_PP_/Q to u_ring0_queue.u_lane_b.end_mem[4][3]   -0.221 ns
   narrow round 0  u_ring0_queue.u_lane_b.out_rd[0]/Q to u_ring0.u_egress.tx_data[20]/D         -0.624 ns
   narrow round 1  _229943_/Q to u_ibuf.front[7]$_DFFE_PN0P_/D                                -0.028 ns

Every round routed with no marker and no antenna violation, and the
extraction covered every net (sign-off's parasitics group passes). Both
outlines stopped after round 2 with nothing left to repair. The narrow
outline's setup margin is 4 ps.

Trials on the r10 base layout
-----------------------------

Before r11 reached its ECO, the incremental ECO was tried on r10's base
layout after its full-reroute ECO (setup -1.018 ns):

==================================================  ==============  ==============
trial                                               setup, slow     hold, fast
==================================================  ==============  ==============
r10 ECO, every signal net routed again              -1.018 ns       +0.084 ns
incremental, 35 nets routed again                   -0.074 ns       -0.031 ns
incremental, ruled clock nets routed again too      +0.121 ns       +0.070 ns
==================================================  ==============  ==============

In the first trial sign-off found 20 clock rib nets without complete
parasitics. Their wires of double width and spacing had been read back and
left open by the router, and the output hold misses came from those ribs.

Full sign-off
-------------

``signoff run --record`` on the final layouts, base with
``signoff/ovar_dlr.toml`` and narrow with ``signoff/ovar_dlr_narrow.toml``
(the base's configuration and a ``[frozen]`` table that keeps the base's
west, east and south pins), each about 70 minutes beside the other:

.. code-block:: text

   SIGNOFF PASS ovar_dlr-base: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS ovar_dlr-narrow: 31 passed; not applicable: levels, faults, record

===============================================  =========================  =========================
figure (sign-off)                                base                       narrow
===============================================  =========================  =========================
setup, func, slow / typical / fast               +0.156 / +1.865 / +2.566   +0.004 / +1.821 / +2.545
hold, func, slow / typical / fast                +0.265 / +0.172 / +0.097   +0.212 / +0.177 / +0.093
DRC markers, LVS                                 0, pass                    0, pass
static IR drop                                   0.13%                      0.13%
power, workload, typical                         154.4 mW                   155.2 mW
clock-pin slew, typical                          79 ps                      129 ps
die area (goal 5,800,000 um2)                    5,739,579 um2              5,219,475 um2
placed cells, cell area                          81,788, 1,566,308 um2      81,943, 1,567,879 um2
coverage, mutants                                99.1% / 98.2%, 29 of 30    the same
===============================================  =========================  =========================

``signoff run --release`` then ran on the same layouts at commit cbaeecf,
after the record had been written:

.. code-block:: text

   SIGNOFF PASS ovar_dlr-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ovar_dlr-narrow: 32 passed; not applicable: levels, faults

Own scripts on the final layouts (``make scripts-checks`` with the
``6_final`` stages, clock tree timed with sign-off's extraction):

=========================================  ==================  ==================
figure                                     base                narrow
=========================================  ==================  ==================
insertion, latest sink, slow               2.508 ns            2.400 ns
skew, all sinks, slow                      0.568 ns            0.429 ns
scan flush                                 8 chains pass       8 chains pass
north pins against the base                                    20 down by 177.66 um
utilization (50% and 55%, within 0.5)      50.61%, open        55.75%, open
=========================================  ==================  ==================

The skew at base is 0.568 ns, read with sign-off's extraction, within the
0.6 ns limit by 32 ps. The script used to time routed layouts with placement
parasitics. On r10's routed base layout it read 0.284 ns that way and 0.427
ns with sign-off's extraction, so it now reads the extraction. At r11's base
the earliest ungated sinks arrive at 1.940 ns and the latest at 2.508 ns.

What failed or went unchecked
-----------------------------

- Utilization misses the half-point band at both outlines, because closure
  added 2.3% of cell area after the outline was derived from r10. The next
  run takes ``CELL_AREA`` from r11's routed base layout.
- ``make signoff`` did not run through as one command (faults above). Its
  stages ran one by one with the scripts named in the README.
- The flow's last estimate is still 0.35 and 0.67 ns from sign-off's first
  extraction. Detailed routing against global routing was not compared net
  by net.
- The narrow outline's setup margin is 4 ps at the slow corner.
