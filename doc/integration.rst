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
- ``6_final.v``, the final netlist,
- sign-off's SPEF of each corner (``slow_1p08V_125C.spef``,
  ``typ_1p20V_25C.spef`` and ``fast_1p32V_m40C.spef``),
- ``func.sdc`` and ``shift.sdc``, the constraints of the two modes.

Every measured figure below comes from run r11, which built the final
layouts of both revisions at the outline below, and each table names the
run. The views of
r11 are the ones committed under ``views/`` and checked with the make targets
named here. Both revisions pass sign-off in full:

====================================  =====  ===============================  ===============================
figure (r11, full sign-off)           limit  base                             narrow
====================================  =====  ===============================  ===============================
verdict                                      PASS                             PASS
setup, func, slow / typical / fast    0      +0.156 / +1.865 / +2.566 ns      +0.004 / +1.821 / +2.545 ns
hold, func, slow / typical / fast     0      +0.265 / +0.172 / +0.097 ns      +0.212 / +0.177 / +0.093 ns
setup, shift, slow / typical / fast   0      +19.981 / +23.916 / +26.064 ns   +19.164 / +23.535 / +25.904 ns
hold, shift, slow / typical / fast    0      +0.265 / +0.172 / +0.097 ns      +0.212 / +0.168 / +0.093 ns
DRC (kit deck), LVS                   clean  clean, clean                     clean, clean
====================================  =====  ===============================  ===============================

The SRAMs are black boxes in DRC and LVS, and sign-off's DRC leaves out the
density rules, so the chip top's DRC must cover density.

Outline
-------

The flow configuration derives the outline from the r10 standard-cell area
(1.531 mm2) and the SRAM area (1.287 mm2). The base core holds both at 50% in
about 1.5:1, with the width on the 0.48 um site grid and the height on the
3.78 um row grid. The narrow core keeps the width and takes the base height
x 50 / 55 on the row grid.

=========================================  ======================  ======================
r11 (final layouts)                        base                    narrow
=========================================  ======================  ======================
core                                       2,907.36 x 1,939.14 um  2,907.36 x 1,761.48 um
die                                        2,927.52 x 1,960.56 um  2,927.52 x 1,782.90 um
north band given up                                                177.66 um
placed cells (no fill)                     81,788                  81,943
standard-cell area                         1,566,308 um2           1,567,879 um2
utilization, cells and SRAMs               50.61%                  55.75%
=========================================  ======================  ======================

The core's lower left corner is at (10.08, 11.34) um in both revisions, and
the die ends 10.08 um beyond the core on the east and north sides. Closure
added 2.3% (base) and 2.4% (narrow) to the r10 cell area that the outline
was sized for, so utilization ends 0.61 and 0.75 points above 50% and 55%,
outside the half-point band of our own check (``make utilization``).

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
down with the north edge by the north band, 177.66 um. In r11 ``make
compare-pins`` found the 20 north pins of the placed databases moved
straight down by 177.66 um with their order, layer and spacing kept, and
sign-off's ``frozen`` check of the narrow revision found its west, east and
south pins unchanged from the base's final layout.

The position of every pin is in generated tables,
`Ovar-DLR pins, base outline <pins_base.rst>`_ and
`Ovar-DLR pins, narrow outline <pins_narrow.rst>`_, which ``make
pin-table-base`` and ``make pin-table-narrow`` write from the LEF of the
views. Both tables come from the r11 LEFs.

Clock
-----

