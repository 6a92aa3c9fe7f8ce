include = "signoff/ovar_dlr.limits.toml"
name = "ovar_dlr-$variant"
design = "design.json"

[vars]
variant = "base"

# Both outlines are built from the base variant's netlist.
[files]
synth = "build/flow/base/results/ihp-sg13g2/ovar_dlr/base/1_2_yosys.v"
odb = "build/flow/$variant/results/ihp-sg13g2/ovar_dlr/$variant/6_final.odb"
gds = "build/flow/$variant/results/ihp-sg13g2/ovar_dlr/$variant/6_final.gds"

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
reason = "mailbox response, loaded by the core at the edge that toggles its acknowledge and taken on the synchronized toggle. It has no reset, so it holds until the core answers the next request, through a core reset too"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ring.mbx_write", "u_regs.u_ring.mbx_wdata", "u_regs.u_ring.mbx_addr", "u_regs.u_ring.mbx_target"]
reason = "mailbox request, held by the register side while its request toggle is in flight and taken on the synchronized toggle at most five core_clk periods (37.5 ns) after the toggle's reg_clk edge. A register reset clears it only right after a reg_clk edge, so either a full period (50 ns) after the toggle, when it has been taken, or at the toggle's own edge, when the register side's reset state reaches the core one stage ahead of the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ring.held_timeout", "u_regs.u_ring.held_mac", "u_regs.u_ring.held_interval", "u_regs.u_ring.held_control", "u_regs.u_ring.held_age", "u_regs.u_ring.held_precedence"]
reason = "static configuration, held while the configuration toggle is in flight and taken on the synchronized toggle at most five core_clk periods (37.5 ns) after the toggle's reg_clk edge. A register reset clears it only right after a reg_clk edge, so either a full period (50 ns) after the toggle, when it has been taken, or at the toggle's own edge, when the register side's reset state reaches the core one stage ahead of the toggle"

# HAND-OFF VIEWS
# The committed LEF and Liberty views against those that make views-VARIANT
# has just built from the same layout.
[[rebuilt]]
committed = "views/$variant/ovar_dlr.lef"
built = "build/views/$variant/ovar_dlr.lef"

[[rebuilt]]
committed = "views/$variant/ovar_dlr_*.lib"
built = "build/views/$variant/ovar_dlr_*.lib"
