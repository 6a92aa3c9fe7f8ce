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

There are two releases and a third in progress. Release 1.0 is commit
b47d2a6, with the layouts of run r12. Release 1.1 is commit 9d398e8, at
which both 1.1 configurations passed `signoff run --release` on the layouts
of run r13. It adds register 0x07 (SUPERVISOR_PRECEDENCE), whose value every
DLR beacon carries in word 6, as an ECO on the routed 1.0 layouts of both
outlines (`eco/`, run records e1 and e2, and r13). Release 1.2 puts spare
cells into the 1.1 layouts for later metal-only fixes (`spares/`, below);
it is not yet signed off. The figures below name their runs. At the commit
of this README:

| | release 1.0 | release 1.1 |
|---|---|---|
| one `make signoff` from a clean clone, empty build folder (r13, at b3989ce and resumed at 9d398e8) | SIGNOFF PASS at both outlines (30 and 31 passed), own scripts pass | SIGNOFF PASS at both outlines (31 passed each), own scripts pass |
| `signoff run --release` on r13's layouts, same build folder, at 9d398e8 | SIGNOFF PASS at both (31 and 32 passed), beside the 1.1 ECO stage, and again after all 1.1 stages had ended | SIGNOFF PASS at both (32 passed each, `record` 18 of 18), run after `make signoff` had ended |
| `signoff run --release` earlier | SIGNOFF PASS at both (r12, at 5e5e7a7 and b47d2a6; and again after the e2 ECO, at 7b6f24e) | SIGNOFF PASS at both, 32 passed each (stage runs e2, at 6d65815 and 7b6f24e) |
| layouts against the earlier runs | r13 final DEF byte for byte equal to r12's | r13 final DEF byte for byte equal to e2's |
| `signoff/pending` | empty | empty |

Run r13 is `make signoff` from a clean clone at commit b3989ce with an empty
build folder. It built both 1.0 layouts and was stopped by hand at the start
of its views stage, so that 1.1 stage runs beside it had the machine's
memory. `make signoff` was then started again in a fresh clone at commit
9d398e8 with the same build folder: it kept every finished stage, whose
inputs had not changed, and ran the 1.0 views and sign-off, the own scripts
and all the 1.1 stages to SIGNOFF PASS (run record r13). The 1.1 figures
below are r13's; they equal those of the stage runs e2 to the last digit
that sign-off prints, because the layouts are the same.

Release 1.0 (r12)
~~~~~~~~~~~~~~~~~

Both outlines pass `signoff run --record` in full and `signoff run
--release`, and every own target passes, utilization included. Run r12 is
`make signoff` from a fresh clone at commit a587cc8 (run record r12). It
built both layouts, the ECO rounds and the views in one command. Its own
sign-off step was stopped before the verdict, because the committed views
were still r11's and its `[[rebuilt]]` check could only fail, and its log had
shown one real miss, the clock-pin slew of three leaf buffers at narrow. The
sign-off stages were then run again on the same databases:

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

