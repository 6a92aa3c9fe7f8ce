Ovar-DLR integration notes
==========================

Ovar-DLR goes into the chip top as one hard block, ``ovar_dlr``, in two
revisions built from the same netlist. The ``base`` revision fills its core to
50%, and the ``narrow`` revision gives up a full-width band along the north
edge and reaches 55%. For each revision ``make views-base`` and ``make
views-narrow`` write the hand-off views to ``build/views/VARIANT/``:

- ``6_final.gds``, the layout with the SRAMs merged in,
- ``ovar_dlr.lef``, the abstract,
- ``ovar_dlr_slow.lib``, ``ovar_dlr_typ.lib`` and ``ovar_dlr_fast.lib``, the
  timing views, each written in an OpenROAD session of its own,
- ``6_final.v``, the final netlist, written from the layout database with the
  antenna diodes kept and only fill and decap cells left out
  (``flow/views_netlist.tcl``), so that it times correctly with sign-off's
  SPEF,
- sign-off's SPEF of each corner (``slow_1p08V_125C.spef``,
  ``typ_1p20V_25C.spef`` and ``fast_1p32V_m40C.spef``),
- ``func.sdc`` and ``shift.sdc``, the constraints of the two modes.

Every measured figure below is of release 1.4 and comes from run r17, which
built the final layouts of both revisions at the outline below, and each
table names the run. What releases 1.1, 1.3 and 1.4 change for the top is
given under Releases. The views committed under ``views/base/`` and
``views/narrow/`` are those of r17. Both revisions pass sign-off in full,
and both pass ``signoff run --release`` on the same layouts:

====================================  =====  ===============================  ===============================
figure (r17, full sign-off)           limit  base                             narrow
====================================  =====  ===============================  ===============================
verdict                                      PASS                             PASS
release verdict                              PASS                             PASS
setup, func, slow / typical / fast    0      +0.094 / +1.838 / +2.603 ns      +0.116 / +1.707 / +2.521 ns
hold, func, slow / typical / fast     0      +0.243 / +0.169 / +0.095 ns      +0.184 / +0.106 / +0.064 ns
setup, shift, slow / typical / fast   0      +21.007 / +24.510 / +26.432 ns   +21.119 / +24.641 / +26.572 ns
hold, shift, slow / typical / fast    0      +0.243 / +0.169 / +0.095 ns      +0.183 / +0.106 / +0.064 ns
DRC (kit deck), LVS                   clean  clean, clean                     clean, clean
====================================  =====  ===============================  ===============================

The SRAMs are black boxes in DRC and LVS, and sign-off's DRC leaves out the
density rules, so the chip top's DRC must cover density.

Outline
-------

The flow configuration derives the outline from the routed standard-cell
area of r11's base layout (1,566,308 um2, without fill) and the SRAM area
(1.287 mm2). At exactly 50% the base die would be 5.809 mm2, over the
5.8 mm2 goal, so the base core holds both at 50.2% in about 1.5:1, with the
width on the 0.48 um site grid and the height on the 3.78 um row grid. The
narrow core keeps the width and takes its height as the cell and SRAM area
divided by 0.55 and by the width, on the row grid (Ovar-DLR floorplan and
clocking, Outline).

=========================================  ======================  ======================
r17 (final layouts)                        base                    narrow
=========================================  ======================  ======================
core                                       2,919.84 x 1,946.70 um  2,919.84 x 1,776.60 um
die                                        2,940.00 x 1,968.12 um  2,940.00 x 1,798.02 um
north band given up                                                170.10 um
placed cells (no fill)                     83,177                  83,367
standard-cell area                         1,579,666 um2           1,582,179 um2
utilization, cells and SRAMs               50.44%                  55.31%
=========================================  ======================  ======================

The core's lower left corner is at (10.08, 11.34) um in both revisions, and
the die ends 10.08 um beyond the core on the east and north sides. Closure
ended within 1.1% of the cell area that the outline was sized for (13,358 um2
more at base, 15,871 um2 more at narrow), so utilization ends at 50.44% and
55.31%, inside the half-point band of our own check (``make utilization``,
which passed at both revisions in r17). The 954 SRAM input diodes of each
revision (Ovar-DLR floorplan and clocking, Channels) take about 5,200 um2
of that.

