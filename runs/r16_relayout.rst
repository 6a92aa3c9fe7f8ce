Run r16: the RTL repairs laid out anew
======================================

r16 is ``make signoff`` from a fresh clone at commit a093cf5 with an empty
build folder (``/var/cache/ovar_dlr/build_r16``), started at 18:12. Its RTL
is the 1.1 RTL with the forwarding repair and the mailbox response without
reset, and without the configuration staging of r15. Both outlines ran side
by side at 6 threads each. The first start was stopped by hand at 20:35,
once both views stages had finished, because its sign-off stages would have
compared the views with 1.0's committed ones.

The same clone and build folder then went on in steps, each stage that had
finished being kept by its stamp:

- at 5e81460, ``make final-views``: the fix stage at both outlines, then GDS
  and the views again (21:15 to 21:49);
- at bece124, which commits those views, ``make signoff``: both sign-off
  stages, the own scripts and the start of the release stages, stopped by
  hand at 22:53 once ``doc/spec.rst``, an input of the sign-off stages, had
  new cell figures; the views check at a top, already started, went on;
- at 16ac81f, ``make signoff`` again: the base sign-off stage, while the
  narrow one was killed for memory (see Sign-off), then the own scripts
  and the base release stage;
- at 749e85c, ``make signoff``: the narrow sign-off stage, the own scripts
  and the narrow release stage;
- at 4dadb5a, ``make signoff``: every stage kept, the own scripts.
- at b7fc327, whose specification names 1.3's RTL, ``make signoff``
  (02:06 to 04:00): both sign-off stages, the own scripts and both release
  stages, since ``doc/spec.rst`` is an input of the sign-off stages; every
  other stage was kept.

No GRT-0183 came in the global-route stages, and both detailed routes ended
with no violation. From ``build/signoff/VARIANT-eco.log``:

.. code-block:: text

   base round 0: setup hold electrical = -0.4744 0.0547 6
   base round 1: setup hold electrical = -0.0360 0.0955 0
   base round 2: setup hold electrical = -0.0777 0.0975 0
   base round 2: worse than round 1, undone
   narrow round 0: setup hold electrical = -0.4580 0.0591 0
   narrow round 1: GRT-0183, run again with no non-default rule on clknet_0_u_regs.u_ring.bank_clk
   narrow round 1: setup hold electrical = 0.0452 0.0598 0
   narrow: nothing left to repair after round 1

The retry of an ECO round, with the named clock net routed without its rule
and the layer adjustments halved, served narrow round 1 on its first try.
Neither clock-leaf stage found a pin to mend (76.9 ps at base, 50.2 ps at
narrow). The ECO rounds left base at -0.036 ns on one path, the forwarding
engine's lookup compare:

.. code-block:: text

   -0.0360  u_fwd.capture_who[1]$_DFF_PN0_  ->  u_fwd.match_hit0$_DFF_PN0_
   +0.0207  u_fwd.port[0]$_DFF_PN0_         ->  u_fwd.way_wdata[14]$_SDFF_PN0_

That path was the thinnest of 1.0 (+0.020 ns). Its report, read on
sign-off's extraction of the final layout, shows where the time goes: the
key mux's last gate, an a22oi_1 at (895, 869) um, reaches its only load, an
inv_4 at (572, 869) um, over 90 fF of wire and takes 0.94 ns; the inverter
then drives the four compare gates at about (540, 1100) um over 229 fF in
0.76 ns. The second path has the same stage, an a221oi_1 that takes 1.82 ns
into 112 fF to reach its only load, a buf_2. The new comparison of the
ports' source addresses, which was our first guess, is not on either path.

Fix stage
---------

At 5e81460, with every stage up to the clock-leaf stage kept, the fix
stage (``flow/eco_fix.sh``) found base at -0.036 ns on sign-off's
extraction and moved both lone loads to their drivers at drive 8; narrow
met setup (+0.045 ns) and was left as it was. From
``build/signoff/base-eco.log``:

.. code-block:: text

   base fix: setup slack -0.035996 ns before the round
   [INFO FLW-0973] _140125_ (sg13g2_inv_4) moves to its driver _140123_ as sg13g2_inv_8: 90.3 fF, slack -0.036 ns
   [INFO FLW-0973] place29901 (sg13g2_buf_2) moves to its driver _230296_ as sg13g2_buf_8: 112.5 fF, slack 0.021 ns
   [INFO FLW-0974] 2 lone buffers moved to their drivers
   SIGNOFF PARTIAL ovar_dlr-base (not signed off): 4 passed

The round routed 4 signal nets again, besides the 581 nets with a
non-default rule that every ECO round routes again. Sign-off's parasitics,
slack, electrical and clock checks then passed with setup +0.0215 ns and
hold +0.0584 ns. The worst setup path is now another bit of the same
compare, through an o21ai_1 that drives 122 fF into a buf_8 (0.98 ns).
Hold fell from +0.0955 to +0.0584 ns; the clock nets routed again are the
likely cause, which was not traced.

Our utilization script on the final databases, after the fix stage
(``make signoff`` at 16ac81f), inside both windows:

.. code-block:: text

   ok   base: 50.34% (82174 cells 1573977 um2 with 0 spares 0 um2, SRAMs 1287150 um2, core 5684053 um2), target 50% within 0.5
   ok   narrow: 55.20% (82377 cells 1576538 um2 with 0 spares 0 um2, SRAMs 1287150 um2, core 5187388 um2), target 55% within 0.5

Before the fix stage base read 82,172 cells and 1,573,945 um2. The fix
stage resized two cells, and after its detailed route the antenna repair
found one net over the rule and inserted 2 diodes (GRT-0015 in
``5_4_eco_fix.log``). Against r15's 50.53% and 55.31%,
the base layout holds about 11,000 um2 less cell area. Part of that is the
configuration staging that r16 leaves out, and part is another placement
and repair.

