Run r13: make signoff as a chain of stages
==========================================

r13 is ``make signoff`` from a fresh clone at commit b3989ce with an empty
build folder, stopped by hand after both 1.0 layouts and started again by
``make signoff`` in a fresh clone at commit 9d398e8 with the same build
folder. The second start kept every finished stage and ran the rest of
release 1.0 and all of release 1.1, so r13 is one ``make signoff`` that the
command itself resumed. It ended in SIGNOFF PASS for both releases at both
outlines. b3989ce is the first commit in which the command is a chain of
stamped stages (``flow/stage.sh``): each stage keeps its databases and, when
it finishes, a hash of its input files and of the stamps before it, and a
later ``make signoff`` keeps every stage whose hash is unchanged. The design,
flow scripts and settings are those of release 1.0, so r13 is also the
second clean rebuild of 1.0, after r12. Both outlines ran side by side at 6
threads each, on a machine that also ran the 1.1 ECO trials (runs e1 and e2)
for most of the afternoon.

First start: stages
-------------------

From ``build/stamps/times.log`` (UTC):

==========================  ==================  ==================
stage                       base                narrow
==========================  ==================  ==================
synthesis (shared)          11:10, 1 min
placement                   11:11, 14 min       11:11, 14 min
clock tree                  11:25, 6 min        11:25, 6 min
global route                11:31, 10 min       11:31, 11 min
detailed route              11:41, 53 min       11:42, 101 min
finish                      12:34, 6 min        13:22, 6 min
ECO rounds                  12:40, 102 min      13:28, 111 min
clock-leaf stage            14:23, 4 min        15:19, 64 min
GDS                         14:26, under 1 min  16:23, under 1 min
==========================  ==================  ==================

Detailed routing of the narrow outline took 101 minutes against r12's 69,
and the ECO rounds up to 111 against about 80, because up to 8 more threads
of ECO trials and sign-off runs shared the 15 cores.

Figures against r12
-------------------

Every figure that r13 reached equals r12's (run record r12):

