Run r07: both outlines routed to GDS
====================================

From the r07 global routes (Runs r06 and r07), both outlines went through
detailed routing on Metal1 to Metal5, antenna repair, fill cells without decap
(``sg13g2_fill_1`` to ``_8``), the final report and the GDS (``make
route-base final-base`` and the same for narrow, 6 threads each). Detailed
routing converged without a marker on both outlines:

.. code-block:: text

   base    [INFO DRT-0199]   Number of violations = 24649.   (iteration 0)
           [INFO DRT-0199]   Number of violations = 4524.    (iteration 1)
           [INFO DRT-0199]   Number of violations = 0.
           [INFO GRT-0012] Found 19 antenna violations.
           [INFO GRT-0015] Inserted 20 diodes.
           [INFO ANT-0002] Found 0 net violations.

Sign-off was run on both final databases (``signoff run signoff/ovar_dlr.toml
--out build/flow/signoff_base`` and ``-D variant=narrow``). Timing with the
kit's extraction (max RC at the slow corner) is far worse than the global
route's estimate:

========================================  ======================  ======================
figure                                    base                    narrow
========================================  ======================  ======================
router markers, antenna violations        0, 0                    0, 0
antenna diodes (global and detailed)      264                     283
cells (no fill), utilization              80,368, 51.2%           80,415, 56.3%
setup WNS slow, flow extraction           -2.13 ns (TNS -91.8)    -1.37 ns (TNS -30.1)
setup WNS slow, sign-off                  -3.03 ns, 285 ends      -1.90 ns, 264 ends
hold WNS fast, sign-off                   -0.21 ns, 60 ends       -0.17 ns, 57 ends
hold WNS typical, sign-off                -0.004 ns, 1 end        -0.037 ns, 9 ends
hold WNS slow, sign-off                   met                     -0.036 ns, 4 ends
slew over the limit, slow corner          250 pins                121 pins
capacitance over the limit, slow corner   105 pins                64 pins
clock-pin slew at typical (150 ps)        562 ps, 3 pins          261 ps, 2 pins
detailed route with antenna repair        35 min                  34 min 30 s
final report and GDS                      6 min                   5 min 40 s
========================================  ======================  ======================

Cause. The worst paths and the slew and capacitance misses sit on nets
between the producer, the register node's core side and the filter in the
centre, for example ``u_producer.tpl_word[13]`` (501 fF against 300 fF) and
``u_regs.u_core.tbl_req_addr[0]`` (449 fF). Their global routes already run
far around the macros: ``net29505``, from ``place29506`` at (1714, 657) to
``_224750_`` at (1597, 892), is guided west to x = 972 um and extracts at
351 fF, where the direct distance is 352 um. The header-template SRAM in the
centre and the producer state SRAM in the east column lie end to end in one
row, which leaves no vertical route between them over about 820 um, and
global routing sends those nets around. The repair at global route saw them
with the platform's wire estimate (Metal5 at 0.086 fF/um), so they were
neither buffered nor sized. The global route's own end-of-stage report
already showed WNS -0.48 ns with 10 slew and 5 capacitance misses after the
antenna reroute.

Fixes that follow:

- Repair slew, capacitance, setup and hold on extracted parasitics after
  detailed routing, with hold at the typical corner as well, and route the
  touched nets again (``make route-repair-*``, ``flow/route_repair.tcl``,
  run r08).
- For the floorplan: leave a routing gap between the header-template SRAM and
  the producer state SRAM, or move the template SRAM off that row, so that
  the producer's vertical nets need no detour. This is outside the back half
  of the flow and was not tried.
- Hold at the fast corner misses on ``reg_clk`` paths with the 1.0 ns hold
  uncertainty (``reg_in_data[0]`` to ``u_regs.u_ring.reg_out_data[0]``), which
  the flow's repair had closed with estimated parasitics.

Sign-off verdict and its other failing groups are listed in the r08 record,
which compares both databases. Pictures of the routed outlines:
``r07_base_routed.png`` and ``r07_narrow_routed.png`` (``make picture-base
PICTURE_STAGE=6_final``).
