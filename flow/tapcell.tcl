# The kit needs no taps, only rows cut around the macros.
cut_rows -halo_width_x $::env(HALO_END) -halo_width_y $::env(HALO_BACK)
