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
global routing sends those nets around. The repair at global route saw much
smaller loads on them and left them unbuffered. Its end-of-stage report,
after the antenna reroute, already showed WNS -0.48 ns with 10 slew and 5
capacitance misses.

Fixes that follow:

- Repair slew, capacitance, setup and hold on extracted parasitics after
  detailed routing, with hold at the typical corner as well, and route the
  touched nets again. This was tried in run r08 and failed in detailed
  routing.
- For the floorplan: leave a routing gap between the header-template SRAM and
  the producer state SRAM, or move the template SRAM off that row, so that
  the producer's vertical nets need no detour. This is outside the back half
  of the flow and was not tried.
- Hold at the fast corner misses on ``reg_clk`` paths with the 1.0 ns hold
  uncertainty (``reg_in_data[0]`` to ``u_regs.u_ring.reg_out_data[0]``), which
  the flow's repair had closed with estimated parasitics.

Sign-off
--------

Both runs end with ``SIGNOFF FAIL`` (20 groups passed at each outline). The
sign-off figures:

==========================  ==================  ==================
figure                      base                narrow
==========================  ==================  ==================
setup slack                 -3.035 ns           -1.904 ns
hold slack                  -0.209 ns           -0.170 ns
clock latency               2.544 ns            2.471 ns
clock skew (registers)      1.035 ns            0.810 ns
port skew                   0.763 ns            0.541 ns
clock-pin slew, typical     562 ps              261 ps
power                       161.2 mW            160.7 mW
static IR drop              0.25%               0.21%
placed cells                80,353              80,400
utilization                 51.2%               56.3%
sign-off run time           60 min              57 min
==========================  ==================  ==================

Groups that failed or stopped at both outlines:

==============  ==========================================================================
group           items
==============  ==========================================================================
slack           setup, slow, func: -3.03 ns base (285 endpoints, ``u_producer.step[0]`` to
                ``u_producer.state_wdata[49]``), -1.90 ns narrow (264 endpoints)
                hold, fast, func: -0.21 ns base (60 endpoints, ``reg_in_data[0]`` to
                ``u_regs.u_ring.reg_out_data[0]``), -0.17 ns narrow (57)
                hold, typical: -0.004 ns base (1), -0.037 ns narrow (9, SRAM ``A_DIN``)
                hold, slow: narrow only, -0.036 ns (4, ``scan_in[3]`` to a CAM ``SCD``)
                hold, shift mode, fast: -0.10 ns base (35), -0.06 ns narrow (34)
electrical      slew at slow: 250 pins base, 121 narrow (worst 5.6 ns against 2.51 ns)
                capacitance at slow: 105 pins base, 64 narrow (worst 501 fF against 300 fF)
                port buffers: 7 scan ports (``scan_in[3]``, ``scan_out[0]`` and others)
                meet logic with no buffer
                SRAM address slew at fast: ``u_producer.u_state.u_macro/A_ADDR[5]``
                0.54 ns base, 0.43 ns narrow (limit 0.38 ns)
clocks          clock-pin slew at typical: 562 ps base (3 pins), 261 ps narrow (2 pins),
                limit 150 ps
gatesim         0 of 18 runs pass, on the synthesized netlist as well as the final one
                (``ring0 egress: unexpected abort after 0 words at cycle 25``)
rtl             about 1,180 registers and 110 SRAM inputs differ from the current RTL,
                narrow also 4 outputs (``ring1_tx_keep``). The RTL changed after this
                netlist was synthesized, so these are not layout faults.
crossings       235 crossings with no ``[[crossing]]`` entry (register node toggles,
                mailbox data)
bench           ``test=app`` fails on the RTL (application read ordering)
coverage,       stopped by the failing bench runs
mutants
record          ``runs/signoff.csv`` has no row for either variant (``--record`` not run)
==============  ==========================================================================

Passed at both outlines: lock, design, size, structure, placement, antenna,
equiv, grid, parasitics, corners, macros, constrained, exceptions, sdc, power,
routing (no router marker, no open or short), ir (static drop with the
supplies on the TopMetal1 pins), drc (main and extra rules, density not
checked) and lvs.

Pictures of the routed outlines:
``r07_base_routed.png`` and ``r07_narrow_routed.png`` (``make picture-base
PICTURE_STAGE=6_final``).