==========================================  ==================  ==================
figure (sign-off's extraction)              base                narrow
==========================================  ==================  ==================
setup before the ECO, slow                  -0.3792 ns          -0.5995 ns
hold before the ECO, fast                   +0.0182 ns          +0.0480 ns
setup after round 1                         -0.0885 ns          -0.0391 ns
setup after round 2                         +0.0196 ns          +0.0719 ns
hold after round 2                          +0.0541 ns          +0.0967 ns
clock-leaf stage                            nothing listed,     3 leaves listed,
                                            74.1 ps             175.6 ps, then
                                                                109.1 ps (setup
                                                                +0.0718, hold
                                                                +0.0256 ns)
==========================================  ==================  ==================

The ``6_final.def`` of each outline is byte for byte equal to r12's, and
the GDS files differ only in the date of their header. So the layouts repeat at a
fixed thread count, and the committed 1.0 views, which are r12's, describe
r13's layouts as well.

Where it stopped and how it resumed
-----------------------------------

The first start was stopped by hand at 16:24, 14 seconds into the views
stage, after both outlines had finished their GDS stage. Two 1.1 sign-off
runs started beside it that afternoon (stage runs e2) had been stopped by
the kernel for lack of memory (``Out of memory: Killed process ...
(python3)``, 9.4 GB each), and r13's own two sign-off runs were still to
come. The views stage had not finished, so it had no stamp.

Between b3989ce and 9d398e8 the commits added release 1.1 (``eco/``, the
1.1 configuration and views, the views check's supply step) and documents.
None of them changed an input of a 1.0 layout stage: before the second start,
every file hash in ``build/stamps/*.inputs`` was checked against the new
clone and all matched. ``make signoff`` at 9d398e8 (18:31) reported
"inputs unchanged, kept" for synthesis and for every layout stage of both
outlines, and began again with the views stage. Nothing else ran on the
machine until the 1.0 sign-off stages had finished.

Second start: stages
--------------------

==========================  ==================  ==================
stage                       base                narrow
==========================  ==================  ==================
1.0 views                   18:32, 4 min        18:32, 4 min
1.0 ``signoff run           18:36, 48 min       18:36, 45 min
--record``
1.0 own scripts (both)      19:25, 6 min
1.1 synthesis (shared)      19:30, 1 min
1.1 ECO, finish and GDS     19:31, 41 min       19:31, 43 min
1.1 chain listing           20:13, under 1 min  20:15, under 1 min
1.1 views                   20:15, 4 min        20:15, 4 min
1.1 ``signoff run           20:19, 49 min       20:19, 45 min
--record``
1.1 own scripts (both)      21:08, 4 min
==========================  ==================  ==================

The command ended at 21:12 without an error. Its two starts took 5 h 14 min
and 2 h 41 min, 7 h 55 min in all, with both outlines side by side at 6
threads (the ECO at 4). The 1.0 ``signoff run --release`` runs, by hand,
ran one after the other beside the 1.1 ECO stage (19:35 to 20:16).

Release 1.0 sign-off
--------------------

``signoff run --record`` inside ``make signoff``:

- base: SIGNOFF PASS, 30 passed (``frozen`` not applicable).
- narrow (``signoff/ovar_dlr_narrow.toml``): SIGNOFF PASS, 31 passed.
- ``rebuilt`` passed at both: the views built from r13's layouts equal the
  committed ones (r12's).
- The 16 recorded figures equal the rows in ``runs/signoff.csv``, which the
  command rewrote with no change: setup +0.019639 and +0.071848 ns, hold
  +0.054132 and +0.025638 ns, power 154.08 and 154.33 mW.

The own scripts, in the same command: reset check pass (38,952 samples);
narrow pins pass (20 north pins, edge down 170.100 um); scan flush pass, 8
chains at each outline; clock tree at the slow corner, insertion delay
2.433 ns and skew 0.559 ns (base), 2.374 ns and 0.437 ns (narrow);
utilization 50.18% and 55.04%. Each planted-fault run failed as it must.
All equal r12's.

``signoff run --release``, by hand in the same build folder after the
command had finished its 1.0 stages: base SIGNOFF PASS (31 passed,
``record`` 18 of 18), narrow SIGNOFF PASS (32 passed).

Release 1.1 sign-off
--------------------

The 1.1 stages started from r13's 1.0 final databases and sign-off
extraction. Their final DEF and netlist at both outlines are byte for byte
equal to those of the stage runs e2 (which started from r12's databases), so
the committed 1.1 views, which are e2's, passed ``rebuilt``.

``signoff run signoff/ovar_dlr_eco.toml --record`` inside ``make
signoff``: SIGNOFF PASS at base (31 passed) and at narrow (31 passed).

==========================================  ==================  ==================
figure                                      base                narrow
==========================================  ==================  ==================
setup, func, slow corner                    +0.022105 ns        +0.071289 ns
hold, worst of both modes, fast corner      +0.051778 ns        +0.082834 ns
``frozen``: cells added, moved,             180, 0, 0, 0        185, 0, 0, 0
removed, resized
``nets_rerouted``                           536                 813
power, typical corner                       154.16 mW           154.40 mW
insertion delay and skew, slow (own)        2.433 and 0.557 ns  2.374 and 0.433 ns
utilization (own)                           50.24%              55.11%
scan flush on the ECO's own listing (own)   8 chains pass       8 chains pass
==========================================  ==================  ==================

The own scripts (``make eco-scripts``, in the same command) passed: reset
check of the patched RTL, narrow pins, scan flush with its planted fault
failing, the chain tracer failing on its damaged copy, clock tree and
utilization.

``signoff run --release`` on both 1.1 configurations, by hand in the same
build folder after the command had ended (21:13 to 21:32, side by side):
SIGNOFF PASS at base (32 passed) and at narrow (32 passed), with
``rebuilt`` 4 of 4, ``frozen`` 6 of 6 and ``record`` 18 of 18 at each.

Release 1.0 after the 1.1 stages
--------------------------------

Once the command had ended, both 1.0 configurations were run with
``--release`` again in the same build folder, after 1.1's synthesis, ECO and
sign-off had all run there (review row E2). The first pair (21:32) stopped
with ``OSError(28, 'No space left on device')`` in ``bench`` and
``coverage``, because the disk was full. The old build folders of run r11
and the sign-off folders of run r12 were removed, and the pair was run again
(21:54 to 22:19): SIGNOFF PASS at base (31 passed) and at narrow (32
passed).

What this run shows
-------------------

- Both releases rebuild from a clean checkout with one command, and their
  layouts repeat at a fixed thread count: 1.0 equals r12 and 1.1 equals e2,
  byte for byte in the final DEF.
- The stage chain resumed across a stop without redoing a finished stage.

What it does not show
---------------------

- The stop was made by hand, between stages; a stage killed in the middle
  (by the end of a session) restarts from its beginning, which was not
  tried on a long stage.
- The second start ran at a later commit. It was checked that no input of
  a kept stage had changed, and the command checks the same by content.
- The views check at a top (``make views-top-*``) is not part of ``make
  signoff``; it was run by hand on r13's views (below).

Views check at a top
--------------------

``make views-top-base views-top-narrow views-top-eco_base
views-top-eco_narrow views-top-fails views-top-supply-fails``, by hand on
r13's views at 9d398e8 after the release runs:

==========================================  ======  ======  ======  ======
figure                                      1.0     1.0     1.1     1.1
                                            base    narrow  base    narrow
==========================================  ======  ======  ======  ======
largest difference against sign-off (ps)    27      25      27      26
VDD straps reached by a TopVia2             38/38   38/38   38/38   38/38
VSS straps reached by a TopVia2             39/39   39/39   39/39   39/39
shapes on TopVia2 and TopMetal2 in the GDS  none    none    none    none
==========================================  ======  ======  ======  ======

Each view passed, and the fast view's clock-to-output lies below the slow
view's at every port listed (for example ``ring0_rx_ready``, 1.647 against
3.889 ns at 1.0 base), since each corner is written in a session of its
own. The planted faults failed as they must: the fast view replaced by the
slow one (19 failures), the netlist without diodes, a TopMetal2 line in the
GDS, and a damaged LEF and top grid in the supply step.

Excerpts
--------

``runs/r13_excerpts.txt`` holds the stage log (``build/stamps/times.log``)
and the verdict and figure lines of the command's sign-off runs and of the
release runs after it, as the tools printed them.
