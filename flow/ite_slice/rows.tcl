# ---------------------------------------------------------------------------
# rows.tcl : rows cut around the SRAMs with a 10 um keep-out
# ---------------------------------------------------------------------------

# The keep-out leaves room for pin access on the pin edges and for the
# grid's vias elsewhere. A sliver of rows beside a macro is kept only if it
# is wider than one TopMetal1 strap pair (38 um pitch, 2.6 um straps), so
# that both supplies reach its rails. On the 1344.3 um outline the response
# buffer leaves a 28 um sliver at the east edge that no VDD strap crosses,
# and the grid stopped at PDN-0179.
cut_rows -halo_width_x 10.0 -halo_width_y 10.0 -row_min_width 41.0