Pins
----

=====  ==========================================  =====  ======  ====================================
edge   pins                                        count  layer   placement
=====  ==========================================  =====  ======  ====================================
west   ring port 0 (lower half), ring port 1       160    Metal3  spread evenly over each half
       (upper half)
east   host port (lower half), application port    214    Metal3  spread evenly over each half
       (upper half)
north  register ring, ``reg_clk``, ``reg_rst_n``   20     Metal4  9.6 um pitch about the centre
south  ``core_clk``, ``core_rst_n``, scan          20     Metal4  clock and reset at the southwest
                                                                  corner, each core chain's ends under
                                                                  its seventh of the width, chain 7
                                                                  and the scan controls at the centre
=====  ==========================================  =====  ======  ====================================

The halves of the west and east edges are those of the narrow core's height,
so the west, east and south pins sit at exactly the same positions in both
revisions. The 20 north pins keep their order and their x positions and move
down with the north edge by the north band, 170.10 um. In r17 ``make
compare-pins`` found the 20 north pins of the final databases moved
straight down by 170.10 um with their order, layer and spacing kept, and
sign-off's ``frozen`` check of the narrow revision found its west, east and
south pins unchanged from the base's final layout.

The position of every pin is in generated tables,
`Ovar-DLR pins, base outline <pins_base.rst>`_ and
`Ovar-DLR pins, narrow outline <pins_narrow.rst>`_, which ``make
pin-table-base`` and ``make pin-table-narrow`` write from the LEF of the
views. Both tables come from the r12 LEFs, which the r16 and r17 LEFs equal.

Clock
-----

``core_clk`` enters on the south edge at the southwest corner (Metal4, pin
centre 30.24 um from the die's west edge), next to the root of the
block's tree. A buffered trunk runs east along the south band to a spine
that runs north, and ribs feed taps in the channels and strips (Ovar-DLR
floorplan and clocking, Clock). ``reg_clk`` enters at the centre of the north
edge and has its own small tree.

==============================================  =======  ========================  ========================
figure (r17, final layouts)                     limit    base                      narrow
==============================================  =======  ========================  ========================
insertion delay, latest sink, slow              3.0 ns   2.566 ns                  2.413 ns
skew, every register and SRAM, slow             0.6 ns   0.541 ns                  0.472 ns
mean arrival at the registers, ``core_clk``,             2.183 / 1.403 / 0.972 ns  2.080 / 1.333 / 0.922 ns
slow / typical / fast
mean arrival at the registers, ``reg_clk``,              1.162 / 0.757 / 0.526 ns  1.153 / 0.758 / 0.529 ns
slow / typical / fast
skew at the port registers, slow                0.5 ns   0.274 ns                  0.235 ns
clock-pin slew, typical                         150 ps   91 ps                     51 ps
==============================================  =======  ========================  ========================

The first two rows are from our own script (``make clock-tree``) on
sign-off's extraction with the 5% derates, and the others from sign-off. At
base the skew is 59 ps inside its limit, set by the ungated registers, whose
sinks lie between 2.025 and 2.566 ns. The port budgets below count from the
mean arrival at the block's registers, so the top must clock its own
registers that exchange data with the block that much later than the
block's clock pin. In other words, the top's tree treats the ``core_clk`` pin
as a sink that already has 2.18 ns (base) or 2.08 ns (narrow) of insertion
delay at the slow corner and balances it against the top's port registers,
and the same holds for ``reg_clk`` with 1.16 ns (base) or 1.15 ns (narrow).
The Liberty views carry the block's tree as minimum and maximum clock tree
paths on both clock pins, so a tree builder that reads them can do this
balancing. The requirements hold the block's insertion delay
within 3.0 ns so that it matches the neighbouring blocks.

An ECO stage after the timing ECO (``make eco-clock-base``,
``eco-clock-narrow``) places each leaf buffer whose clock pins reach 130 ps
at the typical corner at the centre of those pins and routes its nets again.
In r17 it found none at either revision (worst 91.3 ps at base and
57.0 ps at narrow on its own extraction).

Port timing
-----------

Every port but the clocks, the resets and the scan controls is registered in
the block within about 150 um of its pin, and no path runs combinationally
from an input to an output. The budgets are the external delays of the
constraints, the same in both revisions:

================================================  ========  =========  ==========  =====  =====
ports                                             clock     input max  output max  min    mode
================================================  ========  =========  ==========  =====  =====
``ring0_*``, ``ring1_*``                          core_clk  3.0 ns     3.0 ns      0      func
``host_*``, ``app_*``                             core_clk  3.4 ns     3.4 ns      0      func
``reg_in_*``, ``reg_out_*``                       reg_clk   20.0 ns    20.0 ns     0      func
``scan_en``, ``scan_mode``, ``scan_in[6:0]``,     core_clk  10.0 ns    10.0 ns     0      func
``scan_out[6:0]``
``scan_in[7]``, ``scan_out[7]``                   reg_clk   10.0 ns    10.0 ns     0      func
every data port, on its own clock                 both      10.0 ns    10.0 ns     0      shift
================================================  ========  =========  ==========  =====  =====

Each budget counts from the mean clock arrival at the block's registers. The
constraints take it from sign-off's SDC helper (``at_mean_arrival``), which
names the register nearest the mean at every corner as the reference pin of
the input and output delays, so the block's insertion delay does not eat the
top's share. An input may reach the block's pin as late as its budget after
the edge's mean arrival at the block's registers, and must not change before
that arrival. An output is valid at the block's pin the output budget (plus
the uncertainty) before the next edge's mean arrival, and does not change
before the launching edge's mean arrival. In ``func`` the core chains' ends
get two core cycles for their 10 ns, because they carry data only in shift.

