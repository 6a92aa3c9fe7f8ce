Run r11: flow parasitics against sign-off extraction
====================================================

In r10 the global route read setup at the slow corner as +0.07 ns (base) and
-0.15 ns (narrow), while sign-off's extraction of the same layouts read
-0.659 and -1.826 ns before the ECO. The flow estimates with the platform's
layer values, which were fitted to other designs. We fitted layer and via
values to sign-off's OpenRCX extraction of r10 and wrote them to
``flow/setrc.tcl``. The fit and comparison are ``scripts/rc_fit.py`` with the
OpenROAD helpers ``scripts/rc_lengths.tcl``, ``rc_paths.tcl`` and
``rc_grt.tcl``. Scratch files are in ``build/rcfit``.

Inputs
------

- Per-net routed length per layer and via count per cut, from a DEF written
  from the routed database, and pin half-perimeter (HPWL) per net.
- Per-net total capacitance (ground and coupling, as the SPEF's ``*D_NET``
  total counts it) and the sum of ``*RES`` values.
- Sign-off scales the extracted capacitance through ``*C_UNIT`` (1.12 pF at
  the slow corner, 0.88 pF at the fast corner) and leaves resistance at its
  nominal value at every corner, so the fitted resistances are the same at
  both corners.

The SPEF files in sign-off's base and narrow folders are byte-identical to
those of the full runs after the ECO, while ``layout/final.odb`` beside them
is the layout before the ECO. The fit therefore pairs the full runs' layouts
(after the ECO) with their SPEF. For the path comparison, the layouts before
the ECO were extracted again with the kit's rules and sign-off's cut
resistances. The same procedure on the base layout after the ECO reproduces
sign-off's SPEF exactly, apart from the date line, and on the layout before
the ECO it reproduces sign-off's slack for all of the 20 worst endpoints
(-0.6586 ns at the worst).

Fitted values
-------------

Least squares over 76,775 routed signal nets, base outline after the ECO
(r10). Clock nets (3,709, mostly with the tree's non-default spacing) are left
out of the layer fit. Metal1 carries no routing.

=========  ===============  ================  ================  ================  ================
layer      R fit (ohm/um)   R platform        C fit slow        C fit fast        C platform
                                              (fF/um)           (fF/um)           (fF/um)
=========  ===============  ================  ================  ================  ================
Metal2     0.438            2.535             0.170             0.134             0.169
Metal3     0.440            1.543             0.171             0.134             0.183
Metal4     0.433            0.631             0.159             0.125             0.166
Metal5     0.440            0.684             0.184             0.145             0.086
Via1..4    20.06 to 20.08   2.0
           ohm per via      ohm per via
=========  ===============  ================  ================  ================  ================

The platform gives Metal2 and Metal3 three to six times the extracted
resistance, vias a tenth of it, and Metal5 less than half the extracted
capacitance. The narrow outline after the ECO gives the same resistances
within 0.5% and slow-corner capacitances within 4% (Metal5 0.191 fF/um).

Fit quality, base:

- Resistance: R2 1.0000, median error per net 0.1%. Wire and via resistance
  add up exactly because the rules and cut values are fixed per layer.
- Capacitance: R2 0.952, median error per net 15%, rms 22%. The fitted sum is
  3.2% below the extracted total, because via and pin-access metal and the
  varying coupling are not carried by length.

For the placement estimate (``set_wire_rc``) we fitted whole-net values
against pin HPWL rather than routed length, because HPWL is what placement
knows, so the values carry the routing detour (routed length is 1.14 times
HPWL for signal nets, 1.23 times for clock nets).

================  ==================  ==================  ==================
wire RC           R (ohm/um)          C slow (fF/um)      C fast (fF/um)
================  ==================  ==================  ==================
signal, fitted    1.307               0.191 (R2 0.87)     0.150
signal, platform  2.073               0.173               0.173
clock, fitted     2.140               0.181 (R2 0.86)     0.143
clock, platform   2.486               0.145               0.145
================  ==================  ==================  ==================

Net resistance is mostly vias (about 160 ohm per net at 20 ohm each), so a
per-length resistance explains it poorly (R2 0.06 against HPWL). It is given
for completeness.

Worst paths
-----------

The 20 worst setup endpoints of sign-off's base run before the ECO (func,
slow) were traced on that layout and every net compared with the global-route
estimate of ``5_1_grt.odb``, which holds the same net names, so all 347 net stages (149 distinct
nets) matched. The stored guides allow ``estimate_parasitics -global_routing``
directly after ``read_db`` (``grt::have_routes`` is true). Sums over each
path's nets, slow corner:

===============================  =======  ====  ======  ======  ======  =====  =====  =====  =====  =====  =====
endpoint                         slack    nets  route   guide   HPWL    C      C      C      R      R      R
                                 (ns)           (um)    (um)    (um)    SPEF   old    new    SPEF   old    new
                                                                        (fF)   (fF)   (fF)   (ohm)  (ohm)  (ohm)
