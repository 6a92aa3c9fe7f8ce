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

![base outline, routed (r12, release 1.0)](runs/r12_base_routed.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the floorplan and clocking in `doc/floorplan.rst`, the
integration notes for the chip team in `doc/integration.rst`, the protocol
models in `doc/protocol_models.rst` and the review findings in
`doc/design_review.rst`. Runs are recorded in `runs/`.

Status
------

The current release is 1.1, commit 9d398e8, at which both 1.1
configurations passed `signoff run --release` on the layouts of run r13. It
adds register 0x07 (SUPERVISOR_PRECEDENCE), whose value every DLR beacon
carries in word 6, as an ECO on the routed 1.0 layouts (release 1.0 is
commit b47d2a6, run r12).

Release 1.3, in progress, has the function of 1.1 and mends two faults of
its RTL. It is a new layout of both outlines from one synthesis, run r16,
whose layouts were built but not yet signed off. No 1.3 layout is signed
off yet. The repairs are in `rtl/`, which now holds the 1.1 RTL with
register 0x07 folded in:

- A learn takes the writes issued into its rows since its source lookup
  read them, so two ports that learn two addresses of one row no longer
  lose the first (specification, Forwarding engine and Ordering;
  `rtl/fwd_engine.sv`).
- The mailbox response has no reset, so a core reset at the end of a read
  no longer changes it while the register side takes it (specification,
  Resets, and interface, Mailbox; `rtl/reg_node_core.sv`).

The 1.1 ECO (`eco/`) and the spare cells of release 1.2 (`spares/`), which
were put into the 1.1 layouts but never signed off, work on copies of the
1.0 and 1.1 final databases, which `make signoff` no longer builds. Their
scripts, patches and configurations stay in the tree, outside the build and
CI, and run at commit 3d305f3, where `make signoff` builds 1.0, 1.1 and 1.2.

Release 1.3 (in progress)
~~~~~~~~~~~~~~~~~~~~~~~~~

At the commit of this README:

| item | state | run or test |
|---|---|---|
| forwarding repair | in `rtl/`, directed case fails on the 1.1 RTL (34 of 36 two-address cases) and passes | `test=forward` |
| mailbox repair | in `rtl/`, directed case fails on the 1.1 RTL (19 of 49 offsets) and passes | `test=mailbox` |
| held configuration and mailbox request under a register reset | no change needed at the specified clocks; crossing reasons say why | `test=dlr` register-reset case, passes on the 1.1 RTL and on 1.3; fails on 1.1 only with a 25 ns `reg_clk` |
| function checks (bench, coverage, mutants) | pass: lines 99.15%, branches 98.22%, mutants 28 of 30 and 20 of 20 in control logic, 26.3 s of simulation for the ten runs | `make ci` on a clean clone at a093cf5 |
| layout of both outlines | r16 from a093cf5, stopped before its sign-off stages: narrow closed in ECO round 1 (setup +0.045 ns, hold +0.060 ns), base stopped at -0.036 ns after round 1 (round 2 read -0.078 ns and was undone), in `signoff/pending` | run record r16; r15 for the first attempt |
| utilization (own script) | base 50.34%, narrow 55.20%, both inside their windows | r16 final layouts |
| `signoff run --record` and `--release`, own scripts | not run on a 1.3 layout | |
| `signoff/pending` | base setup at the slow corner (-0.036 ns, r16) | |

Run r15 laid out an earlier form of the repair, which also staged the
configuration and checked a sampled mailbox request against a register
reset. That part mended nothing at the specified clocks and was taken out
(run record r15). On r15's layouts the base outline passed every sign-off
check except `rebuilt` (the committed views were 1.0's), with setup
+0.045 ns, hold +0.067 ns and 156.4 mW, but our utilization script read
50.53% against 50.5% at most. The narrow outline's ECO round made setup
worse (-1.428 ns) and was undone, which left it at -0.639 ns.

Closed for 1.3:

- The RTL repairs and their directed cases, with the testbench's reference
  model placing learns in the two ways in slot order.
- The specification and interface state the rules that the repairs
  deliver, and the figures and outcomes that were wrong or missing (frame
  length, in-flight bound, mailbox fields, producer timing, beacon and
  learn rules, register ring start-up).
- The flow survives OpenROAD's GRT-0183: the global-route stage routes
  every net again after a failed incremental route (`flow/global_route.tcl`),
  and an ECO round that stops with it runs again with the clock nets that
  the router named routed without their rule and with halved layer
  adjustments (`flow/eco_rounds.sh`, `flow/eco.tcl`).
- `make signoff` makes the SRAM timing views before the two layouts start,
  which a kept synthesis stage otherwise left to both at once.

Open for 1.3:

- Layout and sign-off of both outlines (r16), the views, the own scripts,
  the release runs and the views check at a top. The committed views are
  still 1.0's and must be replaced by `make views-commit` before the
  sign-off stage.
- Base setup in r16: the one failing path after the ECO rounds is the
  forwarding engine's lookup compare, `u_fwd.capture_who[1]` to
  `u_fwd.match_hit0` (-0.036 ns), the path that was thinnest in 1.0
  (+0.020 ns). The new comparison of the three ports' source addresses
  loads the same `req_src` wires that the compare's key mux reads, which we
  take to be the cause. This is not yet shown from the path's report.
- The ECO retry with plain clock nets and halved adjustments served r16's
  narrow round 1 (GRT-0183, then `clknet_0_u_regs.u_ring.bank_clk` plain).
  It is one data point.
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
- `flow/global_route.tcl` holds its own copy of the GRT-0183 fallback,
  because it is an input of the global-route stage.

Earlier releases
~~~~~~~~~~~~~~~~

| | release 1.0 | release 1.1 |
|---|---|---|
| commit | b47d2a6 | 9d398e8 |
| layouts | run r12, rebuilt byte for byte by r13 | ECO on the 1.0 layouts (e2, rebuilt by r13) |
| `signoff run --record` and `--release`, both outlines | SIGNOFF PASS (r12, r13) | SIGNOFF PASS (r13) |
| setup, func, slow, base / narrow | +0.020 / +0.072 ns | +0.022 / +0.071 ns |
| hold, fast, base / narrow | +0.054 / +0.026 ns | +0.052 / +0.083 ns |
| insertion delay and skew, slow, base | 2.433 and 0.559 ns | 2.433 and 0.557 ns |
| utilization, base / narrow | 50.18% / 55.04% | 50.24% / 55.11% |
| power, typical, base | 154.1 mW | 154.2 mW |
| scan flops | 13,034 | 13,050 |

Both have the two faults that 1.3 mends. The run records r12 and r13 give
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
empty HOME it passed in 12 minutes 8 seconds at commit a093cf5, beside the
placement of run r16, and in 12 minutes 26 seconds at 1d80fe3, beside its
ECO rounds.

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
`signoff run --record` (the narrow revision through
`signoff/ovar_dlr_narrow.toml`, which keeps the base's west, east and south
pins), the own scripts (utilization, insertion delay and skew, scan flush,
reset check, narrow pins), `signoff run --release` for both outlines, two
at a time because one sign-off run takes up to 10 GB, and the views check
at a top (`make views-checks`). After a change of layout, `make
final-views` builds both layouts and their views, and what `make
views-commit` then copies must be committed before the sign-off stage,
because sign-off compares the committed views with the rebuilt ones. The
command runs outside CI.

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
`make eco-clock-base`, `make eco-fix-base`, `make gds-base` (and the same
for narrow), `make timing-base`,
`make check-floorplan`, `make reset-xcheck`, `make compare-pins`,
`make scan-flush`, `make clock-tree`, `make utilization`,
`make pin-table-base`, `make picture-base`, `make model`. The targets of
the 1.1 ECO and the 1.2 spare cells are in `eco/eco.mk`, `spares/spares.mk`
and `spares/reports.mk`, which the Makefile of commit 3d305f3 includes.