Clock uncertainty is 0.2 ns for setup and 0.05 ns for hold on ``core_clk``,
1.0 ns for both on ``reg_clk`` and 0.2 / 0.05 ns on both clocks in
``shift``. Derates are 5% early and late on cells and nets. The constraints
assume an ``sg13g2_buf_2`` driving every data input, an ``sg13g2_buf_8``
driving each clock port and 20 fF on every output.

The two SDC files source sign-off's SDC helper (``sdc.tcl`` of the sign-off
installation) for ``at_mean_arrival``, so a top that reads them needs that
file. The hand-off netlist holds the antenna diodes (1,207 at base and 1,191
at narrow in r17, 954 of them beside SRAM inputs), because sign-off's SPEF
names their pins. A netlist without
them loses the extracted wire beyond any diode that sits in series on a net,
and in r12 that made a flat STA 69 ps optimistic on ``host_tx_valid`` at
narrow (Run r12: top-level check of the narrow views, host_tx_valid). A top
that times the block flat must therefore use the hand-off ``6_final.v`` and
not the flow's own netlist.

=====  =============================  =========================================================
mode   held by case analysis          views
=====  =============================  =========================================================
func   ``scan_mode`` 0, ``scan_en``   Liberty views with the LEF (setup with the slow view at
       0                              the slow corner, hold with the fast view at the fast
                                      corner), or the netlist with the SPEF and ``func.sdc``
shift  ``scan_mode`` 1, ``scan_en``   the netlist with the SPEF and ``shift.sdc``. The Liberty
       1, both clocks at 40 ns        views are written with ``scan_mode`` held at 0 and do not
                                      describe shift.
=====  =============================  =========================================================

Check of the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty view is written by ``flow/views.tcl`` from the final layout,
sign-off's SPEF of its corner and ``func.sdc`` with propagated clocks.
``write_timing_model`` sets the SDC's port delays, output loads, derates and
clock source latency aside while it writes the model, but it keeps the
driving cells. The script therefore replaces every input's driving cell
(data and clock ports alike) by the transition that the cell makes, so the
view's arcs start at the block's pins and the top's own drivers are not
counted twice. It also reads the SPEF again after the output loads are
cleared, because the parasitics reduced while ``func.sdc`` measured its
reference pins still hold the 20 fF load, which the view's load table would
otherwise add a second time (about 0.1 ns at the slow corner).

