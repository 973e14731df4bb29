# ---------------------------------------------------------------------------
# rows.tcl : rows cut around the SRAMs with a 10 um keep-out
# ---------------------------------------------------------------------------

# The keep-out leaves room for pin access on the pin edges and for the
# grid's vias elsewhere; slivers narrower than 20 um beside a macro are
# dropped, since no strap reaches them
cut_rows -halo_width_x 10.0 -halo_width_y 10.0 -row_min_width 20.0
