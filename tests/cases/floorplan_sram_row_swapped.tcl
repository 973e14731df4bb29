# ---------------------------------------------------------------------------
# floorplan_sram_row_swapped.tcl : placed top with two SRAMs swapped
# ---------------------------------------------------------------------------

# Bad input of the floorplan check: the context B and SAS address SRAMs
# trade places, so the row is out of table order
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

set context_b [$block findInst u_core/u_ctx_b/u_macro]
set addresses [$block findInst u_core/u_sas/u_macro]
set context_b_origin [$context_b getLocation]
set addresses_origin [$addresses getLocation]
foreach {inst origin} [list $context_b $addresses_origin $addresses $context_b_origin] {
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$origin
    $inst setPlacementStatus FIRM
}

write_db $::env(CASE_OUT)