``make views-top-base`` and ``make views-top-narrow`` put the block into a
small generated top (``build/views_top/VARIANT/views_top.v``) with a flop on
each side of six inputs and six outputs. The clock that the block times a
port against drives both the flop and the block's clock pin through the
constraints' ``sg13g2_buf_8``. The top reads the LEF and one Liberty view,
and carries the block's drivers, load and derates. Setup is timed at the
slow corner with the slow view and hold at the fast corner with the fast
view, each in an OpenROAD session of its own. The block's part of each path
(an input's setup or hold requirement at its pin, an output's
clock-to-output) is compared with an STA of the hand-off netlist with
sign-off's SPEF and ``func.sdc`` at the same corner. In that STA every figure
counts from the clock edge at the block's clock pin and from the data edge at
the input pin. OpenSTA puts a port's driving-cell delay on the wire from the
port to its loads, so the reference STA measures each driving cell's delay
by replacing it with its transition, takes it off and sets the cell again.
The reference STA fails if sign-off's SPEF names a pin or a net that the
netlist lacks (OpenSTA's STA-1648 and STA-1650 warnings), because the
extracted net is then cut at that pin.

The views carry no OCV derate on their setup and hold values. The top's 5%
derates scale the views' delay arcs, which matches sign-off, but a check
value is a constant that no cell or net derate reaches. The block's own
derates on an input's data path and on the capture clock are therefore
missing from the view, and the chip top must add them. The reference STA
measures this OCV term for each input as the sign-off figure less the same
figure without derates, and the check compares the view with the sign-off
figure less that term. A figure that differs by more than 50 ps fails, and
so does an output whose clock-to-output in the fast view is not below the
one in the slow view. ``make views-top-fails`` runs the check on base views
with the fast view replaced by the slow one and one output's arcs made
0.2 ns later, on a GDS with one TopMetal2 line, and with the flow's netlist,
which lacks the diodes, in place of the hand-off one, and it must fail on
each. In r17 it failed on each (19 failed items on the damaged views, the
TopMetal2 shape, and the diode pins that the SPEF names and the netlist
lacks).

On the r17 views, with the hand-off netlists that keep the diodes, both
revisions pass. The largest difference is 30 ps at base and 31 ps at narrow,
on ``reg_out_valid`` and ``reg_out_data[7]`` at the slow corner. In r11 and
r12, where these two outputs showed 25 to 27 ps, the diodes played no part
in it, because the outputs had the same arrival from the flow's diode-free
netlist as from the layout database. We put this difference down to the
clock port's net, which has two loads, where the reference takes the driving
cell's delay to the later one; it was not traced. The slow rows give setup
and the latest clock-to-output, the fast rows hold and the earliest
clock-to-output. All figures are in ns.

=====================  ===============  ======  ======  ========  ========  ==========
port                   figure           corner  view    sign-off  OCV term  difference
=====================  ===============  ======  ======  ========  ========  ==========
**base (r17)**
``ring0_rx_valid``     setup            slow    0.535   0.774     0.238     -0.001
``ring0_rx_valid``     hold             fast    0.347   0.425     0.079     +0.001
``ring1_rx_data[31]``  setup            slow    -0.889  -0.723    0.166     -0.001
``ring1_rx_data[31]``  hold             fast    0.539   0.607     0.069     +0.001
``host_rx_valid``      setup            slow    0.766   1.013     0.245     -0.001
``host_rx_valid``      hold             fast    0.273   0.355     0.082     +0.001
``host_tx_ready``      setup            slow    0.296   0.492     0.195     -0.001
``host_tx_ready``      hold             fast    0.552   0.611     0.060     +0.001
``reg_in_valid``       setup            slow    7.144   7.600     0.446     -0.010
``reg_in_valid``       hold             fast    -0.823  -0.752    0.083     +0.012
``reg_in_data[0]``     setup            slow    4.032   4.330     0.287     -0.011
``reg_in_data[0]``     hold             fast    -0.782  -0.714    0.080     +0.012
``ring0_rx_ready``     clock-to-output  slow    4.061   4.060               +0.001
``ring0_rx_ready``     clock-to-output  fast    1.492   1.491               +0.001
``ring1_tx_data[31]``  clock-to-output  slow    2.862   2.862               -0.000
``ring1_tx_data[31]``  clock-to-output  fast    1.130   1.131               -0.000
``host_tx_valid``      clock-to-output  slow    2.950   2.949               +0.001
``host_tx_valid``      clock-to-output  fast    1.123   1.122               +0.001
``host_rx_ready``      clock-to-output  slow    3.807   3.805               +0.001
``host_rx_ready``      clock-to-output  fast    1.438   1.437               +0.001
``reg_out_valid``      clock-to-output  slow    5.196   5.167               +0.030
``reg_out_valid``      clock-to-output  fast    1.921   1.919               +0.002
``reg_out_data[7]``    clock-to-output  slow    4.833   4.803               +0.030
``reg_out_data[7]``    clock-to-output  fast    1.823   1.821               +0.002
**narrow (r17)**
``ring0_rx_valid``     setup            slow    0.441   0.661     0.220     -0.001
``ring0_rx_valid``     hold             fast    0.372   0.443     0.072     +0.001
``ring1_rx_data[31]``  setup            slow    -0.756  -0.596    0.161     +0.000
``ring1_rx_data[31]``  hold             fast    0.521   0.588     0.066     +0.000
``host_rx_valid``      setup            slow    0.580   0.809     0.229     -0.001
``host_rx_valid``      hold             fast    0.392   0.462     0.070     +0.001
``host_tx_ready``      setup            slow    0.444   0.634     0.190     -0.001
``host_tx_ready``      hold             fast    0.506   0.559     0.054     +0.001
``reg_in_valid``       setup            slow    7.005   7.449     0.436     -0.008
``reg_in_valid``       hold             fast    -0.738  -0.673    0.076     +0.011
``reg_in_data[0]``     setup            slow    3.244   3.499     0.246     -0.009
``reg_in_data[0]``     hold             fast    -0.770  -0.704    0.078     +0.011
``ring0_rx_ready``     clock-to-output  slow    3.545   3.544               +0.001
``ring0_rx_ready``     clock-to-output  fast    1.337   1.336               +0.001
``ring1_tx_data[31]``  clock-to-output  slow    2.803   2.803               -0.000
``ring1_tx_data[31]``  clock-to-output  fast    1.091   1.091               +0.000
``host_tx_valid``      clock-to-output  slow    2.914   2.913               +0.001
``host_tx_valid``      clock-to-output  fast    1.096   1.095               +0.001
``host_rx_ready``      clock-to-output  slow    3.780   3.780               +0.001
``host_rx_ready``      clock-to-output  fast    1.412   1.411               +0.001
``reg_out_valid``      clock-to-output  slow    4.884   4.854               +0.030
``reg_out_valid``      clock-to-output  fast    1.829   1.829               +0.001
``reg_out_data[7]``    clock-to-output  slow    5.088   5.057               +0.031
``reg_out_data[7]``    clock-to-output  fast    1.888   1.887               +0.001
=====================  ===============  ======  ======  ========  ========  ==========

The chip top must add each input's OCV term to the view's setup and hold
values, as extra margin on the paths that end at the block's inputs. On the
ports compared here the term is 0.161 to 0.245 ns of setup and 0.054 to
0.082 ns of hold on ``core_clk`` inputs, and 0.246 to 0.446 ns of setup and
0.076 to 0.083 ns of hold on ``reg_clk`` inputs (r17). The term grows with
the input's data path and the capture clock's latency, so the other inputs
were not measured and can differ. The outputs need no such term.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
Each is synchronized by two flops in its own domain. The constraints bound
each pin to the first synchronizer stage by one period of its clock (7.5 ns
and 50 ns) with no hold check. Counting rising edges from the first edge that
samples a pin low, that domain's ports are cleared at edge 3, and counting
from the first edge that samples it high, they may leave reset at edge 3.
Both resets may come in any order and overlap. The minimum lengths are set by
the synchronizers (Ovar-DLR specification, Resets):

==============  ========  =================================================================
reset           minimum   at the ports, when it is asserted alone
==============  ========  =================================================================
``core_rst_n``  165 ns    Every ``rx_ready``, ``tx_valid``, ``app_in_ready`` and
                          ``app_out_valid`` is low. The register ring keeps passing bytes,
                          MBX_STATUS shows the core not ready and a transfer in progress
                          ends with an error.
``reg_rst_n``   150 ns    ``reg_out_valid`` is low and ring bytes are lost. The frame,
                          host and application ports keep running.
==============  ========  =================================================================

After a core reset every frame egress first sends the abort word, every
ingress discards words up to and including the first word with
``rx_last``, the first ``app_out`` transfer is the abort response
0xF000_0000_0000_0000 with ``app_out_last``, and ``app_in`` discards words up
to its first ``app_in_last``. The connection table, the forwarding table and
the counters are empty, and the ring is in fault with no port blocked. The
core uses the configuration that the register side sends again at most
290 ns after ``core_rst_n`` rises. After a register ring reset the node passes bytes
unchanged until it has seen one idle cycle, and the core takes the reset
configuration, so the supervisor, the filter and the producer stay disabled
until software writes them again (Ovar-DLR interface, Reset at the ports).

In ``shift`` (``scan_mode`` = 1) the reset pins reach the flops' clear pins
directly, so the tester holds both resets high while it shifts.

Power
-----

The block has VDD and VSS only. Its supply pins are TopMetal1 straps, 2.2 um
wide, that run north-south across the whole core at a 75.6 um pitch for each
net, with VDD and VSS alternating 37.8 um apart (38 VDD and 39 VSS straps in
r17). The block leaves TopMetal2 to the top, which reaches the straps from
its own TopMetal2 grid through TopVia2. The LEF blocks Metal1 to TopMetal1
over the whole die, so nothing of the top may cross the block below
TopMetal2.

``make views-top-base`` and ``views-top-narrow`` try this connection. In the
small top they place the block from its LEF, build a TopMetal2 grid over it
with OpenROAD's power grid commands (stripes 10 um wide, 40 um apart, at a
100 um pitch for each net) and join it to the block's TopMetal1 supply pins
with a macro grid that has only the TopMetal1 to TopMetal2 connection. The
check fails unless every strap of each supply pin gets a TopVia2 of its own
net, and it measures the TM2.bR spacing of the grid itself. With the r17
views every strap was reached, 38 VDD and 39 VSS at both revisions, with at
least 19 vias on each strap at base and 17 at narrow. The whole-die TopMetal1
obstruction of the LEF did not stop the vias, but a chip-level router's view
of the vias' TopMetal1 enclosure against that obstruction was not tried. The
top of this check has no ring, pads or IR analysis, and its stripe plan is
the check's own, not a chip-top plan.

