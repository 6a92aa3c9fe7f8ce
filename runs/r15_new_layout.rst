Run r15: first layout of the RTL repairs
========================================

r15 is ``make signoff`` from a fresh clone with an empty build folder
(``/var/cache/ovar_dlr/build_r15``), started at commit 0bd53b1 at 14:23 and
started again five times as the flow was mended. Its RTL is that of release
1.1, with register 0x07 folded into ``rtl/``, and three changes: a learn
takes the writes issued into its rows since its source read, the mailbox
response has no reset, and the core staged the configuration and checked a
sampled mailbox request for three cycles against a register reset. The flow,
settings and outline are those of 1.0, so both outlines were laid out from
one new synthesis, side by side at 6 threads each. The last of the three
changes turned out to mend nothing at the specified clocks and to cost the
base outline its utilization window, so r15's layouts are superseded by run
r16, which lays out the RTL without it.

Global route stopped at base
----------------------------

The first start, at commit 0bd53b1 (14:23), stopped in the base outline's
global-route stage after the repair at global route:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
   [ERROR GRT-0183] Net net35438: heap underflow during 3D maze routing.
   Error: global_route.tcl, 121 GRT-0183

net35438 is an ordinary signal net, a placement buffer (``sg13g2_buf_2``)
driving a NAND gate and a hold delay cell 200 um apart, with no
non-default rule. The fault lies in OpenROAD's incremental 3D maze router,
and the stage stops at the same net every time at a fixed thread count.
``flow/global_route.tcl`` now wraps ``global_route``: an incremental route
that stops with GRT-0183 is done again as a full global route. On a copy of
the stage the full route took 12 s, routed all 82,234 nets with no
overflow, and the stage went on to its timing repair.

Because ``flow/global_route.tcl`` is an input of both outlines' global-route
stage, the narrow outline's route, 15 minutes in, was stopped as well, and
``make signoff`` was started again at 7c50bc7. There the two global-route
stages rebuilt the SRAM timing views at once, and one ``mv`` found the other's
file gone. ``make signoff`` now brings the views up to date before the two
layouts start (b429ab3), and the third start, at 15:04, kept synthesis,
placement and the clock tree of both outlines and began again at global
route.

ECO round stopped at narrow
---------------------------

Both routes ended with no violation, and the ECO rounds began at 16:10.
Sign-off's first extraction read setup -0.2025 ns at base and -0.6388 ns at
narrow, hold -0.0038 and +0.0368 ns, and four electrical misses at each. The
base misses lay in the forwarding engine, from the slot register to
``age_clash``, ``way_wdata`` and the new ``seen_*`` registers. At narrow they
lay in ring port 0's egress (``u_bcn0_slice.out_valid`` to ``tx_data``).