``core_clk`` enters on the south edge at the southwest corner (Metal4, pin
centre 30.24 um from the die's west edge in r11), next to the root of the
block's tree. A buffered trunk runs east along the south band to a spine
that runs north, and ribs feed taps in the channels and strips (Ovar-DLR
floorplan and clocking, Clock). ``reg_clk`` enters at the centre of the north
edge and has its own small tree.

==============================================  =======  ========================  ========================
figure (r11, final layouts)                     limit    base                      narrow
==============================================  =======  ========================  ========================
insertion delay, latest sink, slow              3.0 ns   2.508 ns                  2.400 ns
skew, every register and SRAM, slow             0.6 ns   0.568 ns                  0.429 ns
mean arrival at the registers, ``core_clk``,             2.146 / 1.375 / 0.949 ns  2.095 / 1.350 / 0.937 ns
slow / typical / fast
mean arrival at the registers, ``reg_clk``,              1.122 / 0.736 / 0.513 ns  1.143 / 0.747 / 0.516 ns
slow / typical / fast
skew at the port registers, slow                0.5 ns   0.318 ns                  0.231 ns
clock-pin slew, typical                         150 ps   79 ps                     129 ps
==============================================  =======  ========================  ========================

The first two rows are from our own script (``make clock-tree``) on
sign-off's extraction with the 5% derates, and the others from sign-off. At
base the skew is 32 ps inside its limit, set by the ungated registers, whose
sinks lie between 1.940 and 2.508 ns. The port budgets below count from the
mean arrival at the block's registers, so the top must clock its own
registers that exchange data with the block that much later than the
block's clock pin. In other words, the top's tree treats the ``core_clk`` pin
as a sink that already has 2.15 ns (base) or 2.10 ns (narrow) of insertion
delay at the slow corner and balances it against the top's port registers,
and the same holds for ``reg_clk`` with 1.12 ns (base) or 1.14 ns (narrow).
The Liberty views carry the block's tree as minimum and maximum clock tree
paths on both clock pins, so a tree builder that reads them can do this
balancing. The requirements hold the
block's insertion delay within 3.0 ns so that it matches the neighbouring
blocks.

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
file. The netlist leaves out the antenna diodes (250 at base and 200 at
narrow in r11), whose pins the SPEF still names. A flat STA therefore warns
about them and misses their small pin capacitance.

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
clock-to-output) is compared with an STA of the final netlist with
sign-off's SPEF and ``func.sdc`` at the same corner. In that STA every figure
counts from the clock edge at the block's clock pin and from the data edge at
the input pin. OpenSTA puts a port's driving-cell delay on the wire from the
port to its loads, so the reference STA measures each driving cell's delay
by replacing it with its transition, takes it off and sets the cell again.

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
0.2 ns later, and on a GDS with one TopMetal2 line, and it must fail on each.

On the r11 views both revisions pass. The largest difference is 29 ps, on
the ``reg_clk`` outputs at the slow corner, where the clock port's net has two
loads and the reference takes the driving cell's delay to the later one. The
slow rows give setup and the latest clock-to-output, the fast rows hold and
the earliest clock-to-output. All figures are in ns.