=====================================  ================  ================
figure (r17, sign-off)                 base              narrow
=====================================  ================  ================
power, workload, typical corner, func  154.0 mW          154.9 mW
static IR drop, VDD                    0.143% (1.72 mV)  0.239% (2.87 mV)
static IR drop, VSS                    0.118% (1.41 mV)  0.118% (1.41 mV)
=====================================  ================  ================

The requirements set a static IR drop of 3% per rail and share that limit
between the levels of a hierarchy, because their drops add. The block takes
at most 0.239% of the 1.2 V supply from its TopMetal1 pins to its cells (VDD
at narrow), which is under 8% of the limit. The top's grid and supply pads
may therefore drop up to 2.76% at the block's pins at the workload's power.

Scan
----

Every flop is a scan flop, and the chains never mix clocks. In ``shift``
``scan_mode`` and ``scan_en`` are high and the tester shifts both domains at
25 MHz (40 ns) through their own clock ports. The chains are stitched by
location after placement, so their lengths follow the layout and differ
between the revisions:

======  ============  ============================  ============================  ===========================================
chain   clock         flops, base (r17)             flops, narrow (r17)           ports
======  ============  ============================  ============================  ===========================================
0 to 6  ``core_clk``  1,825 (chains 0, 2 and 4),    1,825 (chains 0, 2 and 4),    ``scan_in[N]`` and ``scan_out[N]``, under
                      1,824 (chains 1, 3, 5 and 6)  1,824 (chains 1, 3, 5 and 6)  the chain's seventh of the south edge
