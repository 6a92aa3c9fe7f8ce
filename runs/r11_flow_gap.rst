Run r11: global-route timing against sign-off's first extraction
================================================================

After global route, r11's flow reported a worst setup slack of +0.05 ns at
the slow corner at both outlines (``5_global_route.rpt``). Sign-off's first
extraction of the routed layouts, before any ECO round, read -0.295 ns at base
and -0.624 ns at narrow. We traced the 20 worst setup endpoints of each outline
(func, slow) stage by stage in both views, to find what the flow's estimate
misses.

The difference is entirely parasitic. Constraints, Liberty and netlist add
nothing measurable. Nearly all of it is data-path delay, and most of that sits
on one to four long nets per path whose extracted load is 1.2 to 1.6 times the
estimate (0.331 of 0.413 ns on the worst base path, 0.655 of 0.807 ns on the
worst narrow one). These nets carry far more coupling than the layer values in
``flow/setrc.tcl`` allow for. Their drivers are weak gates at about 1 ns slew,
which turn the missing 20 to 65 fF into 0.1 to 0.4 ns per stage. Neither of
two other sets of layer values that we tried removes the gap, but the flow's
own extraction of the routed layout does. With the extraction scaled to the slow corner the way sign-off
scales it, the flow's session reproduces sign-off to 0.2 ps.

Views and method
----------------

Every figure below is from run r11, slow corner, func mode.

- Flow view: ``5_1_grt.odb`` and ``5_1_grt.sdc`` of each outline, corners slow
  and fast with the Liberty files that the r11 global-route log reads,
  ``flow/setrc.tcl``, then ``estimate_parasitics -global_routing``. It reads
  +0.0544 ns (base) and +0.0520 ns (narrow), which matches the flow's report.
- Sign-off view: ``layout/final.odb`` and the slow SPEF of ``signoff/base-eco0``
  and ``signoff/narrow-eco0``. It also takes sign-off's Liberty list and
  ``constraints/func.sdc``, read as sign-off reads it (SPEF, SDC, SPEF again,
  propagated clocks, OCV). It reads -0.2952 and -0.6239 ns, the same as
  sign-off's ``report.json``.
- Sign-off's input was the ``6_final.odb`` written before round 1 (sha256
  ``52c04f5b...`` base, ``92f3d2b3...`` narrow). We wrote a DEF from sign-off's
  exported layout and one from ``5_route.before_eco1.odb``. Their COMPONENTS,
  PINS and NETS sections are identical at both outlines. Only the supply nets'
  connection lists are written differently.
- ``scripts/gap_paths.tcl`` times one view. In each view it reports the worst
  path to every endpoint, and also sign-off's path pin by pin
  (``-rise_through``/``-fall_through`` on every input pin, written by
  ``scripts/gap_compare.py --through-tcl``). Both use ``-fields {net cap slew
  input_pins} -format full_clock_expanded``, with ``report_net`` and
  ``report_wire_length`` for every net on the paths.
- ``scripts/gap_compare.py`` splits each slack difference into clock (capture
  minus launch latency, plus CRPR), setup time, uncertainty, cell delay and
  wire delay. ``scripts/gap_nets.py`` adds load, length and resistance per
  net, taken from both SPEF files. ``scripts/gap_layers.py`` compares the layer
  values with the extraction over every routed signal net.
- Scratch files and logs are in ``build/flowgap``. Every session ran at 3
  threads, one at a time.

The comparison matched all 2,060 (base) and 1,926 (narrow) pins of the 40
paths. No pin is missing in either view and no master changed. The 20 worst
endpoints are all register-to-register paths of ``core_clk``. None of them
starts or ends at a port.

Constraints, Liberty and netlist
--------------------------------

``5_1_grt.sdc`` and sign-off's ``effective.sdc`` have the same setup
uncertainty (0.2 ns on ``core_clk``), the same derates (0.95 early and 1.05
late, cells and nets) and propagated clocks. Both views report CRPR, so both
run OCV. The flow leaves ``scan_en`` free. Its port delays refer to
``u_ring0.u_ingress.line_mem[3][19]$_DFFE_PP_/CLK``, chosen when the tree was
built, where sign-off's refer to ``u_prd0_slice.head[14]$_DFFE_PP_/CLK``. No
traced path touches either difference. The r11 global and detailed route read
the kit's SRAM views and not the copies in ``build/flow/sram_libs``. Those
copies were written during ECO round 2, and they differ from the kit's only in
their limit lines. Sign-off's copies of the ``1P_256x64`` and ``1P_64x64`` slow
views are identical to the kit's files.

