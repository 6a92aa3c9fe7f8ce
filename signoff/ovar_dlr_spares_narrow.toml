include = ["signoff/ovar_dlr.limits.toml", "signoff/ovar_dlr_spares.shared.toml"]
name = "ovar_dlr_spares-narrow"

[vars]
variant = "narrow"

# 1484 spare cells placed by the area rule, and up to 50 diodes from their route
[[goal]]
figure = "cells_added"
max = 1534