7       ``reg_clk``   300                           300                           ``scan_in[7]`` and ``scan_out[7]``, at the
                                                                                  centre of the south edge
======  ============  ============================  ============================  ===========================================

That is 13,071 scan flops in each revision, and one load takes 1,825 shift
cycles (73.0 us) at both revisions. ``scan_en`` and ``scan_mode`` sit at the
centre of the south edge. The scan ports have a 10 ns budget against the
mean clock arrival in ``shift``. ``make scan-flush`` shifts a pattern
through every chain of the final netlist, and it passed at both revisions in
r17. Capture (``scan_mode`` = 1, ``scan_en`` = 0) is not a timed mode of
sign-off.

Clock-path slew and TopMetal2 spacing
-------------------------------------

The requirements ask for two rules that depend on the design.

- If our constraints limit the slew on clock paths (``set_max_transition
  -clock_path``), the clock tree's slew must be measured by our own script
  at every corner and mode. Neither ``constraints/func.sdc`` nor
  ``constraints/shift.sdc`` sets any ``set_max_transition``, so the rule does
  not apply. ``make clock-tree`` says the same in its log ("the constraints
  set no set_max_transition -clock_path, not checked", r17). Sign-off still
  checks the slew at every clock pin at the typical corner against 150 ps
  (91 ps and 51 ps in r17).
- TopMetal2 lines wider than 5 um must keep 5 um apart where they run side
  by side for over 50 um (the kit's TM2.bR), power straps and rings
  included. The block draws no TopMetal2, so the rule does not apply to it.
  ``make views-top-base`` and ``make views-top-narrow`` count the shapes on
  TopVia2 (GDS layer 133) and TopMetal2 (GDS layer 134) in each revision's
  ``6_final.gds`` and fail on any, and they found none in r17. Sign-off's
  routing figures also give 0 um of TopMetal2 wire at both revisions. The
  rule does apply to the top's own TopMetal2 straps over the block.

Committed views
---------------

We commit the LEF and the three Liberty views of each revision of release
1.4 under ``views/VARIANT/`` with ``make views-commit``, which copies them
from ``build/views``. The LEF stays exactly as built, because sign-off's
``rebuilt`` check compares it word for word with the next build's, and each
Liberty view gets a first comment line that names it as generated. The
views of release 1.4 (r17) are those of commits e41434b (base) and fba9405
(narrow), with the LEFs unchanged since 1.0, and sign-off's ``rebuilt`` check found them equal to the views
built from the r17 layouts at both revisions. The views of release 1.3 (r16)
are those of commit b7fc327.

Releases
--------

=======  ========  ==============================================================
release  commit    content
=======  ========  ==============================================================
1.0      b47d2a6   the first release, run r12
1.1      9d398e8   register 0x07, SUPERVISOR_PRECEDENCE, as an ECO on the 1.0
                   layouts, run r13
1.3      b7fc327   the function of 1.1 with two repairs, laid out anew, run r16
1.4      180c2bf   the RTL of 1.3 laid out anew with SRAM input diodes, run r17
=======  ========  ==============================================================

Release 1.1 adds register 0x07, SUPERVISOR_PRECEDENCE (read and write, reset
0), whose 8-bit value every DLR beacon carries in bits 7 to 0 of word 6,
where 1.0 sends 0x00 (Ovar-DLR interface, Registers and Supervisor precedence
in beacons). Software that never writes 0x07 sees no change. Release 1.2, the
1.1 layouts with spare cells for metal-only fixes, was not signed off and is
not released.

Release 1.3 mends two faults that 1.0 and 1.1 share:

- Two ports that learn two addresses of one forwarding row within a few
  cycles of each other can lose the first address, whose frames are then
  flooded until it is learned again. In 1.3 each learn takes the writes
  issued into its rows since its lookup read them (Ovar-DLR specification,
  Forwarding engine and Ordering).
- A core reset at the end of a mailbox read can end the read with error and
  MBX_RDATA = 0, or without error and partly cleared data. In 1.3 such a
  read ends with error and MBX_RDATA as it was, or without error and the
  entry (Ovar-DLR specification, Resets, and Ovar-DLR interface, Mailbox).

For the top, 1.3 keeps the ports, pin positions, layers and outline of 1.0
and 1.1, and the constraints of both modes and the port budgets. Its LEFs
equal 1.0's at both revisions. It is a new layout, so its timing views,
netlist and SPEF are new, and a top that takes 1.3 times the block with
them. The clock's insertion delay at base is 0.12 ns longer than in 1.0
(2.556 ns), and the mean arrivals that the top balances against are 0.08 ns
later at base.

Release 1.4 mends the 1.3 GDS, which breaks the kit's antenna rule on one
net into an SRAM address pin at each revision once the SRAMs' own metal and
gates are counted and a driver counts only from the metal that joins it: at
base ``u_host_queue.u_lane_a.u_sram.u_macro/B_ADDR[7]`` (ratio 222 on
Metal3), at narrow ``u_ring0_queue.u_lane_b.u_sram.u_macro/B_ADDR[4]`` (250
on Metal3), against 200. Sign-off's antenna check and the kit's deck pass
both. 1.4 places a diode beside each SRAM input that logic drives and each
SRAM tie cell below its pins (Ovar-DLR floorplan and clocking, Channels),
and its GDS passes a check that counts this way (worst ratios 213.3 at base
and 200.5 at narrow, where up to 220 may stand). For the top, 1.4 keeps the
RTL, ports, pin positions, layers, outline, constraints and port budgets of
1.3, and its LEFs equal 1.3's. Its timing views, netlist and SPEF are new.
The insertion delay at base is 2.566 ns (0.01 ns longer than 1.3). Of the
mean arrivals that the top balances against, those on ``core_clk`` are
0.005 to 0.006 ns later than 1.3's at both revisions, and those on
``reg_clk`` 0.005 to 0.007 ns earlier at base and 0.019 to 0.024 ns later at
narrow (see Clock).

Open
----

- The tied SRAM inputs have no diode of their own: each tie cell, shared by
  up to eight pins, sits below them instead. The gates that an SRAM output
  drives have no diode either. Both were left out for the base
  utilization band. The worst narrow ratio in the GDS check, 200.5, is on
  such a gate (``u_ibuf.capture[122]``/D), and the worst base ratio, 213.3,
  on one net inside ``u_host_queue.u_lane_a.u_sram.u_macro`` near
  ``A_DIN[23]`` and the tied ``A_BIST_DIN[23]``, which was not traced to
  its pin. Both are under 220, but a new route can move them.
- Hold at the fast corner is the thinnest margin of both revisions in r17:
  +0.095 ns at base (``u_producer.conn_id[12]`` to ``u_producer.dst_ip[11]``)
  and +0.064 ns at narrow (``u_host_queue.u_lane_b.read_addr[4]`` to its
  SRAM). Setup at the slow corner follows, +0.094 ns at base
  (``u_fwd.port[1]`` to ``u_fwd.way_wdata[31]``) and +0.116 ns at narrow
  (``u_fwd.capture_who[1]`` to ``u_fwd.match_hit1``).
- The 30 to 31 ps difference on ``reg_out_valid`` and ``reg_out_data[7]`` in
  the check of the timing views was not traced.
