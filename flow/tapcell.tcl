# Rows and macro keep-outs

# The kit needs no tap cells. Rows are removed within the keep-out around
# every SRAM, which leaves the router room at the pin edges.
cut_rows -halo_width_x $::env(CWE_MACRO_HALO) -halo_width_y $::env(CWE_MACRO_HALO)
