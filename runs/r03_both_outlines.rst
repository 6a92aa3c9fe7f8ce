Run r03: both outlines placed from one netlist
==============================================

With ``scan_en`` free in the flow, both variants went through detailed
placement from the same synthesized netlist (121,918 cells with 65,304 ABC
buffers, which the floorplan removes, and 12,509 flops). The enable now has
its buffer tree, and the slew report lists only two SRAM address pins
(0.65 ns against the SRAM's 0.60 ns limit).

===============================  =====================  =====================
figure                           base                   narrow
===============================  =====================  =====================
core (um)                        2,876.16 x 1,916.46    2,876.16 x 1,742.58
placed cells                     69,256                 69,493
cell area (um2)                  1,274,373              1,275,988
utilization                      46.5%                  51.1%
target after tree and hold       50%                    55%
setup WNS / TNS, slow corner     -0.26 / -8.34 ns       -0.66 / -5.12 ns
hold WNS before the tree         -0.63 ns               -0.65 ns
===============================  =====================  =====================

The floorplan check passed on both databases, including equal west, east and
south pins and north pins moved by 173.88 um, and ``signoff run --early``
passed on both (lock, sdc, constrained and exceptions).

The two outlines have different worst paths, since the placements differ:

- Base: 69 of 71 failing endpoints are ``u_ring0_queue.u_lane_b.end_mem``.
  The path starts at ``u_ring1_queue.u_lane_b.in_ready``, is combined into the
  host port's ingress ready and ends in the ring port 0 queue's descriptor
  memory, about 17 gates across the die with no register on the way.
- Narrow: ``u_obuf.drop_count[31:28]``, the compare and 32-bit increment seen
  in r02.

Both are for the RTL: a registered ready or a skid stage on the host's ingress
to the ring queues, and the drop condition registered ahead of its counter.
Timing was read with placement parasitics and ideal clocks, and nothing was
routed, so overflow and DRC are not known.