As a direct test, we timed ``5_1_grt.odb`` with the flow's SDC, corners and
Liberty, and read sign-off's slow SPEF in place of the estimate. This gave
-0.2950 ns at base and -0.6248 ns at narrow. All 20 narrow endpoints and 18
base endpoints are within 1.6 ps of sign-off. The two others
(``u_ring0.u_egress.tx_data[20]`` and ``skid_word[20]``) start on
``bcn0_valid``. That net gained the diodes ``ANTENNA_165`` and ``ANTENNA_166``
in detailed route, so its SPEF could not be annotated on the global-route
netlist. Detailed route inserted 58 diodes at base and 33 at narrow. Apart from
this net, no pin load on the traced paths changed between global route and the
routed layout.

Where the difference is
-----------------------

Each row compares the flow's estimate and sign-off on the same path (sign-off's
worst path to the endpoint). Columns are flow minus sign-off in slack terms, so
a positive figure means the flow is optimistic. Clock, setup, cells and wires
add up to the gap within 1 ps. The last column gives what the nets with an
extracted load of at least 1.2 times (and 5 fF above) the estimate contribute
through their driver and wire. Other nets on the same path can offset it.

Base, r11 (``5_1_grt.odb`` estimate against ``signoff/base-eco0``):

===================================  ======  ========  ======  ======  ======  ======  ======  ===========
endpoint (register)                  flow    sign-off  gap     clock   setup   cells   wires   long nets
                                     (ns)    (ns)      (ns)    (ns)    (ns)    (ns)    (ns)    (ns, count)
===================================  ======  ========  ======  ======  ======  ======  ======  ===========
u_fwd.match_hit1                     +0.118  -0.295    +0.413  +0.007  +0.002  +0.337  +0.067  +0.331, 2
u_fwd.match_hit0                     +0.193  -0.220    +0.414  +0.036  +0.002  +0.298  +0.078  +0.390, 2
u_ring0.u_egress.tx_data[20]         +0.095  -0.074    +0.170  +0.018  -0.005  +0.126  +0.031  +0.421, 1
u_fwd.age_clash[0]                   +0.166  -0.014    +0.179  +0.036  -0.006  +0.140  +0.010  +0.261, 2
u_fwd.way_wdata[21]                  +0.422  +0.031    +0.391  +0.009  +0.006  +0.358  +0.018  +0.300, 3
u_fwd.way_wdata[11]                  +0.506  +0.052    +0.454  +0.005  +0.050  +0.369  +0.031  +0.306, 2
u_ring1.u_egress.tx_data[11]         +0.120  +0.059    +0.061  +0.026  -0.005  +0.027  +0.014  +0.219, 1
u_fwd.way_en0                        +0.273  +0.099    +0.174  +0.036  -0.003  +0.129  +0.013  +0.166, 2
u_ring0.u_egress.skid_word[20]       +0.339  +0.144    +0.196  +0.018  -0.002  +0.149  +0.031  +0.421, 1
_229922_                             +0.196  +0.186    +0.011  +0.086  +0.002  -0.113  +0.036  +0.256, 1
_229923_                             +0.260  +0.213    +0.047  +0.086  -0.001  -0.074  +0.037  +0.256, 1
_229925_                             +0.186  +0.219    -0.033  +0.005  -0.004  -0.071  +0.037  +0.256, 1
u_host_queue.u_lane_a.end_mem[3][1]  +0.057  +0.225    -0.169  +0.014  -0.005  -0.192  +0.014  0, 0
_229924_                             +0.191  +0.227    -0.036  +0.005  -0.004  -0.074  +0.037  +0.256, 1
_229920_                             +0.205  +0.231    -0.026  +0.086  -0.009  -0.139  +0.035  +0.256, 1
_229921_                             +0.267  +0.238    +0.029  +0.084  -0.005  -0.086  +0.037  +0.256, 1
u_fwd.way_wdata[23]                  +0.692  +0.246    +0.446  +0.013  +0.035  +0.377  +0.021  +0.384, 3
_229918_                             +0.287  +0.248    +0.038  +0.086  -0.004  -0.080  +0.037  +0.256, 1
_229919_                             +0.294  +0.250    +0.043  +0.086  -0.003  -0.077  +0.037  +0.256, 1
u_fwd.way_en1                        +0.374  +0.252    +0.122  +0.035  -0.008  +0.082  +0.012  +0.166, 2
===================================  ======  ========  ======  ======  ======  ======  ======  ===========

