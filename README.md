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

![base outline, routed (r11)](runs/r11_base_routed.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the floorplan and clocking in `doc/floorplan.rst`, the
integration notes for the chip team in `doc/integration.rst`, the protocol
models in `doc/protocol_models.rst` and the review findings in
`doc/design_review.rst`. Runs are recorded in `runs/`.

Status
------

Both outlines of run r11 pass `signoff run --record` in full: SIGNOFF PASS
at base and SIGNOFF PASS at narrow. That is the sign-off of the layouts as
built. One own target stays open: utilization is 50.61% and 55.75%, 0.11 and
0.25 points outside the half-point band around 50% and 55%
(`signoff/pending`). `signoff run --release` passes at both outlines on the
same layouts (SIGNOFF PASS with 31 and 32 checks passed, run at commit
cbaeecf). Release 1.0 is still not declared, because `make signoff` has not
run as one command from a clean checkout.

The RTL is frozen at commit 4b74f42, and r11 synthesized it afresh. The
narrow revision is placed from the base's synthesized netlist, and its
sign-off compares its final netlist with that one (`equiv`, with the base's
`1_2_yosys.v` as `files.synth`). r11 was started as `make signoff` at commit
cd13fd4 and resumed stage by stage after two faults of that command, which
are fixed (run record r11). Its stages ran with the scripts of these commits:

| stages | commit |
|---|---|
| synthesis, floorplan, placement and clock tree of both outlines, base global and detailed route | cd13fd4 |
| narrow global route | 6d2168d |
| narrow detailed route, finish and ECO round 1 of both outlines | 1242bea and ee3eeb5 (the same flow scripts) |
| ECO round 2 of both outlines, GDS | 5297d12 |
| hand-off views, full sign-off | ed55dc6 (base), a6284a2 (narrow) |

Sign-off figures of r11, with extracted parasitics (full sign-off runs, and
the own scripts on the same databases):

| target | limit | base | narrow |
|---|---|---|---|
| setup, func, slow / typical / fast | 0 | +0.156 / +1.865 / +2.566 ns | +0.004 / +1.821 / +2.545 ns |
| hold, func, slow / typical / fast | 0 | +0.265 / +0.172 / +0.097 ns | +0.212 / +0.177 / +0.093 ns |
| setup, shift (40 ns), slow / typical / fast | 0 | +19.981 / +23.916 / +26.064 ns | +19.164 / +23.535 / +25.904 ns |
| hold, shift, slow / typical / fast | 0 | +0.265 / +0.172 / +0.097 ns | +0.212 / +0.168 / +0.093 ns |
| slew, capacitance and fanout | none over | none over | none over |
| DRC (kit deck), LVS | clean | 0 DRC (pass), LVS pass | 0 DRC (pass), LVS pass |
| router markers, antenna violations | 0 | 0, 0 | 0, 0 |
| insertion delay, slow corner (own script, sign-off extraction) | 3.0 ns | 2.508 ns | 2.400 ns |
| skew, slow corner (own script, sign-off extraction) | 0.6 ns | 0.568 ns | 0.429 ns |
| clock-pin slew, typical (sign-off) | 150 ps | 79 ps | 129 ps |
| utilization, cells and SRAMs over the core (own script) | 50% and 55%, within 0.5 points | 50.61% (open) | 55.75% (open) |
| die area (sign-off goal) | 5,800,000 um2 | 5,739,579 um2 | 5,219,475 um2 |
| placed cells (no fill) | about 32,000 planned | 81,788 | 81,943 |
| standard-cell area | | 1.566 mm2 | 1.568 mm2 |
| core | about 1.5:1, long side east-west | 2,907.36 x 1,939.14 um | 2,907.36 x 1,761.48 um |
| static IR drop (sign-off) | 3% per rail | 0.13% | 0.13% |
| power, workload activity, typical corner | none | 154.4 mW | 155.2 mW |
| narrow pins against base | west, east, south equal; north moved | | sign-off `frozen` passes; 20 north pins down by 177.66 um (own script) |
| scan shift through every chain (own script) | every chain | 8 chains pass | 8 chains pass |
| timing views against the block (own script) | 50 ps | pass, largest difference 29 ps | pass, largest difference 28 ps |

Before the ECO rounds, r11 read setup -0.295 ns (base) and -0.624 ns
(narrow) at the slow corner on sign-off's extraction. Two incremental rounds
closed both (run record r11).

Figures of the whole design, from the same runs and the bench of the current
testbench:

| target | limit | measured | run |
|---|---|---|---|
| stream throughput (`bench_stream_words_per_cycle`) | 1.0 | 1.0000 | `test=workload` |
| coverage, lines and branches | 90% | 99.1% and 98.2% | r11 sign-off |
| mutants caught, all and control logic | 85% and 70% | 29 of 30, 20 of 20 | r11 sign-off |
| gate simulation, synthesized and routed netlist | every run from 4 starts | pass at both outlines | r11 sign-off |
| synthesized cells | at most 96,000 | 127,968 with ABC buffers, 59,263 logic cells | r09 |
| `CONN_COUNT` | 24 to 48, nearest 32,000 placed cells | 24 | r01 |
| no unknown control output after reset (own script) | none | none | `make reset-xcheck` |

Closed:

- Specification, interface, review table, protocol models (`make model`, all
  five configurations pass, seven seeded faults caught).
- RTL of every unit, hand-written, with `CONN_COUNT` = 24, frozen at 4b74f42.
- The testbench's ten runs pass on the RTL and in gate simulation from random
  starts, with coverage and mutants at their bars, all in CI. One mutant
  survives (ageing write-back, which needs a simulated second; review table).
- Closure at both outlines (review rows C1 to C5): layer values fitted to
  sign-off's extraction, long-wire buffering after the tree, SRAM limits on
  their pins, and incremental ECO rounds that size weak drivers by their
  extracted load. Setup, hold, electrical, DRC, LVS, IR drop, crossings,
  equivalence, the narrow revision's kept pins and the own scripts pass.
- Hand-off views (LEF and Liberty at three corners) are committed in
  `views/` and compared with freshly built ones by sign-off. They agree with
  the block's own timing within 50 ps once the input OCV term that a model
  cannot carry is added (integration notes).

Open:

- Utilization at both outlines, 0.11 and 0.25 points outside the band. The
  outline came from r10's routed cell area (1.531 mm2), and closure added
  2.3%. The next run derives `CELL_AREA` from r11 (1,566,308 um2).
- The flow's last estimate (global route, +0.05 ns at both outlines) is
  still 0.35 and 0.67 ns from sign-off's extraction of the routed layout,
  against an aim of 0.1 ns (review row C1). The ECO rounds close the rest.
- `make signoff` as one command from a clean checkout: r11 was resumed by
  stage after two faults of the command, so the one-command run and the
  release that depends on it are still to do.
- Thin margins that pass: the narrow outline's setup at the slow corner
  (+0.004 ns) and the base outline's skew (0.568 ns against 0.6 ns, own
  script with sign-off's extraction).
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
took 15 minutes 59 seconds at commit cbaeecf.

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
