# ---------------------------------------------------------------------------
# rows.tcl : rows cut around slices and SRAMs
# ---------------------------------------------------------------------------

# A 12.5 um keep-out closes the 25 um channels to cells, so they carry
# wires only, and leaves room for pin access along the macros' edges
cut_rows -halo_width_x 12.5 -halo_width_y 5.0 -row_min_width 10.0