=====================  ===============  ======  ======  ========  ========  ==========
port                   figure           corner  view    sign-off  OCV term  difference
=====================  ===============  ======  ======  ========  ========  ==========
**base (r11)**
``ring0_rx_valid``     setup            slow    0.350   0.576     0.225     -0.001
``ring0_rx_valid``     hold             fast    0.331   0.407     0.077     +0.001
``ring1_rx_data[31]``  setup            slow    -0.556  -0.383    0.171     -0.002
``ring1_rx_data[31]``  hold             fast    0.459   0.526     0.068     +0.001
``host_rx_valid``      setup            slow    0.845   1.087     0.240     -0.002
``host_rx_valid``      hold             fast    0.364   0.436     0.072     +0.001
``host_tx_ready``      setup            slow    0.448   0.651     0.202     -0.001
``host_tx_ready``      hold             fast    0.518   0.578     0.061     +0.001
``reg_in_valid``       setup            slow    8.146   8.640     0.483     -0.011
``reg_in_valid``       hold             fast    -0.842  -0.774    0.078     +0.010
``reg_in_data[0]``     setup            slow    4.025   4.298     0.279     +0.005
``reg_in_data[0]``     hold             fast    -0.964  -0.883    0.084     +0.003
``ring0_rx_ready``     clock-to-output  slow    4.003   4.002               +0.001
``ring0_rx_ready``     clock-to-output  fast    1.480   1.479               +0.001
``ring1_tx_data[31]``  clock-to-output  slow    2.824   2.824               -0.000
``ring1_tx_data[31]``  clock-to-output  fast    1.091   1.091               +0.000
``host_tx_valid``      clock-to-output  slow    2.923   2.922               +0.001
``host_tx_valid``      clock-to-output  fast    1.114   1.113               +0.001
``host_rx_ready``      clock-to-output  slow    3.830   3.829               +0.001
``host_rx_ready``      clock-to-output  fast    1.434   1.433               +0.001
``reg_out_valid``      clock-to-output  slow    4.712   4.683               +0.029
``reg_out_valid``      clock-to-output  fast    1.772   1.771               +0.001
``reg_out_data[7]``    clock-to-output  slow    4.713   4.683               +0.029
``reg_out_data[7]``    clock-to-output  fast    1.772   1.771               +0.001
**narrow (r11)**
``ring0_rx_valid``     setup            slow    0.887   1.128     0.241     -0.001
``ring0_rx_valid``     hold             fast    0.362   0.434     0.073     +0.001
``ring1_rx_data[31]``  setup            slow    -0.578  -0.406    0.169     -0.002
``ring1_rx_data[31]``  hold             fast    0.542   0.606     0.065     +0.001
``host_rx_valid``      setup            slow    0.902   1.149     0.247     -0.001
``host_rx_valid``      hold             fast    0.265   0.343     0.079     +0.001
``host_tx_ready``      setup            slow    0.417   0.625     0.207     -0.001
``host_tx_ready``      hold             fast    0.558   0.616     0.058     +0.001
``reg_in_valid``       setup            slow    8.887   9.425     0.530     -0.008
``reg_in_valid``       hold             fast    -0.859  -0.785    0.083     +0.009
``reg_in_data[0]``     setup            slow    3.377   3.638     0.255     -0.007
``reg_in_data[0]``     hold             fast    -0.811  -0.740    0.081     +0.010
``ring0_rx_ready``     clock-to-output  slow    3.513   3.512               +0.001
``ring0_rx_ready``     clock-to-output  fast    1.306   1.305               +0.001
``ring1_tx_data[31]``  clock-to-output  slow    2.784   2.784               +0.000
``ring1_tx_data[31]``  clock-to-output  fast    1.101   1.101               +0.000
``host_tx_valid``      clock-to-output  slow    3.290   3.290               +0.001
``host_tx_valid``      clock-to-output  fast    1.222   1.221               +0.001
``host_rx_ready``      clock-to-output  slow    3.729   3.728               +0.001
``host_rx_ready``      clock-to-output  fast    1.416   1.415               +0.001
``reg_out_valid``      clock-to-output  slow    4.884   4.857               +0.027
``reg_out_valid``      clock-to-output  fast    1.811   1.792               +0.019
``reg_out_data[7]``    clock-to-output  slow    5.017   4.989               +0.028
``reg_out_data[7]``    clock-to-output  fast    1.867   1.865               +0.002
=====================  ===============  ======  ======  ========  ========  ==========

The chip top must add each input's OCV term to the view's setup and hold
values, as extra margin on the paths that end at the block's inputs. On the
ports compared here the term is 0.17 to 0.25 ns of setup and 0.06 to 0.08 ns
of hold on ``core_clk`` inputs, and 0.25 to 0.53 ns of setup and about
0.08 ns of hold on ``reg_clk`` inputs (r11). The term grows with the input's
data path and the capture clock's latency, so the other inputs were not
measured and can differ. The outputs need no such term.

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
register side sends the configuration again at most 290 ns after
``core_rst_n`` rises. After a register ring reset the node passes bytes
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
r11). The block leaves TopMetal2 to the top, which reaches the straps from
its own TopMetal2 grid through TopVia2. The LEF blocks Metal1 to TopMetal1
over the whole die, so nothing of the top may cross the block below
TopMetal2.

