include = "signoff/ovar_dlr.toml"

# KEPT EDGES
# The narrow revision starts from the base's final layout and keeps its west,
# east and south pins. The register ring's pins stand on the north edge, which
# moves down by the north band.
[frozen]
start = "build/flow/base/results/ihp-sg13g2/ovar_dlr/base/6_final.odb"
keep = ["pins"]
except = ["reg_clk", "reg_rst_n", "reg_in_valid", "reg_in_data*", "reg_out_valid", "reg_out_data*"]
reason = "the north edge of the narrow revision lies one north band below the base's, so its pins keep order and spacing and move down with it"
