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

![base outline, routed (r17, release 1.4)](runs/r17_base_routed.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the floorplan and clocking in `doc/floorplan.rst`, the
integration notes for the chip team in `doc/integration.rst`, the protocol
models in `doc/protocol_models.rst` and the review findings in
`doc/design_review.rst`. Runs are recorded in `runs/`.

Status
------

The current release is 1.4, commit 180c2bf: the layouts of run r17, which
are those of release 1.3 laid out again with a diode beside each SRAM input
that logic drives and each SRAM tie cell beside its pins, so that the GDS
meets the kit's antenna rule once the SRAMs' own metal and gates are
counted. Both 1.4 configurations pass `signoff run --record` and
`--release`, our own scripts pass on the final layouts and fail on each
planted fault, the GDS antenna check passes on both final GDS files, and
the views check at a top passes (run record r17). 1.4 has the RTL and
function of 1.3 (commit a093cf5), the same ports, pin positions and
outline, and new views.

Release 1.3 (commit b7fc327, run r16) has the function of release 1.1 and
mends two faults of its RTL:

- A learn takes the writes issued into its rows since its source lookup
  read them, so two ports that learn two addresses of one row no longer
  lose the first (specification, Forwarding engine and Ordering;
  `rtl/fwd_engine.sv`).
- The mailbox response has no reset, so a core reset at the end of a read
  no longer changes it while the register side takes it (specification,
  Resets, and interface, Mailbox; `rtl/reg_node_core.sv`).

The held configuration and the held mailbox request were checked for the
same pattern under a register reset and need no change at the specified
clocks; the crossing reasons in `signoff/ovar_dlr.toml` say why.

Release 1.1 (commit 9d398e8) added register 0x07 (SUPERVISOR_PRECEDENCE) as
an ECO on the routed 1.0 layouts. Its ECO (`eco/`) and the spare cells of
release 1.2 (`spares/`), which were put into the 1.1 layouts but never
signed off, work on copies of the 1.0 and 1.1 final databases, which `make
signoff` no longer builds. Their scripts, patches and configurations stay
in the tree, outside the build and CI, and run at commit 3d305f3, where
`make signoff` builds 1.0, 1.1 and 1.2.

Release 1.4
~~~~~~~~~~~

Targets of the requirements and our own checks against run r17 (sign-off's
report unless another source is named). The base `--record` run ran at
commit 74c0314, and the narrow `--record` run, both `--release` runs and
the views check at f5d4308, whose sign-off inputs equal 74c0314's; every
layout and view stage was kept by its stamp. `make signoff` at 180c2bf kept
all of these by their stamps, ran the own scripts again and ended without
error.

| target | limit | base | narrow | source |
|---|---|---|---|---|
| verdict, `--record` and `--release` | SIGNOFF PASS | PASS, PASS | PASS, PASS | `make signoff` |
| bench, coverage and mutants | sign-off's bars | passed: lines 99.15%, branches 98.22%, mutants 28 of 30, in control logic 20 of 20 | (one RTL) | |
| setup, func, slow / typical / fast | 0 | +0.094 / +1.838 / +2.603 ns | +0.116 / +1.707 / +2.521 ns | |
| hold, func, slow / typical / fast | 0 | +0.243 / +0.169 / +0.095 ns | +0.184 / +0.106 / +0.064 ns | |
| setup and hold, shift, worst corner | 0 | +21.007 and +0.095 ns | +21.119 and +0.064 ns | |
| `core_clk` period | 7.5 ns (133 MHz) | met | met | |
| stream rate on every ingress | 1 word a cycle | 1.0 | 1.0 | bench |
| utilization, cells and SRAMs | 50% and 55%, within 0.5 | 50.44% | 55.31% | own script (`make utilization`) |
| die area | 5.8 mm2 at most | 5.786 mm2 | 5.286 mm2 | |
| insertion delay, latest sink, slow | 3.0 ns | 2.566 ns | 2.413 ns | own script (`make clock-tree`) |
| skew, every register and SRAM, slow | 0.6 ns | 0.541 ns | 0.472 ns | own script (`make clock-tree`) |
| skew at the port registers, slow | 0.5 ns | 0.274 ns | 0.235 ns | |
| clock-pin slew, typical | 150 ps | 91 ps | 51 ps | |
| static IR drop, worst rail | 3% | 0.143% | 0.239% | |
| DRC (kit deck), LVS | clean | clean, clean | clean, clean | |
| antenna ratio in the GDS, SRAM metal and gates counted | 200 (up to 220 may stand) | 213.3 | 200.5 | own script (`make antenna-gds`) |
| scan chains flush | every chain | 8 chains, 13,071 flops | 8 chains, 13,071 flops | own script (`make scan-flush`) |
| four-state reset simulation of the RTL | every control output known | passed (38,952 samples known; the RTL is one for both) | | own script (`make reset-xcheck`) |
| narrow pins | west, east and south kept, north moved down | | kept; 20 north pins down by 170.10 um | sign-off `frozen`, own script (`make compare-pins`) |
| power, workload, typical | none | 154.0 mW | 154.9 mW | |
| views check at a top | every figure within 50 ps, every supply strap reached | passed, 30 ps at most; 77 straps reached | passed, 31 ps at most; 77 straps reached | own script (`make views-checks`) |

`signoff/pending` is empty. The antenna row is not a sign-off figure:
sign-off's `antenna` check reads OpenROAD's view of the SRAMs, which holds
neither their metal nor their gates, and it passes at both outlines.

Closed for 1.4:

- The antenna faults of the 1.3 GDS at two SRAM address pins,
  `u_host_queue.u_lane_a.u_sram.u_macro/B_ADDR[7]` at base (ratio 222 on
  Metal3) and `u_ring0_queue.u_lane_b.u_sram.u_macro/B_ADDR[4]` at narrow
  (250 on Metal3), against 200. The flow places an `sg13g2_antennanp`
  below each logic-driven SRAM input (954 at each outline) and moves each
  SRAM tie cell below the middle of its pins (`flow/sram_diodes.tcl`); the
  global-route stage and every ECO round check that they stay there. `make
  signoff` checks both final GDS files with a stricter copy of the kit's
  antenna deck (`make antenna-gds`), which fails on any metal ratio over
  220 and on its planted fault (`make antenna-gds-fails`, ratio 1247.2).
- `make signoff` runs its two `--record` runs one at a time again. A `-j2`
  that also runs the antenna checks had reached the make of the sign-off
  runs and started both at once.

Open for 1.4:

- Tied SRAM inputs (3,296 pins) have no diode of their own; their shared
  tie cell sits below them instead. Gates that an SRAM output drives (718)
  have no diode either. Diodes there would add about 17,900 and 3,900 um2,
  0.31 and 0.07 points of base utilization, which ends at 50.44% against a
  limit of 50.5%. The worst narrow ratio, 200.5, is on such a gate
  (`u_ibuf.capture[122]`/D, driven by an SRAM read output); the worst base
  ratio, 213.3, is on one net inside `u_host_queue.u_lane_a.u_sram.u_macro`
  near `A_DIN[23]` and the tied `A_BIST_DIN[23]`, and which of the two pins
  it is was not traced. A later route can take such a net over 220, which
  `make antenna-gds` would then show.
- The specification still says that it describes release 1.3. 1.4 has the
  same RTL and function; the specification is an input of the sign-off
  stages, so its text changes with the next sign-off. Its cell count and
  scan figures are those of r17.
- Two mutants of the fixed draw survive. One is the ageing write-back of 1.0
  (it needs simulated seconds). The other inverts `port_step == STEP_SRC`
  in the new forwarding logic, which by our reading changes nothing: the
  writes that it records between the destination and source reads are
  already in the rows that the source read sees. No proof was run.
- The full-row cases of `test=forward` pass on the 1.1 RTL too, so they
  guard the ordering rule and not the repair.
- The testbench's longest frame is 379 words, while the interface gives the
  longest legal frame as 380 words (1,518 bytes).
- `test=resets` fails with `+seed` 2, 3 and 4 ("reset meant for word N comes
  at word M"), on the 1.1 bench as well. The bench's runs use their fixed
  seeds.
- The ECO retry with plain clock nets and halved adjustments served once
  (r16 narrow round 1), and the fix stage once (r16 base); neither was
  needed in r17. Each is one data point.
- `flow/global_route.tcl` holds its own copy of the GRT-0183 fallback,
  because it is an input of the global-route stage.
- `make -n` on a target whose recipe calls `flow/stage.sh ... $(MAKE)`
  runs `flow/stage.sh`, because make runs lines that name `$(MAKE)` even
  under `-n`; the stage is then stamped as finished while its inner make
  only printed. It happened once to stage `views-top` in r17, whose stamp
  was removed and the stage run again (run record r17). Don't dry-run
  `make signoff`.
- Hold at the fast corner (+0.095 ns at base, +0.064 ns at narrow) and
  setup at the slow corner (+0.094 and +0.116 ns) are the thinnest margins.

Earlier releases
~~~~~~~~~~~~~~~~

| | release 1.0 | release 1.1 | release 1.3 |
|---|---|---|---|
| commit | b47d2a6 | 9d398e8 | b7fc327 |
| layouts | run r12, rebuilt byte for byte by r13 | ECO on the 1.0 layouts (e2, rebuilt by r13) | run r16 |
| `signoff run --record` and `--release`, both outlines | SIGNOFF PASS (r12, r13) | SIGNOFF PASS (r13) | SIGNOFF PASS (r16) |
| setup, func, slow, base / narrow | +0.020 / +0.072 ns | +0.022 / +0.071 ns | +0.022 / +0.045 ns |
| hold, fast, base / narrow | +0.054 / +0.026 ns | +0.052 / +0.083 ns | +0.058 / +0.060 ns |
| insertion delay and skew, slow, base | 2.433 and 0.559 ns | 2.433 and 0.557 ns | 2.556 and 0.531 ns |
| utilization, base / narrow | 50.18% / 55.04% | 50.24% / 55.11% | 50.34% / 55.20% |
| power, typical, base | 154.1 mW | 154.2 mW | 153.9 mW |
| scan flops | 13,034 | 13,050 | 13,071 |

1.0 and 1.1 have the two faults that 1.3 mends. The 1.3 GDS files break the
kit's antenna rule at one SRAM address pin at each outline (ratios 222 and
250, against 200), which 1.4 mends. The run records r12, r13 and r16 give
their full figures, and e1 and e2 those of the 1.1 ECO. Release 1.2 put
spare cells into the 1.1 layouts of both outlines (`spares/`, run record s1
to s4): every sign-off check that ended on the s4 base layout passed except
the clock-pin slew (167 ps on two spare flops), and on the s5 base layout
one tie net was left open by the route, so no 1.2 layout was signed off.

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
lock,design,bench,coverage,mutants` and the four-state reset check beside
the flow through placement of the base outline, then `signoff run --early`
on the placed database and the floorplan check. Each own check also runs
once on a planted fault and must fail there. On a clean clone with an
empty HOME it passed in 11 minutes 29 seconds at commit 749e85c, beside the
base outline's sign-off run of r16, in 10 minutes 52 seconds at 991c472
on an idle machine, in 12 minutes 48 seconds at 1c155a4, and in 32
minutes at f5d4308, beside the narrow outline's release run and the views
check of r17, and in 24 minutes 17 seconds at 3025f24 on an idle machine.

`make signoff` builds and signs off both outlines and ends with the release
runs and the views check, as a chain of stages. Each stage keeps its
databases in `build/` and, when it finishes, a stamp of the content of its
inputs (`flow/stage.sh`, `build/stamps/`). Started again, the command keeps
every stage whose inputs are unchanged and continues from the last finished
one, so a run cut by the end of a session goes on where it stopped, and a
stage is redone only when the content of one of its inputs changed. A clean
run is `make clean` followed by `make signoff`.

The stages, for both outlines side by side at 6 threads each, are
synthesis, placement, the clock tree, global and detailed routing, the
finish stage, the ECO rounds (`flow/eco_rounds.sh` with `flow/eco.tcl`, on
sign-off's extraction until its figures stop improving, at most three), the
clock-leaf stage (`flow/eco_clock.sh`, which moves leaf buffers whose clock
pins reach 130 ps at the typical corner), the fix stage (`flow/eco_fix.sh`
with `flow/eco_fix.tcl`, only on a layout that still misses setup: on the
paths within 0.3 ns of failing, an inverter or buffer that a one-drive gate
reaches as its only load over more than 50 fF of wire goes next to that gate
at drive 8), GDS, the hand-off views,
`signoff run --record` (one outline at a time, because two runs side by
side ran the machine out of memory in r16; the narrow revision through
`signoff/ovar_dlr_narrow.toml`, which keeps the base's west, east and south
pins), beside them the GDS antenna check of both final GDS files (`make
antenna-gds`, with the SRAMs' metal and gates counted), the own scripts
(utilization, insertion delay and skew, scan flush, reset check, narrow
pins), `signoff run --release` for both outlines, and
the views check at a top (`make views-checks`). After a change of layout, `make
final-views` builds both layouts and their views, and what `make
views-commit` then copies must be committed before the sign-off stage,
because sign-off compares the committed views with the rebuilt ones. The
command runs outside CI.

`runs/signoff.csv` is written by `signoff run --record` (r17, both outlines)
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
`make eco-clock-base`, `make eco-fix-base`, `make gds-base` (and the same
for narrow), `make timing-base`,
`make check-floorplan`, `make reset-xcheck`, `make compare-pins`,
`make scan-flush`, `make clock-tree`, `make utilization`,
`make antenna-gds`,
`make pin-table-base`, `make picture-base`, `make model`. The targets of
the 1.1 ECO and the 1.2 spare cells are in `eco/eco.mk`, `spares/spares.mk`
and `spares/reports.mk`, which the Makefile of commit 3d305f3 includes.