=====================================  ================  ================
figure (r11, sign-off)                 base              narrow
=====================================  ================  ================
power, workload, typical corner, func  154.4 mW          155.2 mW
static IR drop, VDD                    0.134% (1.61 mV)  0.134% (1.61 mV)
static IR drop, VSS                    0.126% (1.52 mV)  0.134% (1.60 mV)
=====================================  ================  ================

The requirements set a static IR drop of 3% per rail and share that limit
between the levels of a hierarchy, because their drops add. The block takes
at most 0.134% of the 1.2 V supply from its TopMetal1 pins to its cells in
both revisions, which is about a twentieth of the limit. The top's grid and
supply pads may therefore drop up to 2.86% at the block's pins at the
workload's power.

Scan
----

Every flop is a scan flop, and the chains never mix clocks. In ``shift``
``scan_mode`` and ``scan_en`` are high and the tester shifts both domains at
25 MHz (40 ns) through their own clock ports. The chains are stitched by
location after placement, so their lengths follow the layout:

======  ============  ================================  ===========================================
chain   clock         flops (r11, base and narrow)      ports
======  ============  ================================  ===========================================
0 to 6  ``core_clk``  1,821 (chains 0 and 3), 1,820     ``scan_in[N]`` and ``scan_out[N]``, under
                      (chains 1, 2, 4, 5 and 6)         the chain's seventh of the south edge
7       ``reg_clk``   292                               ``scan_in[7]`` and ``scan_out[7]``, at the
                                                        centre of the south edge
======  ============  ================================  ===========================================

That is 13,034 scan flops, and one load takes 1,821 shift cycles (72.8 us).
``scan_en`` and ``scan_mode`` sit at the centre of the south edge. The scan
ports have a 10 ns budget against the mean clock arrival in ``shift``. ``make
scan-flush`` shifts a pattern through every chain of the final netlist, and
it passed at both revisions in r11. Capture (``scan_mode`` = 1,
``scan_en`` = 0) is not a timed mode of sign-off.

Clock-path slew and TopMetal2 spacing
-------------------------------------

The requirements ask for two rules that depend on the design.

- If our constraints limit the slew on clock paths (``set_max_transition
  -clock_path``), the clock tree's slew must be measured by our own script
  at every corner and mode. Neither ``constraints/func.sdc`` nor
  ``constraints/shift.sdc`` sets any ``set_max_transition``, so the rule does
  not apply. ``make clock-tree`` says the same in its log ("the constraints
  set no set_max_transition -clock_path, not checked", r11). Sign-off still
  checks the slew at every clock pin at the typical corner against 150 ps
  (79 ps and 129 ps in r11).
- TopMetal2 lines wider than 5 um must keep 5 um apart where they run side
  by side for over 50 um (the kit's TM2.bR), power straps and rings
  included. The block draws no TopMetal2, so the rule does not apply to it.
  ``make views-top-base`` and ``make views-top-narrow`` count the shapes on
  TopVia2 (GDS layer 133) and TopMetal2 (GDS layer 134) in each revision's
  ``6_final.gds`` and fail on any, and they found none in r11. Sign-off's
  routing figures also give 0 um of TopMetal2 wire at both revisions. The
  rule does apply to the top's own TopMetal2 straps over the block.

Committed views
---------------

We commit the LEF and the three Liberty views of each revision under
``views/VARIANT/`` with ``make views-commit``, which copies them from
``build/views``. The LEF stays exactly as built, because sign-off's
``rebuilt`` check compares it word for word with the next build's, and each
Liberty view gets a first comment line that names it as generated. The
committed views are those of r11, and sign-off's ``rebuilt`` check found them
equal to the views built from the r11 layouts at both revisions.

Open
----

- Utilization misses the half-point band at both revisions in r11, at
  50.61% (base) and 55.75% (narrow), because closure added cell area to the
  r10 figure that the outline was sized for.
- The narrow revision passes setup at the slow corner by 4 ps (+0.004 ns,
  ``func``) in r11, which leaves no margin for a change to its layout or
  its extraction.
