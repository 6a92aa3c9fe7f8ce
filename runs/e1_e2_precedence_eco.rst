Runs e1 and e2: the release 1.1 precedence ECO
===============================================

Release 1.1 adds register 0x07 (SUPERVISOR_PRECEDENCE) and carries its value
into bits 7 to 0 of beacon word 6. The change is made as an ECO on the routed
1.0 layouts. ``eco/rtl.patch`` holds the RTL change, ``eco/bench.patch`` the
testbench and model change, and ``eco/precedence.tcl`` the ECO, which
``flow/eco.tcl`` runs on a copy of each revision's 1.0 final database in the
folders ``build/flow/eco_base`` and ``build/flow/eco_narrow``. Both runs
started from the r12 final databases and sign-off's extraction of them
(``build/signoff/VARIANT-views``), which a clean ``make signoff`` rebuilds
exactly (run r13 repeats r12's ECO-round figures to the picosecond). The
stages were run by hand with ``make eco-start-VARIANT``,
``eco-change-VARIANT``, ``eco-finish-VARIANT``, ``eco-chains-VARIANT`` and
``views-VARIANT FLOW_PREFIX=eco_``, the same targets that ``make signoff``
chains.

.. image:: r13_eco_base_routed.png

The base layout after e2, with the cells that the ECO added drawn in magenta
with an 8 um margin (``make eco-picture-base``). They sit at the register
node in the centre and on the way to the beacon builders west of it.

The change in cells
-------------------

The script finds every object by the names that synthesis gave the
registers, and checks how each register stores its value (a register with an
asynchronous set is stored inverted behind a flop with a clear). The counts
are the base's. Narrow has 6 bit buffers and 104 hold cells.

========================================  =====  ============================================
group                                     cells  logic
========================================  =====  ============================================
``held_precedence[7:0]``                  8+8    scan flops on the bank's gated clock, with a
                                                 mux that loads ``packet_data[7:0]`` on a
                                                 write of 0x07
address and write decode                  5      ``reg_addr`` = 0x07, and two copies of the
                                                 write strobe to stay under the fanout limit
``cfg_toggle``                            2      a write of 0x07 flips it too
read data                                 11     ``packet_data[15:8]`` takes the register at
                                                 byte 3 of a read of 0x07
``cfg_precedence[7:0]``                   8+10   scan flops on ``core_clk``, loaded when the
                                                 synchronized toggle changes and the core is
                                                 live
beacon byte, each builder                 10     ``out_data[7:0]`` takes the byte when word 5
                                                 leaves (``out_valid``, the slice ready,
                                                 ``word_index`` = 5)
bit buffers toward the beacons            5      a ``buf_4`` where a bit's wire to the farther
                                                 beacon is over 200 um
clock leaf                                1      a ``buf_16`` for the 8 ``held_precedence``
                                                 flops, fed from the level that feeds their
                                                 neighbours' leaf
taps                                      2      ``word_index[0]`` of each builder had 8
                                                 loads, so one scan data load with 6.3 ns of
                                                 setup slack moved behind a buffer
hold cells                                100    ``repair_timing -hold`` on the new
                                                 ``reg_clk`` paths
========================================  =====  ============================================

Run e1: the first trial at base
-------------------------------

e1 had neither the taps, the second write strobe nor the hold repair. At 3
threads it added 77 cells, routed 174 nets again (and 573 with a
non-default rule), and sign-off (``--only`` the logic, layout and timing
groups) read::

    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 3 pins over; worst precedence_write_and/X 9 (at most 8),
                 u_dlr.u_beacon0.word_index[0]$_DFFE_PN0P_/Q 9 (at most 8)
    FAIL  slack        39 of 42 items passed
            fail hold/func/fast_1p32V_m40C: -0.84529 ns (at least 0), u_regs.u_ring.packet_data[5]$_SDFFCE_PP0P_/Q
                 to u_regs.u_ring.held_precedence[5]$_DFFE_PN0P_/D; 25 of 27050 endpoints miss, by 14.77 ns in all
    FAIL  frozen       4 of 6 items passed
            fail clock_tree: 1 changes: precedence_held_clock_buffer (added)
            fail listed: 1 frozen.except names that match no change: eco_*
    PASS  equiv        6 of 6 items passed

All 25 hold misses were new ``reg_clk`` paths: the ``held_precedence`` D and
scan data pins, ``cfg_toggle``'s D pin, ``packet_data[15:8]`` and the scan
data pin after the new flops. ``reg_clk`` carries 1 ns of hold uncertainty,
and the new flops hang on the bank's gated clock, 0.17 ns after the
``packet_data`` registers. Their 1.0 neighbours meet hold through delay cells
that the flow put in, and the ECO's short paths had none. Equivalence,
crossings, structure, antennas and the grid passed already.

Fixes for e2: a tap for every full net (a buffer output with room, or a new
buffer that takes over the load with the most setup slack), the write strobe
in two copies, the flow's hold repair (``repair_timing_helper -hold``, 0.1 ns
margin) at the end of the ECO, and the ``[frozen]`` exceptions named after
the ECO's own cells.

Run e2
------

e2 ran at 4 threads, the count that ``make signoff`` uses for the ECO. A
first narrow e2 was overwritten by an e1 process that had not been stopped,
so the narrow layout was built again from the start, and the narrow figures
below are from that second build, which printed the same messages.

