Run r12: one command from a clean checkout
==========================================

r12 rebuilds both outlines with ``make signoff`` from a fresh clone at
commit a587cc8 and an empty build folder. It differs from r11 only in the
outline, which now comes from r11's routed cell area. Every stage ran at 6
threads, the two outlines side by side, and no stage was resumed or rerun
by hand up to the hand-off views.

Outline
-------

``CELL_AREA`` is 1,566,308 um2, the cell area of r11's routed base layout. At
exactly 50% the base die would be 5.809 mm2, over the 5.8 mm2 goal, so the
base core is sized for 50.2% and the narrow core for 55.0% (floorplan notes,
outline section).

=========================  ======================  ======================
figure                     base                    narrow
=========================  ======================  ======================
core (um)                  2,919.84 x 1,946.70     2,919.84 x 1,776.60
die (um)                   2,940.00 x 1,968.12     2,940.00 x 1,798.02
die area                   5.786 mm2               5.286 mm2
north band                                         170.10 um
=========================  ======================  ======================

The floorplan check passes at both outlines on the placed databases, with
the north pins moved by 170.10 um and the other pins equal.

The command
-----------

=================================  ==============  ==============
stage (finished at)                base            narrow
=================================  ==============  ==============
start, clean flow folder           00:13           00:13
synthesis                          00:14           00:14
placement                          00:26           00:26
clock tree                         00:31           00:31
global route                       00:41           00:41
detailed route                     01:19           01:50
finish, before the ECO             01:25           01:57
ECO round 1 judged                 01:58           02:39
ECO round 2 judged                 02:28           03:09
GDS                                02:28           03:10
hand-off views                     03:14           03:14
=================================  ==============  ==============

The full sign-off of both outlines started at 03:14. It was stopped at 03:28,
before its verdict, because its ``[[rebuilt]]`` comparison could only fail:
the committed views were r11's, and a new outline gives a new LEF and new
Liberty figures. By then its log had shown every group passing at base and
one failure at narrow:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 498 s
           fail slew/func/typ_1p20V_25C: 175.6 ps (at most 150), u_ibuf.front_len[47]$_DFFE_PN0P_/CLK; 11 of 13034 pins over

The command then ran the own scripts, as it does whatever the verdict. All
of them passed on the final layouts (reset check, narrow pins, scan flush,
clock tree, utilization at 50.18% and 55.04%), and each failed on its bad
input as it must. The command ended with exit status 2 after 201 minutes,
from the stopped sign-off.

The views of r12 were committed (1ad0df6) and the pending list emptied
(50cc0c3). The base sign-off was then run again by its make stage
(``make signoff-base``, which rebuilds the views first) on the same
databases.

ECO rounds
----------

=================================  ====================  ====================
sign-off, setup at slow (func)     base                  narrow
=================================  ====================  ====================
flow, global route                 -0.05 ns              0.00 ns
routed, before the ECO             -0.379 ns (3 ends)    -0.600 ns (25 ends)
after round 1                      -0.089 ns (8 ends)    -0.039 ns (1 end)
after round 2                      +0.020 ns             +0.072 ns
hold after round 2                 +0.054 ns             +0.097 ns
electrical misses before / after   4 / 0                 4 / 0
=================================  ====================  ====================

Round 1 sized up 491 (base) and 451 (narrow) drivers on nets above 120 fF,
buffered 1 and 3 SRAM pins, and routed 1,429 and 1,366 nets again. Round 2
sized 27 and 30 drivers and routed 116 and 153 nets again. The worst path
before the ECO was the forwarding engine's lookup compare at both outlines
(``u_fwd.capture_op[0]`` to ``u_fwd.match_hit1`` at base,
``u_fwd.capture_who[1]`` to ``u_fwd.match_hit0`` at narrow). After round 2
it is the same compare at base (+0.020 ns) and ``u_fwd.port[0]`` to
``u_fwd.way_wdata[11]`` at narrow (+0.072 ns).

The flow's estimate after each round's repair, which reads sign-off's SPEF
for unchanged nets, against sign-off's extraction after the round:

=======  ======================  ======================
round    base                    narrow
=======  ======================  ======================
1        +0.106 / -0.089 ns      +0.113 / -0.039 ns
2        +0.046 / +0.020 ns      +0.110 / +0.072 ns
=======  ======================  ======================

