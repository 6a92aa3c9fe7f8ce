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

![base outline after placement](runs/r05_base_placed.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the floorplan and clocking in `doc/floorplan.rst`, the
protocol models in `doc/protocol_models.rst` and the review findings in
`doc/design_review.rst`. Runs are recorded in `runs/`.

Status
------

The design is not signed off. The trial netlist is placed at both outlines
within the placed-slack aim; the clock tree, routing, GDS and the full
`signoff run` are the next work.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at the slow corner after placement | -0.375 ns or better (5% of 7.5 ns) | base -0.07 ns, narrow -0.02 ns | r05, ddfcb40 |
| setup and hold at sign-off, every mode and corner | met | not yet run | |
| stream throughput (`bench_stream_words_per_cycle`) | 1.0 | 1.0000 | `test=workload`, ddfcb40 |
| utilization after placement (cells and SRAMs over the core) | 50% base, 55% narrow after tree and hold repair | 47.5% base, 52.2% narrow, before the tree | r05, ddfcb40 |
| placed cells | about 32,000 | 72,253 base, 72,383 narrow | r05, ddfcb40 |
| synthesized cells | at most 96,000 logic cells | 59,437 without ABC buffers (127,980 with) | r05 synthesis, ddfcb40 |
| `CONN_COUNT` | 24 to 48, nearest 32,000 placed cells | 24 | r01 |
| core, base | about 1.5:1, long side east-west | 2,876.16 x 1,916.46 um | r05 |
| core, narrow | same width, north band removed | 2,876.16 x 1,742.58 um | r05 |
| insertion delay, skew | 3.0 ns, 0.6 ns | not yet built | |
| static IR drop | 3% per rail | not yet run | |
| DRC, LVS | clean | not yet run | |

Closed:

- Specification, interface, review table, protocol models (`make model`, all
  five configurations pass, seven seeded faults caught).
- RTL of every unit, hand-written, with `CONN_COUNT` = 24.
- Constraints by mode (`constraints/func.sdc`, `constraints/shift.sdc`), the
  flow through placement at both outlines, and the floorplan check.

Open:

- The block is about 2.2 times the planned 32,000 placed cells (finding F1 of
  the review); the outline follows the measured cell area.
- Testbench runs other than `test=workload` are still being brought up; the
  bench's known misses are in `tb/pending`.
- Clock tree, hold repair, routing, GDS and sign-off at both outlines;
  coverage and mutants; RTL freeze.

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

It runs `signoff run signoff/ovar_dlr.toml --only lock,design,bench` beside
the flow through placement of the base outline, then `signoff run --early` on
the placed database and the floorplan check (and the check's own test on
planted faults).

Other targets: `make place-base`, `make place-narrow`, `make timing-base`,
`make check-floorplan`, `make picture-base`, `make model`.
