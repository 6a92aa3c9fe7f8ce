design = "build/eco/design.json"

# RELEASE 1.2
# The function is 1.1's, so the 1.1 synthesis serves. The layout is the
# spare-cell ECO on a copy of the revision's 1.1 final database, in flow
# folders of its own, so 1.1's databases stay untouched.
[files]
synth = "build/flow/eco_base/results/ihp-sg13g2/ovar_dlr/base/1_2_yosys.v"
odb = "build/flow/spares_$variant/results/ihp-sg13g2/ovar_dlr/$variant/6_final.odb"
gds = "build/flow/spares_$variant/results/ihp-sg13g2/ovar_dlr/$variant/6_final.gds"

# FROZEN LAYOUT
# Everything of the revision's untouched 1.1 final database is kept but the
# spare cells. The antenna diodes that the route adds need no entry, since
# the netlist comparison passes them over.
[frozen]
start = "build/flow/eco_$variant/results/ihp-sg13g2/ovar_dlr/$variant/6_final.odb"
keep = ["ports", "pins", "outline", "placement", "logic", "netlist", "clock_tree"]
except = ["spare_*"]
reason = "spare_* are the spare cells, their ties and their clock leaves, which are the change itself"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the reset pins drive the clear pins directly while the tester holds them"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.ack_toggle", "u_regs.u_core.core_alive", "u_regs.u_ring.cfg_toggle", "u_regs.u_ring.req_toggle"]
reason = "mailbox request and acknowledge toggles, configuration toggle and the core's reset state, each into a sync_2ff"

[[crossing]]
scheme = "reset"
from = ["u_regs.u_ring.reg_alive"]
reason = "the register side's reset state, which the core takes through a sync_2ff and treats as the other side being in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.rsp_rdata", "u_regs.u_core.rsp_error"]
reason = "mailbox response, held by the core from before its acknowledge toggle until the next request, and taken on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ring.mbx_write", "u_regs.u_ring.mbx_wdata", "u_regs.u_ring.mbx_addr", "u_regs.u_ring.mbx_target"]
reason = "mailbox request, held by the register side while its request toggle is in flight, and taken on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ring.held_timeout", "u_regs.u_ring.held_mac", "u_regs.u_ring.held_interval", "u_regs.u_ring.held_control", "u_regs.u_ring.held_age", "u_regs.u_ring.held_precedence"]
reason = "static configuration, held while the configuration toggle is in flight and taken on the synchronized toggle"

# HAND-OFF VIEWS
# The committed 1.2 views against those that make views-VARIANT with
# FLOW_PREFIX=spares_ has just built from the same layout.
[[rebuilt]]
committed = "views/1.2/$variant/ovar_dlr.lef"
built = "build/views/spares_$variant/ovar_dlr.lef"

[[rebuilt]]
committed = "views/1.2/$variant/ovar_dlr_*.lib"
built = "build/views/spares_$variant/ovar_dlr_*.lib"

# The spare table that the integration notes cite, against the one that
# spares/table.tcl has just written from the same layout.
[[rebuilt]]
committed = "views/1.2/$variant/spares.csv"
built = "build/spares/$variant/spares.csv"
