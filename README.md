Ovar-DLR
========

Ovar-DLR is the DLR ring switch and CIP implicit I/O adapter of a three-port
industrial Ethernet controller, in IHP SG13G2 at 133 MHz. Two ring ports and a
host port carry 32-bit frame streams at one word per cycle, ring traffic cuts
through, a DLR engine supervises the ring, a connection filter takes CIP
class 1 frames into double-buffered output banks, and a producer sends input
data back at each connection's RPI. The block is one flat level, `ovar_dlr`,
with 15 SRAMs, and is built at two outlines from one netlist: `base` (50%
utilization) and `narrow` (a north band given up, 55%).

![base outline, routed (r12)](runs/r12_base_routed.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the floorplan and clocking in `doc/floorplan.rst`, the
integration notes for the chip team in `doc/integration.rst`, the protocol
models in `doc/protocol_models.rst` and the review findings in
`doc/design_review.rst`. Runs are recorded in `runs/`.

Status
------

Release 1.0 is commit b47d2a6, with the layouts of run r12. Both outlines
pass `signoff run --record` in full (SIGNOFF PASS at base and at narrow) and
`signoff run --release` (SIGNOFF PASS at both, 31 and 32 checks passed, at
commit 5e5e7a7 and again at b47d2a6), and every own target passes,
utilization included. `signoff/pending` is empty. Commits after b47d2a6
change this README and move one line of `flow/clock_leaves.tcl` out of a
loop, which gives the same list on r12's narrow layout. Nothing of the requirements is open. The open items below are a
process gap, margins and estimates, not misses.

Run r12 is `make signoff` from a fresh clone at commit a587cc8 with an empty
build folder (run record r12). It built both layouts, the ECO rounds and the
views in one command without a stage resumed by hand. Its own sign-off step
was stopped before the verdict, because the committed views were still r11's
and its `[[rebuilt]]` check could only fail. Its log had shown one real miss,
the clock-pin slew of three leaf buffers at narrow. The sign-off stages were
then run again on the same databases:

| step | commit |
|---|---|
| `make signoff`: synthesis to GDS and views of both outlines, own scripts | a587cc8 |
| r12 views committed, pending list emptied | 1ad0df6, 50cc0c3 |
| base: `make signoff-base` (views, `signoff run --record`) | 50cc0c3 |
| narrow: clock-leaf ECO stage (`make eco-clock-narrow`, `make gds-narrow`), now part of `make signoff` | 6f7ec45 |
| narrow: views committed, `signoff run --record` | 5e5e7a7 |
| release runs of both outlines (`signoff run --release`) | 5e5e7a7, b47d2a6 |
| hand-off netlist with diodes, views check (`make views-top-*`) | 62efde5 |
| own scripts on the final layouts (`make scripts-checks`) | eda82ed |

The base layout is the one that `make signoff` built. The clock-leaf stage
finds nothing to move there and leaves it unchanged. A clean run at the
current commit is expected to rebuild the same base layout and the narrow
layout with the three leaves moved, since runs at a fixed thread count
repeat, but that second run was not made.

Sign-off figures of r12, with extracted parasitics (full sign-off runs, and
the own scripts on the same databases):

| target | limit | base | narrow |
|---|---|---|---|
| setup, func, slow / typical / fast | 0 | +0.020 / +1.803 / +2.567 ns | +0.072 / +1.829 / +2.569 ns |
| hold, func, slow / typical / fast | 0 | +0.244 / +0.167 / +0.100 ns | +0.239 / +0.129 / +0.026 ns |
| setup, shift (40 ns), slow / typical / fast | 0 | +20.072 / +24.021 / +26.175 ns | +19.753 / +23.945 / +26.224 ns |
| hold, shift, slow / typical / fast | 0 | +0.170 / +0.113 / +0.054 ns | +0.239 / +0.129 / +0.026 ns |
| slew, capacitance and fanout | none over | none over | none over |
| DRC (kit deck), LVS | clean | 0 DRC (pass), LVS pass | 0 DRC (pass), LVS pass |
| router markers, antenna violations | 0 | 0, 0 | 0, 0 |
| insertion delay, slow corner (own script, sign-off extraction) | 3.0 ns | 2.433 ns | 2.374 ns |
| skew, slow corner (own script, sign-off extraction) | 0.6 ns | 0.559 ns | 0.437 ns |
| clock-pin slew, typical (sign-off) | 150 ps | 74 ps | 109 ps |
| utilization, cells and SRAMs over the core (own script) | 50% and 55%, within 0.5 points | 50.18% | 55.04% |
| die area (sign-off goal) | 5,800,000 um2 | 5,786,273 um2 | 5,286,179 um2 |
| placed cells (no fill) | about 32,000 planned | 81,686 | 81,958 |
| standard-cell area | | 1.565 mm2 | 1.568 mm2 |
| core | about 1.5:1, long side east-west | 2,919.84 x 1,946.70 um | 2,919.84 x 1,776.60 um |
| static IR drop (sign-off) | 3% per rail | 0.14% | 0.17% |
| power, workload activity, typical corner | none | 154.1 mW | 154.3 mW |
| narrow pins against base | west, east, south equal; north moved | | sign-off `frozen` passes; 20 north pins down by 170.10 um (own script) |
| scan shift through every chain (own script) | every chain | 8 chains pass | 8 chains pass |
| timing views against the block (own script) | 50 ps | pass, largest difference 27 ps | pass, largest difference 25 ps |

Before the ECO rounds, r12 read setup -0.379 ns (base) and -0.600 ns
(narrow) at the slow corner on sign-off's extraction. Two incremental rounds
closed both (run record r12).

Figures of the whole design, from the same runs and the bench of the current
testbench:

| target | limit | measured | run |
|---|---|---|---|
| stream throughput (`bench_stream_words_per_cycle`) | 1.0 | 1.0000 | `test=workload` |
| coverage, lines and branches | 90% | 99.1% and 98.2% | r12 sign-off |
| mutants caught, all and control logic | 85% and 70% | 29 of 30, 20 of 20 | r12 sign-off |
| gate simulation, synthesized and routed netlist | every run from 4 starts | pass at both outlines | r12 sign-off |
| synthesized cells | at most 96,000 | 127,968 with ABC buffers, 59,263 logic cells | r12 sign-off |
| `CONN_COUNT` | 24 to 48, nearest 32,000 placed cells | 24 | r01 |
| no unknown control output after reset (own script) | none | none | `make reset-xcheck` |

Closed:

- Specification, interface, review table, protocol models (`make model`, all
  five configurations pass, seven seeded faults caught).
- RTL of every unit, hand-written, with `CONN_COUNT` = 24, frozen at 4b74f42.
- The testbench's ten runs pass on the RTL and in gate simulation from random
  starts, with coverage and mutants at their bars, all in CI. One mutant
  survives (ageing write-back, which needs a simulated second; review table).
- Closure at both outlines (review rows C1 to C6): layer values fitted to
  sign-off's extraction, long-wire buffering after the tree, SRAM limits on
  their pins, incremental ECO rounds that size weak drivers by their
  extracted load, and a clock-leaf ECO stage. Setup, hold, electrical, clock
  slew, DRC, LVS, IR drop, crossings, equivalence, the narrow revision's kept
  pins and the own scripts pass.
- Utilization, from an outline derived from r11's routed cell area.
- Hand-off views (LEF and Liberty at three corners) are committed in
  `views/` and compared with freshly built ones by sign-off. The hand-off
  netlist keeps the antenna diodes, so it times with sign-off's SPEF. The
  views agree with the block's own timing within 27 ps once the input OCV
  term that a model cannot carry is added (integration notes).

Open:

- `make signoff` ran once as one command from a clean checkout, through the
  layouts and the views. Its sign-off stage and the narrow clock-leaf stage
  were then run from its saved databases (table above), so no single
  uninterrupted run has ended in SIGNOFF PASS. A second clean run at the
  current commit is expected to rebuild the same layouts, but it was not
  made.
- The flow's global route is still 0.33 and 0.60 ns optimistic against
  sign-off's first extraction (review row C1). The last ECO round reads within
  26 and 38 ps of sign-off, inside the aim of 0.1 ns.
- Thin margins that pass: base skew 0.559 ns against 0.6 ns (own script with
  sign-off's extraction), base setup +0.020 ns at the slow corner, and narrow
  hold +0.026 ns at the fast corner after the clock-leaf stage.
- The block is about 2.5 times the planned 32,000 placed cells (finding F1 of
  the review).

Requirements that do not bind this block: the constraints set no
`set_max_transition -clock_path`, so the clock-path slew rule has nothing to
limit, and our clock tree script says so in its output
(`make clock-tree`); sign-off's own clock-pin slew limit passes. The block
draws nothing on TopMetal2 or TopVia2, which the views check counts in the
final GDS (`make views-top-base`, `views-top-narrow`), so the TopMetal2
spacing rule is left to the top.

Tools
-----

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the
IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and, for `make model`,
Debian's `rumur`.

Use
---

The test command, which CI runs (`.ci/run`):

    make ci

It runs `signoff run signoff/ovar_dlr.toml --only
lock,design,bench,coverage,mutants` and the four-state reset check beside the
flow through placement of the base outline, then `signoff run --early` on the
placed database and the floorplan check. Each own check also runs once on a
planted fault and must fail there. On a clean clone with an empty HOME it
took 14 minutes 10 seconds at commit 15c719a.

`make signoff` rebuilds both outlines from a clean flow folder to GDS, one
stage a recipe line: synthesis, placement, the clock tree, global and
detailed routing, the finish stage, the ECO rounds (`flow/eco_rounds.sh` with
`flow/eco.tcl`, on sign-off's extraction until its figures stop improving, at
most three), the clock-leaf stage (`flow/eco_clock.sh`, which moves leaf
buffers whose clock pins reach 130 ps at the typical corner), GDS, the
hand-off views, `signoff run --record` (the narrow revision through
`signoff/ovar_dlr_narrow.toml`, which keeps the base's west, east and south
pins) and the own scripts (utilization, insertion delay and skew, scan
flush, reset check, narrow pins). With both outlines side by side at 6
threads each, r12 took 3 hours 1 minute from a clean clone to the views
(detailed routing 38 and 69 minutes, each ECO round 30 to 42 minutes), and a
full sign-off run takes about 55 minutes. It runs outside CI. After a change
of layout, `make views-commit` must be committed before the sign-off stage,
because sign-off compares the committed views with the rebuilt ones.

`runs/signoff.csv` is written by `signoff run --record` (r12, both outlines)
and holds the figures that the check `record` compares later runs with.

The hand-off views of an outline (`make views-base`, `make views-narrow`)
land in `build/views/VARIANT/`: GDS, LEF, Liberty at the slow, typical and
fast corners (`flow/views.tcl`, each in a session of its own, from
sign-off's extraction), the netlist, sign-off's SPEF for each corner and the
SDC of both modes. After a change of layout, `make views-commit` copies the
LEF and Liberty files into `views/`. `make views-top-base` and
`views-top-narrow` time them in a small top against the block's own
sign-off timing.

Other targets: `make place-base`, `make cts-base`, `make grt-base`,
`make route-base`, `make finish-base`, `make eco-rounds-base`,
`make eco-clock-base`, `make gds-base` (and the same for narrow), `make timing-base`,
`make check-floorplan`, `make reset-xcheck`, `make compare-pins`,
`make scan-flush`, `make clock-tree`, `make utilization`,
`make pin-table-base`, `make picture-base`, `make model`.
