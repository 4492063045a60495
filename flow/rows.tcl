# ----------------------------------------------------------------------
# rows.tcl : rows cut around the macros
# ----------------------------------------------------------------------

# A row-free strip along each macro keeps its pin edge reachable.
cut_rows -halo_width_x 2.0 -halo_width_y 4.0
