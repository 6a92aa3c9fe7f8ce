Run r13: make signoff as a chain of stages
==========================================

r13 is ``make signoff`` from a fresh clone at commit b3989ce with an empty
build folder. b3989ce is the first commit in which the command is a chain of
stamped stages (``flow/stage.sh``): each stage keeps its databases and, when
it finishes, a hash of its input files and of the stamps before it, and a
later ``make signoff`` keeps every stage whose hash is unchanged. The design,
flow scripts and settings are those of release 1.0, so r13 is also the
second clean rebuild of 1.0, after r12. Both outlines ran side by side at 6
threads each, on a machine that also ran the 1.1 ECO trials (runs e1 and e2)
for most of the afternoon.

Stages
------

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

Where it stopped
----------------

The command was stopped by hand at 16:24, 14 seconds into the views stage,
after both outlines had finished their GDS stage. Two 1.1 sign-off runs
started beside it earlier in the afternoon had been stopped by the kernel
for lack of memory (``Out of memory: Killed process ... (python3)``,
9.4 GB each), and the 1.1 sign-off runs still to come needed the memory
that r13's two sign-off runs would have taken. The views stage had not
finished, so it has no stamp and runs again when the command is started
again. Every stage before it has its stamp in ``build/stamps``.

What remains
------------

Started again at a later commit, ``make signoff`` keeps every finished stage
whose inputs are unchanged and goes on with the 1.0 views and sign-off of
both outlines, the own scripts and then the 1.1 stages. That continuation
has not been run, so r13 has not yet ended in SIGNOFF PASS.
