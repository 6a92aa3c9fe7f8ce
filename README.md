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

![base outline, routed](runs/r07_base_routed.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the floorplan and clocking in `doc/floorplan.rst`, the
protocol models in `doc/protocol_models.rst` and the review findings in
`doc/design_review.rst`. Runs are recorded in `runs/`.

Status
------

The design is not signed off: `signoff run` on both routed outlines (r07)
gives SIGNOFF FAIL. DRC, LVS, IR drop, routing, antennas and placement pass;
slack, clock-pin slew, slew and capacitance, gate simulation, the RTL
comparison (the layout predates the last RTL commits), coverage and mutants
do not. Crossings failed on that run for want of entries, which were then
added and pass (`--only crossings`, base). Every miss stands in `signoff/pending` with its figure. The
stock clock tree misses the insertion-delay and skew limits.

Figures below name their run. Runs r05 to r07 use the netlist synthesized
from commit ddfcb40; the later RTL commits (mailbox response gating, two
restylings for Icarus) are not in these layouts. Bench figures are from the
latest commit.

| target | limit | measured | run |
|---|---|---|---|
| setup at the slow corner after placement | -0.375 ns or better (5% of 7.5 ns) | base -0.07 ns, narrow -0.02 ns | r05 |
| setup, slow corner, sign-off extraction | 0 | base -3.03 ns (285 endpoints), narrow -1.90 ns (264) | r07 |
| hold, fast corner, sign-off extraction | 0 | base -0.21 ns (60), narrow -0.17 ns (57) | r07 |
| stream throughput (`bench_stream_words_per_cycle`) | 1.0 | 1.0000 | `test=workload` |
| insertion delay at the slow corner (own script) | 3.0 ns | base 3.53 ns, narrow 4.00 ns | r07 tree |
| skew at the slow corner (own script) | 0.6 ns | base 0.77 ns, narrow 1.17 ns | r07 tree |
| utilization (cells and SRAMs over the core) | 50% base, 55% narrow | 51.2% base, 56.3% narrow, routed | r07 |
| placed cells (no fill) | about 32,000 | 80,368 base, 80,415 narrow, routed | r07 |
| synthesized cells | at most 96,000 logic cells | 59,437 without ABC buffers (127,980 with) | r05 synthesis |
| `CONN_COUNT` | 24 to 48, nearest 32,000 placed cells | 24 | r01 |
| core, base | about 1.5:1, long side east-west | 2,876.16 x 1,916.46 um | r05 |
| core, narrow | same width, north band removed | 2,876.16 x 1,742.58 um | r05 |
| router markers, antenna violations | 0 | 0 and 0 at both outlines | r07 |
| narrow pins against base (own script) | equal west, east, south; north moved | 394 equal, 20 moved by 173.88 um | r05 |
| scan shift through every chain (own script) | every chain | 8 chains pass at both outlines | r05 |
| no unknown control output after reset (own script) | none | none | `make reset-xcheck` |
| static IR drop (sign-off) | 3% per rail | base 0.25%, narrow 0.21% | r07 sign-off |
| DRC, LVS, routing, antennas (sign-off) | clean | pass at both outlines | r07 sign-off |
| power, workload activity, typical corner | none | 161 mW at both outlines | r07 sign-off |

Closed:

- Specification, interface, review table, protocol models (`make model`, all
  five configurations pass, seven seeded faults caught).
- RTL of every unit, hand-written, with `CONN_COUNT` = 24.
- Constraints by mode (`constraints/func.sdc`, `constraints/shift.sdc`), the
  flow through placement at both outlines within the placed-slack aim, and
  the floorplan check.
- The testbench's nine runs; eight pass.

Open:

- `test=app` fails and is listed in `signoff/pending`: the interface's rule that a
  further read is held at `app_in` cannot be met by a port that registers its
  input before decoding, without also holding writes.
- Mutants: the first baseline run on the RTL as Yosys reads it failed in
  `test=stall` (`ring0_rx_ready` low while a word is offered), which passes
  under the bench's own build; not yet in CI.
- The block is about 2.5 times the planned 32,000 placed cells (finding F1 of
  the review); the outline follows the measured cell area, and utilization
  ends 1.2 and 1.3 points over target after the tree and repair.
- The designed clock tree (trunk, spine, ribs) is not built yet; the stock
  tree misses both limits. Setup and hold at sign-off extraction, slew and
  capacitance on the centre nets that detour around the template SRAM row.
- A new synthesis and layout from the current RTL; gate simulation, which
  fails from the first cycles after reset on the r07 netlists.
- Coverage, RTL freeze, hand-off views.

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

It runs `signoff run signoff/ovar_dlr.toml --only lock,design,bench` and the
four-state reset check beside the flow through placement of the base outline,
then `signoff run --early` on the placed database and the floorplan check.
Each own check also runs once on a planted fault and must fail there. It takes
about 17 minutes on this machine.

Other targets: `make place-base`, `make place-narrow`, `make timing-base`,
`make cts-base`, `make grt-base`, `make route-base`, `make final-base` (and
the same for narrow), `make check-floorplan`, `make reset-xcheck`,
`make compare-pins`, `make scan-flush`, `make clock-tree`, `make picture-base`,
`make model`.
