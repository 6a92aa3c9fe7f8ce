Run r08: repair after detailed routing (failed)
===============================================

r08 tried to mend the r07 misses on the routed databases without another full
route. A script read ``5_3_fillcell.odb`` of each outline in a folder of its
own, extracted parasitics with the kit's rules and read them for the slow,
typical and fast corners, removed the fill, repaired slew, capacitance, setup
and hold (the flow's margins of 0.1 and 0.05 ns), legalized, destroyed the
wires of every net whose pins, cells or places had changed, and ran the
global and detailed routers incrementally.

The repair itself gained less than hoped, because the resizer could not
buffer the long detoured nets:

.. code-block:: text

   [INFO RSZ-0034] Found 53 slew violations.
   [INFO RSZ-0036] Found 69 capacitance violations.
   [INFO RSZ-0038] Inserted 20 buffers in 122 nets.
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_producer.step\[0\]$_DFF_PN1_/Q
   final |  0 |  53 |  0 |  0 |  13 | +0.0% | -1.214 | -20.9 | -2.6 | 4 | u_producer.state_wdata\[49\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 101 hold buffers.

==================================  ===================  ===================
figure (nominal extraction)         base                 narrow
==================================  ===================  ===================
setup WNS before, slow              -2.13 ns             -1.37 ns
setup WNS after repair, slow        -1.21 ns             -0.64 ns
hold WNS after repair               +0.052 ns            +0.051 ns
buffers for slew and capacitance    20 in 122 nets       24 in 86 nets
hold buffers                        101                  109
routed nets touched                 923                  2,012
==================================  ===================  ===================

Detailed routing then failed twice:

- The router stopped while reading back the first route's wires, on 98 nets
  at SRAM and port pins, most of them on Metal2 at the west column's pin
  faces:

  .. code-block:: text

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 517.86) end=(1.92, 517.44), layer Metal3 on net ring0_tx_data[6]
     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(205.3, 115.57) end=(205.44, 116.34), layer Metal2 on net net2631

  The first try had also missed resized cells, whose pins move without the
  cell moving. Both were fixed in the script (cells and orientation in the net
  signature, and the 2,405 nets at SRAM and port pins routed afresh).
- With those wires gone, the first detailed-routing pass reached 206,920
  markers at half its area, against 24,649 for a whole pass in r07, so it
  would not have converged in the time left. It was stopped.

The script and its make target were taken out of the flow again. The r07
databases stay the final ones. The ways forward, in order of effect:

- Fix the cause in the floorplan: no centre-to-east SRAM row that the
  producer's vertical nets must go around (Run r07).
- Repair the long detours before detailed routing, which needs global-route
  estimates that come near the extraction on these nets. How far the
  platform's layer values (Metal5 at 0.086 fF/um) fall short there was not
  measured.
- If a repair after routing is still needed, destroy every signal wire and
  keep the guides, which the router handles as a fresh route.
