Run r17: SRAM inputs protected against antenna faults
=====================================================

The 1.3 layouts of run r16 break the kit's antenna rule on one net into an
SRAM address pin at each outline, once the GDS is read with the SRAMs' own
metal and gates and a driver or diode counts only from the metal that joins
it:

.. code-block:: text

   base    u_host_queue.u_lane_a.u_sram.u_macro/B_ADDR[7]   (net net43902)  222 on Metal3, limit 200
   narrow  u_ring0_queue.u_lane_b.u_sram.u_macro/B_ADDR[4]  (net net35621)  250 on Metal3, limit 200

Sign-off's ``antenna`` check works from OpenROAD's view, which holds
neither the metal nor the gates inside an SRAM, and the kit's
``antenna.drc`` counts a driver that only a higher metal joins, so both
passed these nets. An SRAM input has 0.2 um2 of gate, and its own wire
inside the macro already takes up to about 40% of the limit, so a few
hundred um of Metal3 that reaches the pin before the net's driver is joined
breaks the rule.

Cause and fix
-------------

OpenROAD's repair works only on what it sees, so the flow protects the
SRAM inputs itself (``flow/sram_diodes.tcl``):

- each SRAM input that logic drives gets an ``sg13g2_antennanp`` of its own,
  placed below its pin in the first row outside the 35 um pin-face halo, so
  that the diode joins the net before the route leaves the pin;
- the tied inputs keep their shared tie cells (eight pins to a cell), and
  each tie cell is moved to the same place below the middle pin of its
  group, so that its driver does the diode's work.

The global-route stage places them before its first route and checks them
again after its repairs, and every ECO round checks them again after its
edits, since a hold buffer or a moved cell changes an SRAM net. Each place
fails its stage if a diode or a tie cell ends more than 75 um from its place.
A diode on each of the 3,296 tied pins too would add about 17,900 um2 of
cells, 0.31 points of base utilization, which the base outline cannot hold
inside its band (50.34% in r16, limit 50.5%).

``make antenna-gds`` runs a run-time copy of the kit's ``antenna.drc`` with
the stricter counting on both final GDS files, and fails on any metal ratio
over 220 and on any other antenna rule. ``make signoff`` runs it as a
stamped stage beside the sign-off runs. On a GDS of one SRAM with 600 um of
Metal3 on ``A_ADDR[0]`` and no diode (``tests/cases/antenna_damage.py``) it
failed as it must, at a ratio of 1247.2 from Metal3 (``make
antenna-gds-fails``). The check was not run on the r16 layouts, which were
lost with the machine before this run.

Run
---

r17 runs in the clone ``/work/r17`` with the build folder
``/var/cache/ovar_dlr/build_r17``, which started empty. Synthesis, placement
and the clock tree ran at afa5bdd, whose inputs to those stages equal
0fc00dc's, and ``make final-views`` went on from them at 0fc00dc, both
outlines side by side at 6 threads each. From ``build/stamps/times.log``:

.. code-block:: text

   stage synth: finished in 1 min
   stage place-base: finished in 19 min
   stage place-narrow: finished in 20 min
   stage cts-base: finished in 9 min
   stage cts-narrow: finished in 9 min
   stage grt-narrow: finished in 20 min
   stage grt-base: finished in 21 min
   stage route-narrow: finished in 94 min
   stage route-base: finished in 95 min
   stage finish-narrow: finished in 9 min
   stage finish-base: finished in 9 min

The diodes and tie cells, from the global-route and first ECO logs:

.. code-block:: text

   base   global route, before:  954 added; 224 tie cells moved to their pins
   base   global route, after:   947 kept, 7 added, 7 removed; 12 tie cells moved
   base   ECO round 1:           952 kept, 2 added, 2 removed; 3 tie cells moved
          farthest diode 29.1 um from its place, tie cell 28.4 um
   narrow global route, before:  954 added; 195 tie cells moved to their pins
   narrow global route, after:   953 kept, 1 added, 1 removed; 6 tie cells moved
   narrow ECO round 1:           949 kept, 5 added, 5 removed; 7 tie cells moved
          farthest diode 36.7 um from its place, tie cell 24.9 um

OpenROAD's own repair added 182 diodes at base and 119 at narrow at global
route and 25 and 40 after detailed routing, which ended with no violation at
both outlines.

The GDS check on the routed layouts
-----------------------------------

The finished layouts before the first ECO round were streamed to GDS in a
scratch folder and checked with ``make antenna-gds`` (about 39 minutes each,
at 3 and 2 threads). Both passed:

