Run r02: first placement of the base outline
============================================

The base variant went through global and detailed placement in the derived
outline. Every check of the floorplan script passed: 46.2% utilization
(1,259,878 um2 of cells and 1,287,150 um2 of SRAMs), six pairs with 130 um
channels, no cell in a halo, every supply pin on the grid, and eight chains
holding all 12,509 flops (seven of 1,745 or 1,746 on ``core_clk``, 292 on
``reg_clk``). Tie sharing removed 4,883 tie cells after global placement, and
67,223 cells were placed.

The first slow-corner report, with placement parasitics and ideal clocks, read
the functional constraints and showed a fault of the flow next to the expected
misses:

.. code-block:: text

   u_obuf.out_data[22]$_DFFE_PN0P_/SCE     2.51  297.56 -295.05 (VIOLATED)
   tns max -3.96
   wns max -0.51

The enable reached 12,534 SE pins without a single buffer. The functional
constraints hold ``scan_en`` at 0 by case analysis, and repair skips a net
with a constant value, so neither the enable tree nor the chains' shift paths
were ever repaired.

Fix. The flow now reads its own constraints, which source the functional
ones, free ``scan_en`` again and give it two core cycles. Sign-off keeps the
case analysis in each mode.

Worst setup paths at the slow corner, before the fix (they do not depend on it):

===========================================  ========  ======================================
endpoint                                     slack     path
===========================================  ========  ======================================
``u_obuf.drop_count[31]``                    -0.51 ns  connection index compare, then a 32-bit
                                                       increment in the same cycle
``u_fwd.age_clash[0]``                       -0.29 ns  forwarding table age compare
``u_filter.rec_seq[26]``                     -0.22 ns  sequence record update
===========================================  ========  ======================================

Hold at this stage is -0.64 ns on the SRAM data inputs, as planned for the
repair after the tree. Nothing was routed, so overflow and DRC are not known.
