Run r12: top-level check of the narrow views, host_tx_valid
===========================================================

The top-level check of r12's narrow views (``make views-top-narrow``) fails on
one output. The latest clock-to-output of ``host_tx_valid`` at the slow corner
is 2.827 ns in the Liberty view and 2.758 ns in the check's flat reference,
+0.069 ns apart against a tolerance of 50 ps. Every other compared figure is
within 45 ps at narrow.

.. code-block:: text

   host_tx_valid      clock-to-output, latest    slow       2.827     2.758     0.000     +0.069
   host_tx_valid      clock-to-output, earliest  fast       1.065     1.036     0.000     +0.029
   FAIL host_tx_valid clock-to-output, latest at the slow corner: view 2.827 ns, sign-off 2.758 ns, OCV term 0.000 ns, +0.069 ns apart

The view is right and the reference is optimistic. The reference step of
``scripts/views_top.tcl`` times the hand-off netlist (``6_final.v``), which
holds no antenna diodes (0 instances, against 204 in the narrow layout
database). Sign-off's SPEF names the diode pins. Where a diode pin lies in
series on a net's extracted RC tree, the SPEF reader drops the resistors that
touch it, and the part of the tree beyond the diode is lost. At narrow this
happens on ``clock_tap_42_out``, a clock tap net with eight diodes that lies
on the launch clock of ``host_tx_valid``. ``flow/views.tcl`` and sign-off both
read the layout database, which has the diodes, so the view carries the full
net. Timed on the layout database, the flat block gives 2.826 ns, 1 ps from
the view.

Path and split
--------------

Only one register reaches the port (``u_host.u_egress.tx_valid$_SDFFE_PN0P_``,
an ``sg13g2_sdfrbpq_1`` on clock branch 42_5), through the output buffer
``output10330`` (``sg13g2_buf_1``). The rising edge is the latest at the port
in both views. We timed the flat block twice at the slow corner with
``func.sdc`` and sign-off's SPEF, once from the hand-off netlist as the check
does and once from the layout database as sign-off does. The two paths are
the same cell for cell. They differ only around ``clock_tap_42``.

==============================================  ===========  ===========  ==========
stage (slow, max, rise, ns)                     netlist      database     difference
==============================================  ===========  ===========  ==========
clock port to ``clock_tap_42/A`` (13 stages)    1.2212       1.2212       0.0000
``clock_tap_42/X``, load 0.062 / 0.150 pF       0.1242       0.1461       +0.0219
wire to ``clock_pad_476/A``                     0.0000       0.0206       +0.0206
``clock_pad_476/X``, input slew 44 / 86 ps      0.1228       0.1475       +0.0247
``clock_branch_42_5/X``                         0.1136       0.1143       +0.0007
rest of the tree to the register's clock pin    0.3039       0.3040       +0.0001
clock-to-Q, ``tx_valid`` register               0.5624       0.5624       0.0000
``output10330``, load 0.0228 pF, and wires      0.3227       0.3227       0.0000
arrival at ``host_tx_valid``                    2.7706       2.8387       +0.0681
==============================================  ===========  ===========  ==========

Each stage is rounded to 0.1 ps, so the columns add up to within 0.2 ps.
The 68.1 ps is all launch clock latency. The clock pin's slew (42.4 ps), the
register, the output buffer and the output load are the same in both. The
check subtracts the clock port driver's delay (12.7 ps at slow, 5.3 ps at
fast) from each arrival, so the figures compare as follows (run r12).

===================================  ==========  ===================  ====================
``host_tx_valid`` (ns)               view        reference, netlist   flat, database
===================================  ==========  ===================  ====================
latest, slow corner                  2.827       2.758 (+0.069)       2.826 (+0.001)
earliest, fast corner                1.065       1.036 (+0.029)       1.064 (+0.001)
===================================  ==========  ===================  ====================

The bracketed figures are the view less each reference. The reports show the
cut net directly. From the hand-off netlist:

.. code-block:: text

   0.0619    0.0444    0.1242    1.3454 ^ clock_tap_42/X (sg13g2_buf_16)
             0.0444    0.0000    1.3454 ^ clock_pad_476/A (sg13g2_buf_2)

From the layout database:

.. code-block:: text

   0.1504    0.0772    0.1461    1.3673 ^ clock_tap_42/X (sg13g2_buf_16)
             0.0859    0.0206    1.3879 ^ clock_pad_476/A (sg13g2_buf_2)

The net's SPEF carries 0.1217 pF of wire at the slow corner, of which the
netlist session keeps 0.0419 pF, and the eight diode pins (9 fF) are missing.
``ANTENNA_153`` sits between two wire segments of the tree, and both
resistors are dropped with a warning that ``scripts/views.mk`` filters from
the check's output:

.. code-block:: text

   8 *134850:21 *231307:A 43.2296
   23 *231307:A *134850:149 37.6264
   [WARNING STA-1650] .../slow_1p08V_125C.spef line 3391382, net ANTENNA_153 not found.

The view side adds up exactly. With derates off, the database session gives
2.5972 ns at the port with the block's own 2.8 fF on the output. That is the
arc's value at its own pin capacitance (2.58863 ns at 1 fF in the table).
``write_timing_model`` run from the database as ``flow/views.tcl`` runs it
reproduces the committed slow and fast views line for line, apart from the
library name. Run from the hand-off netlist, it writes 2.52377 ns at 1 fF, 65 ps
lower. The top sees 0.0228 pF and adds 95.0 ps along the buffer's table for the
extra 20 fF, against 95.3 ps for the buffer and port wire in the flat block,
and its 5% derate then gives 2.827 ns. No model limit is involved. The load
is inside the table's index, rise is chosen in both views, the clock slew is
the same, and the model's latest path starts at the same register as the
flat path.

Cause and scope
---------------

The eight diodes on ``clock_tap_42_out`` were already in the narrow layout
before ECO round 1, whose log counts them as fanout of the tap buffer:

.. code-block:: text

   clock_tap_42/X                            8     16     -8 (VIOLATED)

The clock ECO's three leaves are on another branch (44_1). r11's narrow SPEF
has no diode on this net, which agrees with r11's largest narrow difference
of 28 ps.

The same defect reaches other figures of the check:

- At base, ``ring0_rx_ready`` (+48 ps, the base's largest) goes through
  ``net39743``, with one diode in series. The database arrival is 46.8 ps
  later than the netlist one, and the view is within 1 ps of the database.
- At narrow, the capture clock of ``host_tx_ready`` goes through
  ``clock_tap_42_out``. The database's setup slack at slow is 39.6 ps better
  than the netlist's, which accounts for most of that input's -0.045 ns.
- The slow SPEF has 21 narrow nets and 14 base nets cut at a diode pin,
  among them a leaf net of branch 44_1
  (``clknet_3_7__leaf_clock_branch_44_1_out``).

The views need no change. The defect was in the hand-off netlist that the
check, and a chip top, time with the hand-off SPEF.

Fix
---

- ``make views-%`` now writes the hand-off netlist from the layout database
  with the antenna diodes kept and only fill and decap cells left out
  (``flow/views_netlist.tcl``), in place of the flow's ``6_final.v``. It holds
  183 diodes at base and 204 at narrow.
- The check's reference fails when its log has an STA-1648 or STA-1650
  warning, that is, when sign-off's SPEF names a pin or net that the netlist
  lacks (``scripts/views.mk``), and those warnings are no longer hidden.
  ``make views-top-fails`` shows it failing on the flow's diode-free netlist
  (204 STA-1648 and 861 STA-1650 warnings at narrow).

With the new netlists, the check passes at both outlines with no such
warning. ``host_tx_valid`` at narrow is 2.827 ns in the view and 2.826 ns in
the reference (+0.001 ns). The largest differences are now 27 ps at base and
25 ps at narrow, both on ``reg_out_valid`` and ``reg_out_data[7]``, and
``ring0_rx_ready`` at base is +0.001 ns.

Not checked
-----------

- The stage split was traced at the slow corner only. At fast, only the
  arrivals at the port were compared (1.0412 ns from the netlist, 1.0690 ns
  from the database).
- ``host_tx_ready`` hold at the fast corner and the other input figures were
  not timed on the layout database.
- ``reg_out_valid`` and ``reg_out_data[7]`` (+25 ps at narrow, +27 ps at base)
  have the same arrival in the netlist and the database, so their difference
  has another cause, which we did not trace.
- The remaining nets that are cut at a diode pin were not timed, and the
  typical corner was not looked at.