Narrow, r11 (``5_1_grt.odb`` estimate against ``signoff/narrow-eco0``):

==============================  ======  ========  ======  ======  ======  ======  ======  ===========
endpoint (register)             flow    sign-off  gap     clock   setup   cells   wires   long nets
                                (ns)    (ns)      (ns)    (ns)    (ns)    (ns)    (ns)    (ns, count)
==============================  ======  ========  ======  ======  ======  ======  ======  ===========
u_ring0.u_egress.tx_data[20]    +0.183  -0.624    +0.807  +0.009  +0.000  +0.744  +0.054  +0.655, 4
u_fwd.match_hit0                +0.202  -0.454    +0.656  +0.003  +0.008  +0.594  +0.051  +0.446, 3
u_ring0.u_egress.tx_data[14]    +0.174  -0.430    +0.604  -0.054  -0.005  +0.566  +0.098  +0.506, 4
u_fwd.match_hit1                +0.214  -0.395    +0.609  -0.012  -0.001  +0.546  +0.076  +0.595, 3
u_ring0.u_egress.tx_data[19]    +0.160  -0.392    +0.552  -0.053  -0.004  +0.530  +0.079  +0.529, 3
u_ring0.u_egress.tx_data[15]    +0.223  -0.338    +0.561  -0.054  -0.008  +0.591  +0.032  +0.604, 4
u_ring0.u_egress.tx_data[13]    +0.415  -0.336    +0.750  +0.007  -0.001  +0.708  +0.035  +0.603, 3
u_ring0.u_egress.tx_data[22]    +0.350  -0.279    +0.629  +0.008  -0.004  +0.565  +0.060  +0.500, 3
u_ring0.u_egress.tx_data[7]     +0.214  -0.274    +0.489  -0.053  -0.001  +0.464  +0.080  +0.273, 4
u_ring0.u_egress.skid_word[20]  +0.518  -0.262    +0.779  +0.009  -0.001  +0.717  +0.053  +0.655, 4
u_ring0.u_egress.tx_data[16]    +0.430  -0.260    +0.690  -0.054  +0.001  +0.684  +0.060  +0.553, 4
u_ring0.u_egress.tx_data[1]     +0.180  -0.248    +0.428  -0.061  +0.000  +0.411  +0.079  +0.355, 3
u_ring0.u_egress.skid_word[14]  +0.438  -0.243    +0.681  -0.053  +0.003  +0.634  +0.098  +0.506, 4
u_ring0.u_egress.tx_data[28]    +0.350  -0.212    +0.562  -0.049  -0.012  +0.554  +0.069  +0.568, 3
u_fwd.way_wdata[17]             +0.668  -0.182    +0.850  -0.011  +0.040  +0.764  +0.057  +0.645, 2
u_ring0.u_egress.skid_word[19]  +0.463  -0.137    +0.600  -0.055  +0.002  +0.573  +0.079  +0.529, 3
u_ring0.u_egress.skid_word[15]  +0.474  -0.135    +0.609  -0.054  +0.001  +0.630  +0.032  +0.604, 4
u_ibuf.front_len[95]            +0.379  -0.131    +0.510  +0.042  +0.002  +0.378  +0.087  +0.437, 4
u_ibuf.front_len[92]            +0.374  -0.116    +0.490  +0.043  -0.003  +0.363  +0.086  +0.437, 4
u_ring0.u_egress.tx_data[27]    +0.463  -0.115    +0.578  +0.013  -0.015  +0.538  +0.041  +0.674, 3
==============================  ======  ========  ======  ======  ======  ======  ======  ===========

On sign-off's path to ``u_fwd.match_hit1`` the flow reads +0.118 ns. The
flow's own worst path to that register starts elsewhere and reads +0.106 ns.

- Uncertainty contributes nothing. Setup time differs by at most 0.05 ns, and
  only through the slew at D.