Round 1 at narrow repaired its paths (123 cells, setup +0.101 ns on
sign-off's parasitics with estimates for the new wires) and then stopped in
the incremental route:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_branch_21_1_out
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_branch_21_1_out
   [ERROR GRT-0183] Net u_fwd.capture1\[37\]: heap underflow during 3D maze routing.
   Error: eco.tcl, 135 GRT-0183

The same full-route fallback as in the global-route stage did not serve
here. On copies of the round we tried, each once:

======================================================  =====================================
variant                                                 result
======================================================  =====================================
full global route in the same session                   GRT-0187 (maze), later GRT-0171
CUGR for the full route                                 205 overflows, GRT-0076 (no guides)
``set_global_routing_random -seed`` 1 and 2             the same GRT-0183
``-end_incremental -infinite_cap``                      the same GRT-0183
layer adjustments lowered to 0.3, 0.2, 0.05, 0.05       GRT-0183 on another net (net32905)
all 571 rerouted clock nets without their rule          route passed
only the two nets of GRT-0273 without their rule        route passed
======================================================  =====================================

The ECO rounds therefore run a round that stops with GRT-0183 once more,
with the clock nets that the router had named in GRT-0273 routed without
their width and spacing rule from the start (``flow/eco_rounds.sh``,
``ECO_PLAIN_NETS`` in ``flow/eco.tcl``). Before that, a start at 9b9e5f5 (16:20)
had tried the full-route fallback in the ECO as well, and narrow round 1
stopped with GRT-0187 in it. The make command was started again at 4836550
(17:15). Both outlines' ECO rounds ran again, because ``flow/eco.tcl`` is an
input of that stage.

Where the layouts ended
-----------------------

From ``build/signoff/VARIANT-eco.log``:

.. code-block:: text

   base round 0: setup hold electrical = -0.2025 -0.0038 4
   base round 1: setup hold electrical = 0.0447 0.0670 0
   base: nothing left to repair after round 1
   narrow round 0: setup hold electrical = -0.6388 0.0368 4
   narrow round 1: GRT-0183, run again with no non-default rule on clknet_0_clock_branch_21_1_out clock_branch_21_1_out
   narrow round 1: setup hold electrical = -1.4280 0.0913 4
   narrow round 1: worse than round 0, undone

The narrow round routed once its two clock nets were plain, but its worst
path then ran through ``_230302_`` (``sg13g2_a22oi_1``) on 185 fF, 1.85 ns
of delay at a slew of 2.37 ns, and a ``sg13g2_buf_1`` on 237 fF: nets that
the round had routed again came out long. Neither clock-leaf stage found a
pin to mend (72.7 ps at base, 68.2 ps at narrow, trigger 130 ps).

The base layout of the 9b9e5f5 start (round 1 as above) was signed off by
hand (``make signoff-base`` in the same build folder) while narrow was
tried again. Every check passed except ``rebuilt``, because the committed
views were still 1.0's:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2534 s
   FAIL  rebuilt      1 of 4 items passed, 0 s
   figures: ... die_area_um2=5.7863e+06 core_area_um2=5.6841e+06 cell_area_um2=1.585e+06 power_mw=156.37
            period_ns=7.5 setup_slack_ns=0.044727 hold_slack_ns=0.067005 ...
   SIGNOFF FAIL ovar_dlr-base (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

The 4836550 start rebuilt the base ECO rounds and views from the same
inputs, and its LEF and three Liberty views were byte for byte equal to
those of the 9b9e5f5 start. The LEF equals 1.0's committed one.

Utilization
-----------

Our own script on the final databases (base after round 1, narrow after
round 0):

.. code-block:: text

   FAIL base: 50.53% (82559 cells 1584982 um2 with 0 spares 0 um2, SRAMs 1287150 um2, core 5684053 um2), target 50% within 0.5
   ok   narrow: 55.31% (82880 cells 1581759 um2 with 0 spares 0 um2, SRAMs 1287150 um2, core 5187388 um2), target 55% within 0.5

=================================  ==================  ==================
figure                             r12 (1.0)           r15
=================================  ==================  ==================
cells, base                        81,686              82,559
standard-cell area, base           1,564,826 um2       1,584,982 um2
utilization, base / narrow         50.18% / 55.04%     50.53% / 55.31%
scan flops                         13,034              13,169
setup, slow, base (sign-off)       +0.020 ns           +0.045 ns
hold, base (sign-off)              +0.054 ns           +0.067 ns
power, typical, base               154.1 mW            156.4 mW
=================================  ==================  ==================

About 20,000 um2 of cell area came with the 1.1 register and the repairs.
The configuration staging took about 100 flops (the stage of the 92
configuration bits, its wait counter and the request check), which we
estimate at some 6,000 um2 with their muxes.

Why the staging went
--------------------

The register-reset case of ``test=dlr`` writes 0x07 under a register reset
at 61 offsets around byte 6 of the packet. On the 1.1 RTL, which has no
staging, it passes at the specified clocks (50 kept the old value, 11 took
the new one) and fails only with a 25 ns ``reg_clk``, outside the
specification (14 errors, "ring0 sent no beacon in 266 cycles of a register
reset at 1 ns from byte 6 of a 0x07 write"). A register reset clears the
held configuration and request right after a ``reg_clk`` edge, at least one
period after their toggle, and the core takes them within 37.5 ns, and a
reset at the toggle's own edge reaches the core as a reset state one stage
ahead of the toggle. The staging was therefore taken out (a093cf5), the
crossing entries give this reason, and the specification and interface give
the 1.1 timing again (87.5 ns and 290 ns). The response without reset
stays: it mends the mailbox fault. Without the staging the base outline
should come back inside its window (about 50.4%). Run r16 lays out that
RTL, from a093cf5.

What failed or went unchecked
-----------------------------

- No r15 layout is signed off. The narrow layout missed setup by 0.639 ns
  at the slow corner after its ECO round was undone, and the base layout
  failed our utilization window by 0.03 points.
- The narrow sign-off, the own scripts other than utilization, the release
  runs and the views check at a top were not run on r15.
- The fallback in ``flow/global_route.tcl`` was tried on the base stage
  only. The retry of an ECO round with plain clock nets and halved layer
  adjustments was tried as two separate parts, never together.