=================================  =====================  =====================
ECO (``5_4_eco_precedence.log``)   base                   narrow
=================================  =====================  =====================
cells added by the script          80                     81
hold cells                         100 (28 endpoints)     104 (33 endpoints)
nets routed again, non-default     277, 573               287, 586
rule
antenna diodes added in routing    6                      10
router markers at the end          0                      0
=================================  =====================  =====================

Sign-off of e2 (``signoff run signoff/ovar_dlr_eco.toml --record``) against
r12 (1.0, same revision):

==================================  ===============  ===============  ===============  ===============
figure                              1.0 base (r12)   1.1 base (e2)    1.0 narrow       1.1 narrow (e2)
==================================  ===============  ===============  ===============  ===============
verdict                             PASS             PASS             PASS             PASS
setup, func, slow / typical / fast  +0.020 / +1.803  +0.022 / +1.801  +0.072 / +1.829  +0.071 / +1.830
                                    / +2.567 ns      / +2.566 ns      / +2.569 ns      / +2.570 ns
hold, func, fast                    +0.100 ns        +0.100 ns        +0.026 ns        +0.083 ns
hold, shift, fast                   +0.054 ns        +0.052 ns        +0.026 ns        +0.083 ns
``frozen`` figures                                   added 180,                        added 185,
                                                     moved, removed,                   moved, removed,
                                                     resized 0,                        resized 0,
                                                     nets rerouted                     nets rerouted
                                                     536                               813
placed cells                        81,686           81,872           81,958           82,153
power, workload, typical            154.1 mW         154.2 mW         154.3 mW         154.4 mW
IR drop                             0.14%            0.14%            0.17%            0.17%
clock-pin slew, typical             74 ps            74 ps            109 ps           109 ps
DRC, LVS, antennas                  clean            clean            clean            clean
==================================  ===============  ===============  ===============  ===============

After the two record runs wrote their rows into ``runs/signoff.csv``,
``signoff run signoff/ovar_dlr_eco.toml --release`` ended SIGNOFF PASS at
both outlines, 32 checks passed at each. In the same build folder, after
the ECO, the 1.0 configurations passed ``signoff run --release`` again (31
passed at base, 32 at narrow), so the ECO left 1.0's netlist, databases and
views as they were (review row E2).

The hold repair works to the flow's 0.1 ns margin on every path, so at
narrow it also lifted the thinnest 1.0 hold path (``u_ibuf.front_len[36]`` to
``front_len[38]``, +0.026 ns after the 1.0 clock-leaf stage), and narrow
hold went to +0.083 ns. The rerouted nets are those whose pins changed plus
every net with a non-default rule (573 at base, 586 at narrow), as in the 1.0
rounds.

Own scripts on the e2 layouts (``make eco-scripts``, which runs
``scripts-checks`` with ``FLOW_PREFIX=eco_`` and the patched RTL):

====================================  ==============  ==============
figure                                1.1 base        1.1 narrow
====================================  ==============  ==============
insertion delay, latest sink, slow    2.433 ns        2.374 ns
skew, slow                            0.557 ns        0.433 ns
utilization                           50.24%          55.11%
scan flush, 8 chains, 13,050 flops    pass            pass
narrow pins against base                              pass
reset check (patched RTL)             pass
====================================  ==============  ==============

The clock tree script gives 2.433 and 0.559 ns for 1.0 base, so the new leaf
and the 8 core sinks moved neither figure by more than 2 ps. The chain
listing traced from the ``scan_in`` ports has 13,050 flops: chain 7 (on
``reg_clk``) grew from 292 to 300, and one core chain by 8 (chain 2 at base,
chain 3 at narrow). ``make scan-flush-fails`` and ``make eco-chains-fails``
still fail on their planted faults.

The 1.1 LEF equals 1.0's word for word at both revisions. The views check
(``make views-top-eco_base``, ``views-top-eco_narrow``) passes, with the
largest difference against the block's own timing as in 1.0, and the new
supply step finds every TopMetal1 strap reached by a TopVia2 of its own net.

What failed or was not checked
------------------------------

- e1 failed on fanout, hold and the ``[frozen]`` list, as above.
- The first two e2 record runs, started beside r13, were killed by the
  kernel for lack of memory (9.4 GB each) before their verdict, and were run
  again after r13 had stopped.
- The hold repair adds 100 and 104 delay cells, more than half of the ECO's
  cells. They are the price of 1 ns of hold uncertainty on ``reg_clk`` with
  the new flops on a gated branch.
- Each tap put a buffer in front of one scan data pin that ``word_index[0]``
  of a beacon builder drove (``u_fwd.match_who`` at both outlines, and a
  beacon or ingress flop), which adds about 0.1 ns to a path with over 6 ns
  of setup slack.
- The mutant draw of the 1.1 bench is the same as 1.0's, so no mutant lies
  in the new logic. The new directed cases were seen to fail on the 1.0 RTL
  and on five altered copies of the 1.1 RTL, but that is not a mutant
  figure.
- These are stage runs by hand on the r12 databases. The one-command run of
  1.1 is part of run r13 (its run record), whose 1.1 stages started from
  r13's own 1.0 databases and gave final DEF files and netlists byte for
  byte equal to e2's, and the same sign-off figures.
