# ---------------------------------------------------------------------------
# macros.tcl : slices along the south edge, SRAM pairs in the west arm
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set die_w   [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_h   [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc place_fixed {inst orient x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set box [$inst getBBox]
    set origin [$inst getLocation]
    $inst setLocation [expr {[lindex $origin 0] + round($x * $dbu) - [$box xMin]}] \
                      [expr {[lindex $origin 1] + round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------

# Slices stand in phy order from the west, above the 40 um south strip that
# holds the phy port buffers and the clamps of phys 4 to 7. Channels are
# 25 um inside a domain and 60 um at the domain boundary (slices 1 and 2).
set south_strip    40.0
set channel        25.0
set domain_channel 60.0
set west_margin    10.0

set slices {}
foreach cell [get_cells -hierarchical -filter "ref_name == ite_slice"] {
    regexp {([0-9])[^0-9]*$} [get_full_name $cell] -> index
    lappend slices [list $index [sta::sta_to_db_inst $cell]]
}
set slices [lsort -integer -index 0 $slices]

set slice_master [[lindex $slices 0 1] getMaster]
set slice_w [expr {[$slice_master getWidth] / double($dbu)}]
set slice_h [expr {[$slice_master getHeight] / double($dbu)}]

set x [expr {$core_lx + $west_margin}]
set y [expr {$core_ly + $south_strip}]
foreach slice $slices {
    lassign $slice index inst
    place_fixed $inst R0 $x $y
    set x [expr {$x + $slice_w + ($index == 1 ? $domain_channel : $channel)}]
}

# ---------------------------------------------------------------------------
# Top SRAMs
# ---------------------------------------------------------------------------

# Two facing pairs west of the central logic, which sits at the southeast
# corner of the west arm. In a pair the lower macro is mirrored so that both
# pin edges face a 40 um channel; the pairs stand back to back.
set sram_w        784.48
set sram_h        118.78
set pin_channel   40.0
set pair_gap      20.0
set arm_y         [expr {0.55 * $die_h}]
set central_width 1000.0

set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] {
    lappend srams [list [get_full_name $cell] [sta::sta_to_db_inst $cell]]
}
set srams [lsort -index 0 $srams]

set sram_x [expr {floor((0.6 * $die_w - 10.0 - $central_width - $sram_w) / 0.48) * 0.48}]
set sram_y [expr {ceil(($arm_y + 30.0) / 0.42) * 0.42}]
foreach {lower upper} $srams {
    place_fixed [lindex $lower 1] MX $sram_x $sram_y
    place_fixed [lindex $upper 1] R0 $sram_x [expr {$sram_y + $sram_h + $pin_channel}]
    set sram_y [expr {$sram_y + 2 * $sram_h + $pin_channel + $pair_gap}]
}

# The flow runs its automatic macro placer after this script; every macro
# is placed here, so that placer is replaced by a report for this session.
proc rtl_macro_placer {args} {
    puts "rtl_macro_placer: macros placed by macros.tcl"
}
