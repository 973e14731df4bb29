# ---------------------------------------------------------------------------
# macros.tcl : slice SRAMs along the west and east edges
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set tag_state   [get_full_name [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist"]]
set resp_buffer [get_full_name [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"]]

# place_macro refuses quarter turns, so the instance is turned in the
# database and moved until its outline starts at the given corner
proc place_rotated {name orient x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set box [$inst getBBox]
    set origin [$inst getLocation]
    $inst setLocation [expr {[lindex $origin 0] + round($x * $dbu) - [$box xMin]}] \
                      [expr {[lindex $origin 1] + round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# Pin edges face the logic: R90 turns the pin edge east, R270 west. The
# macros are centred in height so that both data-flow ends reach them alike.
# The east macro sits on a whole TopMetal1 strap pitch from the west one, so
# both get the same straps across their supply bands (pdn.tcl).
set tag_state_width  64.36
set tag_state_height 784.48
set tag_state_y [expr {round(($core_ly + $core_uy - $tag_state_height) / 2.0 / 0.42) * 0.42}]
place_rotated $tag_state R90 $core_lx $tag_state_y

set resp_buffer_width  118.78
set resp_buffer_height 416.64
set strap_pitch 38.0
set resp_buffer_x [expr {$core_lx + floor(($core_ux - $resp_buffer_width - $core_lx) / $strap_pitch) * $strap_pitch}]
set resp_buffer_y [expr {round(($core_ly + $core_uy - $resp_buffer_height) / 2.0 / 0.42) * 0.42}]
place_rotated $resp_buffer R270 $resp_buffer_x $resp_buffer_y

# The flow runs its automatic macro placer after this script, and that one
# sizes the macros unrotated and stops. Both macros are placed here, so the
# automatic placer is replaced by a report for this session.
proc rtl_macro_placer {args} {
    puts "rtl_macro_placer: macros placed by macros.tcl"
}