.. code-block:: text

   antenna_gds base: passed, 2 gates over 200, worst metal ratio 213.3
   antenna_gds narrow: passed, 2 gates over 200, worst metal ratio 200.5

At base the two gates belong to one net inside
``u_host_queue.u_lane_a.u_sram.u_macro`` near ``A_DIN[23]`` and the tied
``A_BIST_DIN[23]``; which of the two pins it is was not traced. At narrow
they are the D pin of ``u_ibuf.capture[122]``, a capture flop that an SRAM
output drives (``u_ibuf.bank[0].u_sram.rdata[58]``). The flow places no
diode beside the gates that an SRAM drives, so that net relies on the
SRAM's own driver. Diodes there would add about 3,900 um2 (718 loads) and
were left out for the base utilization band; the check will show if a later
route takes such a net over 220.

Utilization of the same layouts, by our own script:

.. code-block:: text

   ok   base: 50.37% (83063 cells 1575921 um2 ...), target 50% within 0.5
   ok   narrow: 55.23% (83211 cells 1577878 um2 ...), target 55% within 0.5

ECO rounds and final layouts
----------------------------

From ``build/signoff/VARIANT-eco.log``:

.. code-block:: text

   base round 0: setup hold electrical = -0.4659 -0.0111 6
   base round 1: setup hold electrical = -0.0520 0.0734 0
   base round 2: setup hold electrical = 0.0935 0.0951 0
   base: nothing left to repair after round 2
   base: no clock leaf to move (worst clock-pin slew 91.3 ps)
   base: setup met, nothing to fix
   narrow round 0: setup hold electrical = -0.5593 0.0240 6
   narrow round 1: setup hold electrical = 0.1301 0.0556 2
   narrow round 2: setup hold electrical = 0.1159 0.0640 0
   narrow: nothing left to repair after round 2
   narrow: no clock leaf to move (worst clock-pin slew 57.0 ps)
   narrow: setup met, nothing to fix

Before the first round the base outline missed hold by 11 ps at the fast
corner, from ``u_producer.tpl_wdata[27]`` into the template SRAM's
``A_DIN[27]``, and round 1 mended it. Each ECO route took about an hour,
and the layouts reached GDS at 20:34 (base) and 21:04 (narrow). Both views
stages ran (9 and 10 minutes), and their Liberty views are committed
(e41434b, fba9405); the LEFs equal 1.3's.

The routed base layout is pictured in ``runs/r17_base_routed.png``
(``make picture-base PICTURE_STAGE=6_final``).

Our utilization script on the final databases:

.. code-block:: text

   ok   base: 50.44% (83177 cells 1579666 um2 with 0 spares 0 um2, SRAMs 1287150 um2, core 5684053 um2), target 50% within 0.5
   ok   narrow: 55.31% (83367 cells 1582179 um2 with 0 spares 0 um2, SRAMs 1287150 um2, core 5187388 um2), target 55% within 0.5

``make antenna-gds`` as the stamped stages of ``make signoff`` on the final
GDS files (37 and 30 minutes at 4 threads):

.. code-block:: text

   antenna_gds base: passed, 2 gates over 200, worst metal ratio 213.3
   antenna_gds narrow: passed, 2 gates over 200, worst metal ratio 200.5

The gates at 213.3 and 200.5 are those of the routed layouts above; the ECO
rounds left both nets as they were.

Sign-off
--------

At fba9405 a first ``signoff run --record`` of the base layout passed every
check but DRC, which was still running when the session ended, and the run
died with it.

In the next session the same clone, with the build folder kept, ran ``make
signoff`` at 74c0314, which only brings the specification's cell figures to
r17 (a sign-off input). Every layout, view and antenna stage was kept by its
stamp. Both ``--record`` runs then started at once: the ``-j2`` that runs
the antenna checks beside the sign-off runs had reached the make of the
sign-off runs. The narrow run was stopped 28 minutes in, and f5d4308 gives
that make ``-j1``. The base run went on to its verdict, and the narrow
``--record`` run ran again from 03:02 at f5d4308 (``make signoff-narrow``),
beside the base run's DRC and its own scripts and release run:

.. code-block:: text

   SIGNOFF PASS ovar_dlr-base: 30 passed; not applicable: frozen, levels, faults, record
   stage signoff-base: finished in 129 min
   SIGNOFF PASS ovar_dlr-narrow: 31 passed; not applicable: levels, faults, record
   stage signoff-narrow: finished in 107 min

DRC ended 7,714 s into the base run and 6,422 s into the narrow one, against
about 41 minutes for a whole run in r16. The two runs overlapped for most
of that; the cause was not traced.

