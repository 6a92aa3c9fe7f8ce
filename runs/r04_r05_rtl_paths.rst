Runs r04 and r05: long paths fixed in the RTL
=============================================

Both runs placed both outlines from one synthesis, with scan flops, clock
gates, 5% derates and 0.2 ns of setup uncertainty, read at the slow corner
with placement parasitics and ideal clocks (``make timing-base timing-narrow``).
The aim was placed setup slack of -0.375 ns or better (5% of the period).

r04 followed two RTL changes made after r03: a register stage
(``ingress_fanout``) between each ingress stream and its two queue lanes,
since r03's base outline failed on a path from one lane's ready through the
host port's ingress ready into another lane's frame-end memory, and the output
bank drop count split from its index compare. Those paths left the report,
and two others came up:

.. code-block:: text

   u_fwd.way_en1$_SDFF_PN0_/D                    6.91    7.44   -0.53 (VIOLATED)
   u_fwd.age_clash[1]$_DFFE_PN0P_/D              6.97    7.40   -0.43 (VIOLATED)
   u_ring1.u_egress.tx_data[0]$_SDFFE_PN0P_/D    6.95    7.37   -0.43 (VIOLATED)

- The forwarding path started at the slot counter, chose a port's request
  and its destination or source address, ran both 48-bit hashes, compared
  the row against the flush pointer and ended in the way enables, 25 gates
  with the host port's addresses arriving from the east edge. Requests are now
  registered at the engine together with their hashed row addresses, so the
  slot only selects registers. Answers come one cycle later (6 to 9 cycles
  after the request); the ring ports' 16-word delay line covers it.
- The egress path started in the producer's output FIFO in the centre and
  ended in ring port 1's output register on the west edge. The beacon and
  producer streams now pass two-entry register slices (``stream_skid``) with
  registered valid and ready.

The workload run kept 1.0000 words per cycle on every ingress stream after
each change.

==========================  ================  ================  ================  ================
figure                      r04 base          r04 narrow        r05 base          r05 narrow
==========================  ================  ================  ================  ================
setup WNS, slow corner      -0.53 ns          -0.59 ns          -0.07 ns          -0.02 ns
setup TNS                   -12.09 ns         -12.06 ns         -0.07 ns          -0.02 ns
hold WNS before the tree    -0.63 ns          -0.64 ns          -0.63 ns          -0.64 ns
utilization (placed)        47.5%             52.2%             47.5%             52.2%
placed cells                                                    72,253            72,383
==========================  ================  ================  ================  ================

The worst r05 paths are ``u_ring1_queue.u_lane_b.end_count`` (base, -0.07 ns)
and ``u_filter.rec_seq`` (narrow, -0.02 ns), both within the aim. The floorplan
check passed on both outlines. Hold is left to the repair after the clock
tree, as planned for the SRAM data inputs. Nothing was routed, so overflow and
DRC are not known, and the utilization targets of 50% and 55% still rest on an
estimated growth for the tree and hold cells.

The pictures ``r05_base_placed.png`` and ``r05_narrow_placed.png`` show the
placed outlines (``make picture-base``): SRAMs in orange, flops dark blue,
other cells light blue, TopMetal1 straps red.
