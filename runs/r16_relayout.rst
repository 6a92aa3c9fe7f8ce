Run r16: the RTL repairs laid out anew
======================================

r16 is ``make signoff`` from a fresh clone at commit a093cf5 with an empty
build folder (``/var/cache/ovar_dlr/build_r16``), started at 18:12. Its RTL
is the 1.1 RTL with the forwarding repair and the mailbox response without
reset, and without the configuration staging of r15. Both outlines ran side
by side at 6 threads each. The first start was stopped by hand at 20:35,
once both views stages had finished, because its sign-off stages would have
compared the views with 1.0's committed ones.

No GRT-0183 came in the global-route stages, and both detailed routes ended
with no violation. From ``build/signoff/VARIANT-eco.log``:

.. code-block:: text

   base round 0: setup hold electrical = -0.4744 0.0547 6
   base round 1: setup hold electrical = -0.0360 0.0955 0
   base round 2: setup hold electrical = -0.0777 0.0975 0
   base round 2: worse than round 1, undone
   narrow round 0: setup hold electrical = -0.4580 0.0591 0
   narrow round 1: GRT-0183, run again with no non-default rule on clknet_0_u_regs.u_ring.bank_clk
   narrow round 1: setup hold electrical = 0.0452 0.0598 0
   narrow: nothing left to repair after round 1

The retry of an ECO round, with the named clock net routed without its rule
and the layer adjustments halved, served narrow round 1 on its first try.
Neither clock-leaf stage found a pin to mend (50.2 ps at narrow). The base
layout ends at -0.036 ns on one path, the forwarding engine's lookup compare:

.. code-block:: text

   -0.0360  u_fwd.capture_who[1]$_DFF_PN0_  ->  u_fwd.match_hit0$_DFF_PN0_
   +0.0207  u_fwd.port[0]$_DFF_PN0_         ->  u_fwd.way_wdata[14]$_SDFF_PN0_

That path was the thinnest of 1.0 (+0.020 ns). The repair compares the three
ports' source addresses, which loads the ``req_src`` wires that the
compare's key mux reads. We take that to be the cause, but it has not been
shown from the path's report yet. The base layout stands in
``signoff/pending``.

Our utilization script on the final databases, now inside both windows:

.. code-block:: text

   ok   base: 50.34% (82172 cells 1573945 um2 with 0 spares 0 um2, SRAMs 1287150 um2, core 5684053 um2), target 50% within 0.5
   ok   narrow: 55.20% (82377 cells 1576538 um2 with 0 spares 0 um2, SRAMs 1287150 um2, core 5187388 um2), target 55% within 0.5

Against r15's 50.53% and 55.31%, the base layout holds 11,037 um2 less cell
area. Part of that is the configuration staging that r16 leaves out, and
part is another placement and repair.

The layout pictures are ``runs/r16_base_routed.png`` and
``runs/r16_narrow_routed.png``.

Not run on r16: the views commit, ``signoff run --record`` and
``--release``, the own scripts other than utilization, and the views check
at a top.