Figures from the sign-off reports:

.. code-block:: text

   figure                                     base                        narrow
   setup, func, slow / typical / fast (ns)    +0.0935 / +1.838 / +2.603   +0.1159 / +1.707 / +2.521
   hold, func, slow / typical / fast (ns)     +0.243 / +0.169 / +0.0951   +0.184 / +0.106 / +0.0640
   setup and hold, shift, worst (ns)          +21.007 / +0.0951           +21.119 / +0.0640
   placed cells, cell area                    83,177, 1,579,666 um2       83,367, 1,582,179 um2
   scan flops                                 13,071                      13,071
   port skew, clock-pin slew (typical)        0.274 ns, 91.3 ps           0.235 ns, 50.5 ps
   power, typical, workload                   154.0 mW                    154.9 mW
   IR drop, VDD / VSS                         0.143% / 0.118%             0.239% / 0.118%
   DRC, LVS, router violations                0, clean, 0                 0, clean, 0

The worst paths: setup at base ``u_fwd.port[1]`` to ``u_fwd.way_wdata[31]``,
at narrow ``u_fwd.capture_who[1]`` to ``u_fwd.match_hit1``; hold at base
``u_producer.conn_id[12]`` to ``u_producer.dst_ip[11]``, at narrow
``u_host_queue.u_lane_b.read_addr[4]`` to its SRAM. The ``--record`` runs
rewrote ``runs/signoff.csv`` with these figures.

Own scripts
-----------

After the base run, ``make signoff`` ran the own scripts on the final
layouts and on their planted faults, where each failed as it must:

.. code-block:: text

   reset_xcheck: passed, 38952 samples of control outputs known
   compare_pins: passed (north edge moves by -170.100 um, 20 north pins compared)
   scan_flush: passed (both outlines: chains 0, 2 and 4 of 1825 flops, 1, 3, 5 and 6 of 1824, chain 7 of 300)
   clock_tree, base: latest sink 2.566 ns, skew 0.541 ns (ungated 2.025 to 2.566 ns), passed
   clock_tree, narrow: latest sink 2.413 ns, skew 0.472 ns (ungated 1.941 to 2.413 ns), passed
   ok   base: 50.44% (83177 cells 1579666 um2 ...), target 50% within 0.5
   ok   narrow: 55.31% (83367 cells 1582179 um2 ...), target 55% within 0.5
   antenna_gds damage: 2 failed, worst metal ratio 1247.2

Release runs
------------

At f5d4308, one at a time:

.. code-block:: text

   SIGNOFF PASS ovar_dlr-base: 31 passed; not applicable: frozen, levels, faults
   stage release-base: finished in 33 min
   SIGNOFF PASS ovar_dlr-narrow: 32 passed; not applicable: levels, faults
   stage release-narrow: finished in 39 min

The ``record`` check compared each with ``runs/signoff.csv`` as the
``--record`` runs had written it. The ``make signoff`` that ran them ended
with an error (exit 2), because its own narrow ``--record`` run had been
stopped.

Views check at a top
--------------------

The stamp of stage ``views-top`` had been written by a ``make -n signoff``
at the start of the session: a recipe line that calls ``$(MAKE)`` runs even
under ``-n``, so ``flow/stage.sh`` ran and stamped the stage while its inner
make only printed. The stamp was removed and ``make views-checks`` ran at
f5d4308 on the r17 views (6 minutes, exit 0). Both outlines passed, and each
planted fault failed as it must (19 items on the damaged views, the
TopMetal2 shape, the diode pins that the SPEF names and the flow's netlist
lacks, and 3 items on the supply damage, as well as the 4 um TM2.bR
spacing). The largest difference between a view and sign-off's STA less
the OCV term is +0.030 ns at base and +0.031 ns at narrow, on
``reg_out_valid`` and ``reg_out_data[7]`` at the slow corner. Every supply
strap was reached by its own net: 38 VDD and 39 VSS at both outlines, with
at least 19 TopVia2 vias a strap at base and 17 at narrow. Neither GDS has a
shape on TopVia2 or TopMetal2.

CI
--

``.ci/run`` on a clean clone with an empty HOME passed at f5d4308 in
1,920 s, beside the narrow release run and the views check, and at 3025f24
in 1,457 s on an idle machine.


Final make signoff
------------------

At 180c2bf, which adds the record above and ``runs/signoff.csv``, ``make
signoff`` in the same clone kept every layout, view, antenna, sign-off,
release and views-check stage by its stamp, ran the own scripts and their
planted faults again (each passed on the final layouts and failed on its
fault) and ended without error (exit 0).