===============================  =======  ====  ======  ======  ======  =====  =====  =====  =====  =====  =====
u_ring0.u_egress.tx_data[15]     -0.6586  18    3182    3694    1991    592    494    587    4915   4679   6081
u_ring0.u_egress.skid_word[15]   -0.3723  16    3114    3586    1923    582    478    571    4684   4489   5800
u_fwd.way_wdata[5]               -0.3631  17    2481    3082    2245    537    393    483    5340   4225   6258
u_fwd.match_hit1                 -0.3606  16    2364    2837    2025    525    380    447    4414   3602   5354
u_fwd.match_hit0                 -0.2008  16    2661    3118    2297    530    449    488    4563   4467   5343
u_ring0.u_egress.tx_data[16]     -0.1686  18    3198    3694    2052    603    468    591    5002   4561   6102
u_ring0.u_egress.tx_data[14]     -0.1647  19    3006    3550    1976    569    482    554    5119   4669   6285
_229939_                         -0.0176  17    3996    4622    1656    773    660    731    5793   6318   6959
u_ring0.u_egress.tx_data[19]     -0.0135  18    2883    3362    1882    571    467    536    4382   4487   5477
u_ibuf.front_len[73]             -0.0071  19    2821    3240    1270    541    511    509    4757   5073   5606
_229927_                         -0.0058  17    4010    4658    1673    775    663    734    5919   6347   7089
_229936_                         -0.0044  17    4004    4637    1667    775    661    732    5876   6325   7042
_229925_                         -0.0025  17    4002    4637    1664    775    661    732    5875   6339   6963
_229937_                         +0.0019  17    4004    4651    1665    775    661    732    5836   6333   7003
_229880_                         +0.0039  17    3992    4644    1712    775    659    729    5651   6257   6853
_229926_                         +0.0078  17    3999    4666    1658    774    665    735    5874   6378   7051
_229938_                         +0.0092  17    4002    4622    1664    774    660    730    5795   6314   6959
u_ibuf.front_len[42]             +0.0110  18    2746    3161    1203    527    508    499    4481   4967   5321
u_ibuf.queue_data[7]             +0.0121  19    5017    5666    2041    950    850    909    6746   8190   7720
_229934_                         +0.0145  17    3994    4622    1655    773    659    730    5832   6305   6998
===============================  =======  ====  ======  ======  ======  =====  =====  =====  =====  =====  =====

Where the estimates part from the extraction:

- Layer capacitance. The platform estimate is 4% to 28% low on every path,
  most of it on long Metal5 nets. On the worst path, ``_069918_`` (879 um
  routed, 214 um HPWL) reads 94 fF against 166 fF extracted, and 159 fF with
  the fitted values. The fitted estimate is 1% to 15% below the
  extraction.
- Detours. Routed length is 1.1 to 2.5 times HPWL on these paths, so the
  detours at the SRAM columns are real, but the global route already has them
  (guides are 13% to 24% longer than the routed wires). The guides count
  whole gcells (7.2 um steps), so on short nets they overshoot.
- Vias and pin access. The fitted estimate is 14% to 24% high on path
  resistance. The estimator places more vias than the router on short nets
  (about 80 ohm against 41 ohm on a two-pin net in one gcell), and at 20 ohm a
  via that was free with the platform's 2 ohm now counts.

Slack at global route
---------------------

``5_1_grt.odb`` and ``5_1_grt.sdc`` of r10 (before the ECO), loaded as the
flow's load step does (corners slow and fast, the flow's Liberty), then
``estimate_parasitics -global_routing``, ``report_worst_slack -max`` and
``report_tns -max``. The worst slack is at the slow corner in every case.

=======  =====================  =====================  ========================
outline  platform values         fitted values          sign-off before the ECO
=======  =====================  =====================  ========================
base     +0.074 ns, TNS 0       -0.814 ns, TNS -37.5   -0.659 ns
narrow   -0.151 ns, TNS -0.15   -1.162 ns, TNS -96.9   -1.826 ns
=======  =====================  =====================  ========================

With the fitted values the global route reads base 0.16 ns worse than
sign-off and narrow 0.66 ns better, where the platform values were 0.73 and
1.68 ns better. The high path resistance above is the likely cause at base,
but this was not measured. The remaining narrow gap was
not traced net by net. Note that ``5_1_grt.sdc`` is the flow's constraint set
and not the functional one that sign-off reads alone.

Using the values
----------------

The flow's load step sources ``LAYER_PARASITICS_FILE`` when it is set, after
``read_liberty.tcl`` has defined the corners slow and fast, so the per-corner
values (``-corner slow`` and ``-corner fast``) are accepted there.
``SET_RC_TCL`` is listed among the flow's variables but is read by no script.
``flow/setrc.tcl`` takes effect only once the configuration sets
``LAYER_PARASITICS_FILE`` to it. That change is not made here. Note that the
flow's detailed placement step sources the platform file again after loading,
and that ``flow/timing_report.tcl`` and ``scripts/clock_tree.tcl`` source the
platform file in sessions without corners, where ``-corner`` would fail.

Checks and gaps
---------------

- ``rc_fit.py`` exits 1 on a missing or empty input and on any SPEF line it
  does not parse. Seen failing on a missing SPEF, on sign-off's slow SPEF cut
  at 50 MB (``ends inside net _101437_``) and on one with a foreign line
  (``damaged_slow.spef:200001: unparsed SPEF line: *RES_EXTRA 1 2 3``).
- The flow was not run with the new values. Repair, placement and the tree
  will change once it is, so the slack above holds for the r10 global route
  only.
- The fast-corner fit only rescales capacitance by sign-off's 0.88 factor, so
  it adds no information of its own. Resistance is not raised with temperature
  at the slow corner by sign-off either.
- The narrow outline was checked for the fitted values only, not for its own
  worst paths.