The layout pictures are ``runs/r16_base_routed.png`` and
``runs/r16_narrow_routed.png``.

Sign-off
--------

Both sign-off stages ran ``signoff run --record`` on the final layouts. The
base run at 16ac81f and the narrow run at 749e85c, which share every stage
input (749e85c changes only the Makefile's order of runs):

.. code-block:: text

   SIGNOFF PASS ovar_dlr-base: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS ovar_dlr-narrow: 31 passed; not applicable: levels, faults, record

The first pair of runs, at bece124, also ended in SIGNOFF PASS at both
outlines with the same figures. At 16ac81f the two runs went side by side
as before, and during DRC the machine ran out of memory: the kernel killed
the narrow run's own process at 9.3 GB resident, with its five DRC
processes and the base run's holding most of the rest. Its DRC processes
went on without it and were stopped by hand. Since 749e85c ``make signoff``
runs one sign-off at a time.

Figures from the sign-off reports:

.. code-block:: text

   figure                                     base        narrow
   setup, func, slow / typical / fast (ns)    +0.0215 / +1.828 / +2.597   +0.0452 / +1.785 / +2.557
   hold, func, slow / typical / fast (ns)     +0.241 / +0.146 / +0.0584   +0.223 / +0.118 / +0.0598
   setup and hold, shift, worst (ns)          +21.197 / +0.0584           +21.757 / +0.0598
   placed cells, cell area                    82,174, 1,573,977 um2       82,377, 1,576,538 um2
   scan flops                                 13,071                      13,071
   port skew, clock-pin slew (typical)        0.270 ns, 76.9 ps           0.227 ns, 50.2 ps
   power, typical, workload                   153.9 mW                    154.8 mW
   IR drop, VDD / VSS                         0.143% / 0.118%             0.239% / 0.117%
   DRC, LVS, router violations                0, clean, 0                 0, clean, 0

Own scripts
-----------

The own scripts ran after the sign-off stages, each on the final layouts
and each also on its planted fault, where it failed as it must:

.. code-block:: text

   reset_xcheck: passed, 38952 samples of control outputs known
   compare_pins: passed (north edge moves by -170.100 um, 20 north pins compared)
   scan_flush: passed (both outlines: chains 0, 2 and 4 of 1825 flops, 1, 3, 5 and 6 of 1824, chain 7 of 300)
   clock_tree, base: latest sink 2.556 ns, skew 0.531 ns (ungated 2.025 to 2.556 ns), passed
   clock_tree, narrow: latest sink 2.413 ns, skew 0.488 ns (ungated 1.926 to 2.413 ns), passed
   ok   base: 50.34% (82174 cells 1573977 um2 ...), target 50% within 0.5
   ok   narrow: 55.20% (82377 cells 1576538 um2 ...), target 55% within 0.5

Release runs
------------

Both release runs, at 749e85c, one at a time:

.. code-block:: text

   SIGNOFF PASS ovar_dlr-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ovar_dlr-narrow: 32 passed; not applicable: levels, faults

The ``record`` check compared each run with ``runs/signoff.csv`` as the
``--record`` runs wrote it (18 of 18 items at each outline).

``make signoff`` still ended with an error at bece124, 16ac81f and
749e85c, because one planted fault of the own scripts went unseen. The
fanout damage of ``make clock-tree-fails``
(``tests/cases/clock_fanout_damage.tcl``) hangs two buffers on the first clock net with eight input pins. In r16
that net, ``clock_rib_2_1_out``, had an antenna diode among the eight, which
the clock tree script does not count as a load, so the damaged net stood at
the limit of 8 and the check passed on it. The damage now counts loads as
the script does; on the r16 base layout it then took ``clock_tap_18_out``
to 10 and the script failed as it must (FAIL net clock_tap_18_out drives
10 clock pins, over 8).

At 4dadb5a, which has that change, ``make signoff`` in the same clone kept
every stage by its stamp, ran the own scripts and their planted faults
again, and ended without error (exit 0).

At b7fc327 ``make signoff`` ran both sign-off stages (41 and 39 minutes)
and both release stages (13 and 14 minutes) again, one at a time, and
ended without error (exit 0):

.. code-block:: text

   SIGNOFF PASS ovar_dlr-base: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS ovar_dlr-narrow: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS ovar_dlr-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ovar_dlr-narrow: 32 passed; not applicable: levels, faults

The figures of both reports equal those above (setup +0.021545 and
+0.045167 ns, hold at the fast corner +0.058381 and +0.059801 ns, 153.89
and 154.79 mW), and the ``--record`` runs left ``runs/signoff.csv``
unchanged. The own scripts passed on the
final layouts and failed on each planted fault. The views check at a top
was kept by its stamp.

Views check at a top
--------------------

``make views-checks`` (stage ``views-top``, at bece124 on the r16 views)
passed at both outlines, and its planted faults failed as they must (19
items on the damaged views, the TopMetal2 shape, the diode pins that the
SPEF names, and 3 items on the supply damage). The largest difference
between a view and sign-off's STA less the OCV term is +0.030 ns at base
and +0.024 ns at narrow, on ``reg_out_valid`` and ``reg_out_data[7]`` at
the slow corner. Every supply strap was reached by its own net: 38 VDD and
39 VSS at both outlines, with at least 19 TopVia2 vias a strap at base and
17 at narrow. Neither GDS has a shape on TopVia2 or TopMetal2.

CI
--

``.ci/run`` on a clean clone with an empty HOME passed in 689 s at 749e85c,
beside the base outline's sign-off run, in 652 s at 991c472 and in 768 s
at 1c155a4.
