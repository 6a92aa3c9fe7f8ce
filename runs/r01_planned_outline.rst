Run r01: first netlist in the planned outline
=============================================

The first synthesis of the full RTL went through the floorplan of the base
variant in the planned 2,472 x 1,648 um core and stopped in macro placement.

.. code-block:: text

   [INFO RSZ-0026] Removed 68098 buffers.
   Design area 2396396 um^2 59% utilization.
   [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

The stop itself comes from the macro placer, which runs on the fixed SRAMs too
and checks the cells against the placement density of 0.60. The cause is the
netlist. The plan counted 0.65 mm2 of cells after synthesis and 0.75 mm2
placed. After scan replacement and the shared SRAM tie cells we measured in
the floorplan database:

==============================  ==============  ===========
figure                          plan            r01
==============================  ==============  ===========
synthesized cells (no buffers)  about 27,000    58,966
flops                           not estimated   13,126
cells at floorplan              about 32,000    65,589
cell area at floorplan          0.65 mm2        1.279 mm2
utilization before the tree     about 44%       63%
==============================  ==============  ===========

Tie cells are 6,640 of those cells, one for every flop without a reset, since
every flop of the kit has a reset pin.

Fix. The outline is now derived in the flow configuration from one figure, the
placed cell area with tree and hold repair (``CELL_AREA``), here 1.47 mm2
(1.279 mm2 plus 15%). At 50% and 1.5:1 this gives a base core of
2,876.16 x 1,916.46 um and a narrow core of 2,876.16 x 1,742.58 um (55.0%). The
floorplan then passed at 46% before placement. Tie cells of flops are now
shared after global placement, eight to a tie cell within a 40 um tile.

The cell count is about twice the plan's 32,000. The outline follows it, and
the count itself is for the RTL to settle.