- The clock term stays between -0.061 and +0.086 ns. The estimate puts the
  tree's nets at far more load than the extraction gives
  (``clock_trunk_0_out`` 105.2 fF against 61.8 fF). The likely reason is that
  the layer values assume default spacing on wires that have the tree's
  double spacing. Launch
  and capture both arrive 0.06 to 0.15 ns late in the flow, and most of that
  cancels.
- Wire delay contributes 0.01 to 0.10 ns per path. Path-net resistance
  differs in both directions (extracted 0.56 to 1.39 times the estimate on
  nets above 20 fF), but at 0.3 to 1.4 kohm it hardly moves the delay.
- Cell delay is the bulk. On the worst base path, two nets give 0.331 of the
  0.413 ns. On the worst narrow path, four nets give 0.655 of the 0.807 ns.

The nets behind the largest stage differences. The stage figure is the
driver's delay and the wire to the next pin, flow minus sign-off, on the path
where it is largest.

=======  ========  ===============  ==============  ==============  =====  ==================  =====
outline  net       driver           load (fF)       slew (ns)       guide  routed M2/M3/M4/M5  stage
                                    flow, sign-off  flow, sign-off  (um)   (um)                (ns)
=======  ========  ===============  ==============  ==============  =====  ==================  =====
base     _067657_  sg13g2_a22oi_1   67.8, 86.8      0.91, 1.14      374    1/4/100/254         0.185
base     net29963  sg13g2_buf_4     189.9, 254.0    0.32, 0.42      1,080  29/61/305/607       0.146
base     _044283_  sg13g2_a21oi_1   105.1, 150.9    1.38, 1.94      569    2/3/18/490          0.421
narrow   _069889_  sg13g2_inv_1     129.3, 170.2    0.91, 1.16      828    130/496/63/0        0.233
narrow   _044281_  sg13g2_a21o_1    139.1, 176.1    0.88, 1.11      864    7/342/205/226       0.172
narrow   net29124  sg13g2_buf_1     76.0, 99.1      0.39, 0.51      410    2/66/16/306         0.111
narrow   _071749_  sg13g2_a221oi_1  52.8, 84.2      1.09, 1.69      295    1/1/15/270          0.466
=======  ========  ===============  ==============  ==============  =====  ==================  =====

The same stage in both views, base, path to ``u_fwd.match_hit1`` (flow first,
then sign-off):

.. code-block:: text

   0.0678    0.9051    0.7317    6.4273 ^ _138503_/Y (sg13g2_a22oi_1)
                                          _067657_ (net)
   0.0868    1.1449    0.9087    6.5338 ^ _138503_/Y (sg13g2_a22oi_1)
                                          _067657_ (net)

Cause
-----

Detours do not explain the gap. On the path nets above 20 fF, the routed
length is 0.90 (base) and 0.93 (narrow) of the guide length (median), so the
guides are longer than the wires. What the estimate misses is capacitance per
micron. ``_071749_`` at narrow runs 270 of its 286 um on Metal5 and extracts
82.0 fF, of which 66.9 fF is coupling. That is 0.29 fF/um against 0.184 fF/um
for Metal5 in ``flow/setrc.tcl``. ``_044283_`` at base reads 0.29 fF/um on
Metal5 too. The same net can go either way. ``_044281_`` is under-estimated at
narrow (139.1 fF against 176.1 fF) and over-estimated at base (143.9 fF
against 134.1 fF), so the error follows each net's neighbours in the routed
layout and not the net.

Over all routed signal nets of the eco0 layouts, the layer values are close on
average, but the spread among long nets is wide (``scripts/gap_layers.py``):

=========================================  =======================  =======================
r11 eco0 layouts, signal nets              base                     narrow
=========================================  =======================  =======================
nets                                       77,931                   78,052
extracted wire capacitance                 934.5 pF                 969.0 pF
layer values on routed length              886.1 pF (-5.2%)         895.5 pF (-7.6%)
ratio at 10% of nets of 200 um and more    0.77                     0.80
ratio at 50%                               1.05                     1.08
ratio at 90%                               1.32                     1.33
ratio at 99%                               1.52                     1.54
ratio of the nets listed above             1.31 to 1.56             1.30 to 1.58
Metal2/3/4/5 refitted on all nets (fF/um)  0.163/0.176/0.175/0.198  0.167/0.188/0.172/0.202
=========================================  =======================  =======================

The ratio is the extracted capacitance over the layer values applied to the
routed length.

