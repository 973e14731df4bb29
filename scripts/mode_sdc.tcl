# ---------------------------------------------------------------------------
# mode_sdc.tcl : one mode's constraints as sign-off reads them
# ---------------------------------------------------------------------------

# Run with OpenROAD:
#   SDC_ODB=... SDC_LIBS="..." SDC_SPEF=... SDC_SOURCE=... SDC_MODE=... SDC_OUT=... openroad -no_init -exit scripts/mode_sdc.tcl
# The level's SDC picks its mode from SIGNOFF_MODE and its port reference
# register from the propagated tree, so it is read on the routed database
# with one corner's parasitics, and written back resolved.
read_db $::env(SDC_ODB)
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_spef $::env(SDC_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
read_sdc $::env(SDC_SOURCE)

write_sdc -no_timestamp $::env(SDC_OUT)
