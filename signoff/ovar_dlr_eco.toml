include = "signoff/ovar_dlr.limits.toml"
name = "ovar_dlr_eco-$variant"
design = "build/eco/design.json"

[vars]
variant = "base"

# RELEASE 1.1
# The patched RTL is synthesized once for both revisions. The layout is the
# ECO on a copy of the revision's 1.0 final database, in flow folders of its
# own, so 1.0's netlist and databases stay untouched.
[files]
synth = "build/flow/eco_base/results/ihp-sg13g2/ovar_dlr/base/1_2_yosys.v"
odb = "build/flow/eco_$variant/results/ihp-sg13g2/ovar_dlr/$variant/6_final.odb"
gds = "build/flow/eco_$variant/results/ihp-sg13g2/ovar_dlr/$variant/6_final.gds"

# FROZEN LAYOUT
# Placement and clock tree are compared with the revision's untouched 1.0
# final database. The new flops and their clock leaf are the only additions
# to the tree. No start cell is moved, resized or removed.
[frozen]
start = "build/flow/$variant/results/ihp-sg13g2/ovar_dlr/$variant/6_final.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = ["u_regs.u_ring.held_precedence*", "u_regs.u_core.cfg_precedence*", "precedence_*"]
reason = "the 16 new registers of the precedence register and the clock leaf buffer that the ECO adds for them (named precedence_*) are the change itself"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300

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
# The committed 1.1 views against those that make views-eco-VARIANT has just
# built from the same layout.
[[rebuilt]]
committed = "views/1.1/$variant/ovar_dlr.lef"
built = "build/views/eco_$variant/ovar_dlr.lef"

[[rebuilt]]
committed = "views/1.1/$variant/ovar_dlr_*.lib"
built = "build/views/eco_$variant/ovar_dlr_*.lib"