Run r13 (`make signoff` from a clean clone, above) rebuilt the same layouts
and gave the same figures at both outlines: sign-off's setup and hold, the
16 recorded figures, the tree, utilization, the scan flush and the views
check at a top. The table therefore holds for r13 as well.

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
| synthesized cells, as the size check counts them (`logic_cells`, buffers and ties aside) | at most 96,000 | 59,263 (127,968 with ABC's buffers, `synth_cells`) | r12 sign-off |
| `CONN_COUNT` | 24 to 48, nearest 32,000 placed cells | 24 | r01 |
| no unknown control output after reset (own script) | none | none | `make reset-xcheck` |

Closed in 1.0:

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
  term that a model cannot carry is added (integration notes). A TopMetal2
  grid built over the block in the views check reaches every supply strap.

Open in 1.0:

- The flow's global route is still 0.33 and 0.60 ns optimistic against
  sign-off's first extraction (review row C1). The last ECO round reads within
  26 and 38 ps of sign-off, inside the aim of 0.1 ns.
- Thin margins that pass: base skew 0.559 ns against 0.6 ns (own script with
  sign-off's extraction), base setup +0.020 ns at the slow corner, and narrow
  hold +0.026 ns at the fast corner after the clock-leaf stage.
- The block is about 2.5 times the planned 32,000 placed cells (finding F1 of
  the review).

Release 1.1 (r13)
~~~~~~~~~~~~~~~~~

The 1.0 RTL, testbench, scripts and layouts stay as they are. The RTL and
testbench changes are patches (`eco/rtl.patch`, `eco/bench.patch`) that
`make eco-source` applies to a copy in `build/eco/src`. The ECO
(`eco/precedence.tcl`, run by `flow/eco.tcl`) works on a copy of each
outline's 1.0 final database in its own folder, `build/flow/eco_VARIANT`,
with one synthesis of the patched RTL for both. It adds the 16 register flops
as scan flops, the decode, the read data and the beacon byte, one clock leaf,
two fanout taps and the hold cells of the new paths, and routes with the
incremental route of the 1.0 ECO rounds. Each outline has its sign-off
configuration `signoff/ovar_dlr_eco.toml` (`-D variant=narrow`), with the
locked limits, a `[frozen]` table whose start is the untouched 1.0 final
database, and the goals `cells_moved` at most 0 and `cells_added` at most
300.

| target | limit | base | narrow |
|---|---|---|---|
| `signoff run --record`, in `make signoff` | PASS | PASS, 31 passed | PASS, 31 passed |
| `signoff run --release`, after `make signoff` | PASS | PASS, 32 passed | PASS, 32 passed |
| setup, func, slow / typical / fast | 0 | +0.022 / +1.801 / +2.566 ns | +0.071 / +1.830 / +2.570 ns |
| hold, func / shift, fast | 0 | +0.100 / +0.052 ns | +0.083 / +0.083 ns |
| `frozen`: cells added, moved, removed, resized | 300, 0 | 180, 0, 0, 0 | 185, 0, 0, 0 |
| nets routed again (`nets_rerouted`) | | 536 | 813 |
| insertion delay and skew, slow (own script) | 3.0 and 0.6 ns | 2.433 and 0.557 ns | 2.374 and 0.433 ns |
| clock-pin slew, typical (sign-off) | 150 ps | 74 ps | 109 ps |
| utilization (own script) | 50% and 55%, within 0.5 | 50.24% | 55.11% |
| scan flush, chains traced from `scan_in` (own script) | every chain | 8 chains, 13,050 flops | 8 chains, 13,050 flops |
| narrow pins against base (own script) | west, east, south equal | | pass, 20 north pins down by 170.10 um |
| IR drop, power | 3% | 0.14%, 154.2 mW | 0.17%, 154.4 mW |
| DRC, LVS, antennas, equivalence, crossings | clean | pass | pass |
| 1.1 LEF against 1.0's | | equal | equal |
| function checks of the patched copy (`make eco-function`) | as 1.0 | coverage 99.14% and 98.19%, mutants 29 of 30 and 20 of 20 | |

Closed in 1.1:

- The register, its crossing and the beacon byte, in RTL and in both
  layouts.
- The testbench's new directed cases (review rows E3 and E4), and the
  function checks of the patched copy in CI.
- The ECO's own chain listing and the scan flush on it (E5).
- Separate flow folders, and `[frozen]` against the untouched 1.0 databases
  (E2).
- The incremental route of the 1.0 rounds, with the tree measured again
  (E1).
- The supply step of the views check.

Open in 1.1:

- No mutant of the fixed draw lies in the new logic, so the mutant bars say
  nothing about it. The new cases were seen to fail on the 1.0 RTL and on
  five altered copies of the 1.1 RTL.
- 100 and 104 of the ECO's cells are hold cells on `reg_clk` paths, whose
  hold uncertainty is 1 ns. At narrow the same repair lifted the thinnest
  1.0 hold path from +0.026 to +0.083 ns.
- Thin margins carried over from 1.0: base setup +0.022 ns at the slow
  corner and base skew 0.557 ns against 0.6 ns.
- The release runs and the views check at a top were not stages of `make
  signoff` in r13, and were run by hand in its build folder after it. They
  are now the last stages of `make signoff` (below); run r14, the first to
  include them, has not reached them yet.
- A stage of `make signoff` that is cut partway starts again from its
  beginning. r13 was stopped between stages, so this was not tried on a long
  stage.
- `eco/scan_chains.tcl` repeats the clock-root walk of `flow/scan_stitch.tcl`,
  which is an input of the 1.0 placement stage and is kept unchanged.

Release 1.2 (in progress)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds spare cells to the 1.1 layouts of both outlines, as an ECO
that moves, resizes and removes nothing (`spares/islands.tcl` and
`spares/spares.tcl`, run by `flow/eco.tcl` on a copy of each 1.1 final
database in `build/flow/spares_VARIANT`). The function is 1.1's. The islands,
their mix, the area budget and the placement rules are in the floorplan
notes (Spare cells), and the integration notes say what changes for the top.
Each outline has its own configuration, `signoff/ovar_dlr_spares_base.toml`
and `signoff/ovar_dlr_spares_narrow.toml`, with the locked limits and a
`[frozen]` table whose start is the untouched 1.1 final database (ports,
pins, outline, placement, logic, netlist and clock tree kept, `spare_*`
excepted), and the goals `cells_moved`, `cells_removed` and `cells_resized`
at most 0 and `cells_added` at most the spares placed plus 50.

Figures of the 1.2 stage runs (run record s1 to s4; s4 ran the spare
scripts of commit 7322524, and s5 is the same flow with the `sg13g2_buf_8`
leaf, at commit 86e9235). The 1.1 figures are r13's.

| target | limit | 1.1 base / narrow | s4 base / narrow | s5 base |
|---|---|---|---|---|
| general and register-node islands, spare cells | | | 31 + 2, 1,100 / 44 + 2, 1,516 | 30 + 2, 1,068 |
| utilization (own script, physical-only cells left out) | 50% and 55%, within 0.5 | 50.24% / 55.11% | 50.49% / 55.49% | 50.49% |
| start cells moved (legalization) | 0 | | 0 / 0 | 0 |
| diodes added by the route | | | 1 / 3 | 0 |
| insertion delay, slow (own script) | 3.0 ns | 2.433 / 2.374 ns | 2.448 / 2.435 ns | 2.453 ns |
| skew, slow (own script) | 0.6 ns | 0.557 / 0.433 ns | 0.571 / 0.547 ns | 0.577 ns |
| largest clock-net fanout (own script) | 8 | 8 / 8 | 8 / 8 | 8 |
| clock-pin slew, typical (sign-off) | 150 ps | 74 / 109 ps | 167 ps at base (FAIL, two spare pins) | not run |
| chain listing and scan flush, spare flops apart | every chain | 13,050 flops | pass, 66 / 92 spares | listing passes, 64 spares |
| largest reach to an island, core_clk / reg_clk | measured | | 485 / 1,253 um at base, 385 / 1,087 um at narrow | 502 / 1,253 um |
| 1.2 LEF against 1.1's | | | equal / equal | equal |
| sign-off, other checks | | | base: every check that ended passed (frozen, equivalence, rtl, structure, crossings, LVS, slack, electrical, antenna, IR, power and more); DRC stopped | views extraction: one tie net open (`spare_g03_low2`) |

Closed in 1.2, in stage runs s4 and s5 (run record s1 to s4):

- The spare ECO, its islands, ties and clock leaves at both outlines, with
  no start cell moved (0.0 um of displacement in every run).
- The scan scripts count the spare flops apart and check their ties (review
  row S1), utilization and the floorplan check share one rule for
  physical-only cells (S2), register-node islands carry 22 delay cells
  (S3), every island has its own leaf, chosen by timing, and the tree script
  measures the spare sinks and the clock fanout (S4), and every island has a
  diode (S5).
- The spare table (`views/1.2/VARIANT/spares.csv`, written by
  `spares/table.tcl`) is compared with a fresh copy by sign-off.
- `make signoff` builds 1.2 after 1.1 and ends with `signoff run --release`
  for 1.0, 1.1 and 1.2 at both outlines and the views check at a top on all
  six sets of views.

Open in 1.2:

- No 1.2 layout is signed off yet. Run r14 is `make signoff` from a clean
  clone at 1bbb5d4 with an empty build folder, stopped by hand once both
  1.0 layouts were built and started again in a fresh clone at 86e9235
  with the same build folder (every kept stage's input hashes checked
  against the new clone). It was still running when this README was
  written, in its 1.0 sign-off, and its 1.0 narrow sign-off stage had been
  stopped by the memory killer, so a resumed run redoes that stage.
- The s4 layouts failed sign-off's clock-pin slew at base (167 ps on two
  spare flops, limit 150 ps), which the stronger leaf of s5 is meant to
  mend. A full sign-off run of s4 at narrow and of s5 did not fit beside
  r14 in the machine's memory: three sign-off runs were stopped by the
  kernel's memory killer, one of them r14's 1.0 narrow sign-off.
- On the s5 base layout, sign-off's extraction found one tie net
  (`spare_g03_low2`) open: its wire reaches the tie-low and one gate, and
  two more gates are joined to each other but not to that wire. The route
  reported no violation. The flow needs a step that finds nets whose wires
  do not join all their pins after the route and routes them again; until
  then the 1.2 stages of r14 would fail at the views stage on this layout.
- The base skew rises from 0.557 to 0.577 ns in s5, because one leaf hangs
  on the net of the two core reset synchronizer flops, the latest sinks,
  which it slows by 20 ps. The leaf's choice should leave out nets that
  drive the latest sinks.
- The decap trial in the 1.2 fill (`make spares-decap-VARIANT`, the kit's
  decap cells ahead of the plain fill, then sign-off's DRC) has not been
  run. The 1.2 layouts keep the plain fill, and `flow/config.mk` says that
  the M1.b claim has no run record.
- The register-node islands reach the ring's nine port registers at the
  north pins only from about 1,100 to 1,250 um, because both
  islands follow the 300 `reg_clk` registers by density, which puts them at
  the register node.
- The island boxes mostly grew from 30 to 45 or 53 um, because the free
  sites near the registers come in short runs.
- `signoff/pending` lists none of the 1.2 misses above. They come from stage
  runs by hand, not from a `--record` run of the 1.2 configurations, and the
  pending file is an input of every sign-off stage of `make signoff`, so a
  row now would make r14 run its 1.0 and 1.1 sign-off again, and again when
  the row goes. The misses are listed here and in the run record instead.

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
lock,design,bench,coverage,mutants` and the four-state reset check, the same
for release 1.1 on the patched copy (`make eco-function`, with
`signoff/ovar_dlr_eco.toml`), beside the flow through placement of the base
outline, then `signoff run --early` on the placed database and the
floorplan check. Each own check also runs once on a
planted fault and must fail there. On a clean clone with an empty HOME it
took 14 minutes 42 seconds at commit 5a6ba90 on a quiet machine, and passed
again at 2f89d1f in 60 minutes beside run r14's sign-off and the 1.2 stage
runs (load average up to 40 on 15 cores).

`make signoff` builds and signs off release 1.0, then release 1.1 and then
release 1.2, and ends with the release runs and the views check, as a chain
of stages. Each stage keeps its databases in `build/` and, when it
finishes, a stamp of the content of its inputs (`flow/stage.sh`,
`build/stamps/`). Started again, the command keeps every stage whose inputs
are unchanged and continues from the last finished one, so a run cut by the
end of a session goes on where it stopped, and a stage is redone only when
the content of one of its inputs changed. A clean run is `make clean`
followed by `make signoff`.

The 1.0 stages, for both outlines side by side at 6 threads each, are
synthesis, placement, the clock tree, global and detailed routing, the
finish stage, the ECO rounds (`flow/eco_rounds.sh` with `flow/eco.tcl`, on
sign-off's extraction until its figures stop improving, at most three), the
clock-leaf stage (`flow/eco_clock.sh`, which moves leaf buffers whose clock
pins reach 130 ps at the typical corner), GDS, the hand-off views,
`signoff run --record` (the narrow revision through
`signoff/ovar_dlr_narrow.toml`, which keeps the base's west, east and south
pins) and the own scripts (utilization, insertion delay and skew, scan
flush, reset check, narrow pins). The 1.1 stages (`eco/eco.mk`) follow:
synthesis of the patched RTL, the ECO on a copy of each outline's 1.0 final
database at 4 threads, finish and GDS, the chain listing, the views,
`signoff run --record` with `signoff/ovar_dlr_eco.toml` and the own scripts
on the 1.1 layouts. The 1.2 stages (`spares/spares.mk`) follow: the spare
ECO on a copy of each outline's 1.1 final database at 3 threads, finish and
GDS, the chain listing, the views and the spare table, `signoff run
--record` with the outline's 1.2 configuration, and the own scripts on the
1.2 layouts with the spare table's and readiness report's fault cases. Last
come `signoff run --release` for all six configurations, two at a time
because one sign-off run takes up to 10 GB, and the views check at a top
(`make views-checks`). After a change of layout, `make views-commit` (for
1.1 `make views-commit FLOW_PREFIX=eco_ VIEWS_COMMITTED=views/1.1`, for 1.2
`FLOW_PREFIX=spares_ VIEWS_COMMITTED=views/1.2` and `make
spare-table-commit`) must be committed before the sign-off stage, because
sign-off compares the committed views with the rebuilt ones. The command
runs outside CI.

Stage times of run r13 (clean clone, both outlines side by side), from
`build/stamps/times.log`. The first start (layout stages) shared the machine
with the 1.1 stage runs e2; the second start ran alone until its 1.0
sign-off had finished, and then beside the 1.0 release runs:

| stage | base | narrow |
|---|---|---|
| synthesis (shared) | 1 min | |
| placement | 14 min | 14 min |
| clock tree | 6 min | 6 min |
| global route | 10 min | 11 min |
| detailed route | 53 min | 101 min |
| finish | 6 min | 6 min |
| ECO rounds (three sign-off extractions, two rounds) | 102 min | 111 min |
| clock-leaf stage | 4 min | 64 min |
| GDS | under 1 min | under 1 min |
| views | 4 min | 4 min |
| `signoff run --record` | 48 min | 45 min |
| own scripts (both outlines) | 6 min | |
| 1.1 synthesis (shared) | 1 min | |
| 1.1 ECO, finish and GDS (4 threads) | 41 min | 43 min |
| 1.1 chain listing | under 1 min | under 1 min |
| 1.1 views | 4 min | 4 min |
| 1.1 `signoff run --record` | 49 min | 45 min |
| 1.1 own scripts (both outlines) | 4 min | |

The whole command took 7 hours 55 minutes in two starts (5 h 14 min and
2 h 41 min). Detailed routing and the ECO rounds took up to 1.5 times r12's,
because the e2 runs shared the machine with the first start. The whole
command has not been timed on a machine of its own.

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
`make pin-table-base`, `make picture-base`, `make model`. For release
1.1: `make eco-source`, `make eco-function`, `make eco-synth`,
`make eco-start-base`, `make eco-change-base`, `make eco-finish-base`,
`make eco-chains-base`, `make eco-picture-base` (and the same for narrow),
`make views-base FLOW_PREFIX=eco_ SIGNOFF_CONFIG=signoff/ovar_dlr_eco.toml`,
`make views-top-eco_base`, `make eco-scripts` and `make signoff-1.1`. The own
scripts take `FLOW_PREFIX=eco_` to read the 1.1 layouts.
