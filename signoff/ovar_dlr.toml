include = "signoff/ovar_dlr.limits.toml"
name = "ovar_dlr-$variant"
design = "design.json"

[vars]
variant = "base"
flow = "build/flow"                # -D flow=FOLDER judges a layout built in another folder

# Both outlines are built from the base variant's netlist.
[files]
synth = "build/flow/base/results/ihp-sg13g2/ovar_dlr/base/1_2_yosys.v"
odb = "$flow/$variant/results/ihp-sg13g2/ovar_dlr/$variant/6_final.odb"
gds = "$flow/$variant/results/ihp-sg13g2/ovar_dlr/$variant/6_final.gds"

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