Timing repair at global route ended at +0.103 ns on the estimate (its log),
just above its 0.1 ns margin. The paths that then fail are the ones whose long
nets lie in the top tenth of this spread, and they fail on drivers such as
``sg13g2_a22oi_1`` and ``sg13g2_inv_1`` loaded to about 1 ns slew. The narrow
outline spreads a little wider and sits 2.4 points further from the layer
values on average. Its worst paths, the ring 0 egress lanes, also have more
long nets per path (2 to 4, against 0 to 3 at base).

We tried two other sets of layer values on the r11 global route. Neither
closes the gap, and the spread explains why. One set cannot cover both the
average and the top tenth of the spread:

===============================================================  ==========  ==========
r11, worst setup slack, slow (ns)                                base        narrow
===============================================================  ==========  ==========
flow view, ``5_1_grt.odb``, ``flow/setrc.tcl``                   +0.054      +0.052
flow view, Metal2 to Metal5 refitted on r11 eco0 (all nets)      -0.094      -0.222
flow view, Metal2 to Metal5 slow capacitance times 1.3           -1.120      -1.134
``5_1_grt.odb``, flow SDC, sign-off's slow SPEF                  -0.295      -0.625
routed layout, flow SDC, flow's extraction at nominal            +0.110      -0.080
routed layout, flow SDC, flow's extraction scaled by 1.12        -0.295      -0.624
sign-off, eco0                                                   -0.295      -0.624
===============================================================  ==========  ==========

The two rows on the routed layout use ``5_route.before_eco1.odb`` and
``5_route.sdc`` in the flow's session (corners, Liberty). The extraction is
OpenRCX with the kit's pattern rules and sign-off's cut resistances, which
equal the tech LEF's (``scripts/rc_lengths.tcl`` with ``EXTRACT_RULES``). Its
SPEF is identical to sign-off's slow SPEF apart from the date and the
``*C_UNIT`` line, which sign-off sets to 1.12 pF at the slow corner. With that
factor the flow's session agrees with sign-off on all 40 endpoints to within
0.2 ps. The factor alone moves the worst slack of the routed layouts by 0.405
ns (base) and 0.544 ns (narrow). The layer values in ``flow/setrc.tcl`` were
fitted to the scaled SPEF, so the global-route estimate already carries it.

Correction at the source
------------------------

The global-route estimate cannot hold a net-by-net coupling spread of this
width with per-layer values, so it should not be the flow's last timing. The
flow change that corrects it is to time the detailed-routed layout in the flow
with its own OpenRCX extraction. The rules and cut resistances are already the
kit's. The slow corner must scale capacitance by sign-off's 1.12, which the
flow does not do today. The finish report (``final_report.tcl``) extracts with
the same rules but reads the SPEF at nominal. On r11's final base layout it
read +0.37 ns where sign-off's round 2 run read +0.156 ns. With the scaling, a
report after detailed route in the flow reads what sign-off reads (measured
above, 0.2 ps), and a repair there would work on sign-off's numbers. The change
is not made here, because the flow is frozen for a live run.

Reducing the weight of the estimate's error would also help. Most of the worst
stages are single-drive gates (``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``,
``sg13g2_inv_1``) at 0.9 to 1.9 ns slew on 50 to 180 fF, where 1 fF costs 5 to
10 ps. A tighter transition bound in the repair after global route would limit
that, but it was not tried.

Not checked
-----------

- Hold, the fast and typical corners and the shift mode were not compared.
  Only the 20 worst setup endpoints per outline were traced, and none of them
  is a port path, so port delays and their reference pins are untested.
- The scaling was tried by editing ``*C_UNIT`` in a scratch copy of the flow's
  SPEF. How the flow should apply it (a scaled SPEF or OpenRCX's
  ``adjust_rc``) was not tried.
- ``flow/setrc.tcl`` is taken from the repository. The r11 logs read it from
  the run's own worktree, which is gone. The flow view reproduces the
  flow's +0.05 ns at both outlines, but the two files were not compared.
- The coupling share was read on five nets only. Whether global-route
  congestion could predict which nets carry the extra coupling was not
  examined.
- The effect of a transition bound, and of the tree's double spacing on the
  estimate, was not measured.
- The narrow finish report on the final layout reads -0.63 ns, with a TNS of
  -21.74 ns. Sign-off reads +0.004 ns on that layout. This was not traced.