The last round is 26 and 38 ps from sign-off, inside the aim of 0.1 ns. The
global route is still 0.33 and 0.60 ns optimistic, for the coupling reason
traced in the r11 flow-gap record.

Clock-pin slew at narrow
------------------------

Three leaf buffers of the tree under ``clock_branch_44_1`` (the input
buffer's length registers, ``u_ibuf.front`` and ``u_ibuf.front_len``) stood
436 to 471 um from the registers they drive. The tree builder placed them
so, and nothing after it moved them. The leaf wire then set the clock-pin
slew, up to 175.6 ps against 150 ps at the typical corner:

.. code-block:: text

   Net clknet_3_3__leaf_clock_branch_44_1_out
    Wire capacitance: 0.175
    clkbuf_3_3__f_clock_branch_44_1_out/X output (sg13g2_buf_16) (2569, 1336)
    u_ibuf.front_len[47]$_DFFE_PN0P_/CLK input (sg13g2_sdfrbpq_1) (2565, 875)

A new stage after the ECO rounds (``make eco-clock-%``, ``flow/eco_clock.sh``)
lists every clock driver whose register or SRAM clock pins reach 130 ps at
the typical corner on sign-off's extraction (``flow/clock_leaves.tcl``),
places each on the centre of its clock pins in one incremental ECO round,
and checks the result with sign-off's slack, electrical and clock groups.
It undoes the round if any of them fails. At base it lists nothing (worst
74.1 ps), so the base layout is unchanged. At narrow it moved the three
leaves and routed 5 nets again:

================================  ==================  ==================
narrow, sign-off                  before              after
================================  ==================  ==================
clock-pin slew, typical           175.6 ps (11 pins)  109.1 ps
setup, slow                       +0.072 ns           +0.072 ns
hold, fast                        +0.097 ns           +0.026 ns
================================  ==================  ==================

Hold fell to +0.026 ns on ``u_ibuf.front_len[36]`` to
``u_ibuf.front_len[38]`` (scan data input), whose capture register is now
later. It passes, but it is the thinnest margin of the run.

Sign-off of the final layouts
-----------------------------

=========================================  ============================  ============================
figure                                     base                          narrow
=========================================  ============================  ============================
``signoff run --record``                   SIGNOFF PASS, 30 passed       SIGNOFF PASS, 31 passed
commit                                     50cc0c3                       5e5e7a7
setup, func, slow / typical / fast (ns)    +0.020 / +1.803 / +2.567      +0.072 / +1.829 / +2.569
hold, func, slow / typical / fast (ns)     +0.244 / +0.167 / +0.100      +0.239 / +0.129 / +0.026
hold, shift, fast (ns)                     +0.054                        +0.026
clock-pin slew, typical                    74 ps                         109 ps
static IR drop, worst rail                 0.14%                         0.17%
power, workload, typical                   154.1 mW                      154.3 mW
die area                                   5,786,273 um2                 5,286,179 um2
placed cells, cell area                    81,686, 1,564,826 um2         81,958, 1,567,778 um2
=========================================  ============================  ============================

DRC and LVS are clean at both, with no router marker and no antenna
violation. ``runs/signoff.csv`` is recorded from these two runs.

Own scripts on the same layouts (``make scripts-checks`` with the final
stage, sign-off's extraction for the tree):

========================================  ==============  ==============
figure                                    base            narrow
========================================  ==============  ==============
utilization, cells and SRAMs              50.18%          55.04%
insertion delay, latest sink, slow        2.433 ns        2.374 ns
skew, every register and SRAM, slow       0.559 ns        0.437 ns
scan flush, 8 chains                      pass            pass
reset check, narrow pins                  pass            pass
========================================  ==============  ==============

Utilization is inside the half-point band at both outlines, 0.18 and 0.04
points from the targets, and the base die is 0.24% under the 5.8 mm2 goal.

Failed or unchecked
-------------------

- ``make signoff`` ended with exit status 2, because its sign-off step was
  stopped. It has not passed as one command. Its layouts are the ones signed
  off, with the clock-leaf stage added at narrow by hand through its make
  target, which ``make signoff`` now runs after the ECO rounds.
- The narrow clock-leaf round was checked with sign-off's slack, electrical
  and clock groups and then in full. Its 130 ps trigger was set from this
  one layout (base 74 ps, narrow 176 ps).
- Runs at a fixed thread count are expected to repeat exactly, so a second
  clean run should rebuild the same layouts. That was not run.
