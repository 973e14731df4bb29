# ---------------------------------------------------------------------------
# macros.tcl : slices along the south edge, SRAM row in the west arm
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

# One row along the north edge of the west arm, unturned (R0), so that the
# pin edge faces south into the logic and no macro wall stands across the
# arm. From the west: context B, SAS addresses, context A, then attributes
# nearest to the central logic. Context A's read registers start the
# completion unit's frees into the allocator; from the row's west end they
# began 235 of the 269 failing paths at global route (run r60), while paths
# from the SAS and context B registers kept 3.3 ns or more. Turned pairs standing 784 um tall across
# the arm's upper band left global routing with 9,768 overflows, 3,165 of
# the overflowing cells without a free track, since horizontal wires could
# pass them only on Metal5, which the SRAM grid also takes (run r27).
# Stacked unturned in the middle of the arm, they split the arm's logic
# (run r10). The arm's width less the four macros is shared out as five equal gaps, at
# both ends and between the macros.
set sram_order {ctx_b sas ctx_a attr}
set site_w     0.48
set row_h      3.78

set srams [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] {
    regexp {u_(ctx_a|ctx_b|sas|attr)/} [get_full_name $cell] -> table
    dict set srams $table [sta::sta_to_db_inst $cell]
}

set sram_master [[dict get $srams ctx_a] getMaster]
set sram_w  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_h  [expr {[$sram_master getHeight] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set arm_ux  [expr {0.6 * $die_w - 10.0}]
set gap     [expr {($arm_ux - $core_lx - [llength $sram_order] * $sram_w) / ([llength $sram_order] + 1)}]
set sram_y  [expr {$core_ly + floor(($core_uy - $sram_h - $core_ly) / $row_h) * $row_h}]

set x [expr {$core_lx + $gap}]
foreach table $sram_order {
    set x [expr {floor($x / $site_w) * $site_w}]
    place_fixed [dict get $srams $table] R0 $x $sram_y
    puts [format "macros.tcl: %-6s R0 at (%.2f %.2f), gap %.2f" $table $x $sram_y $gap]
    set x [expr {$x + $sram_w + $gap}]
}

# The flow runs its automatic macro placer after this script; every macro
# is placed here, so that placer is replaced by a report for this session.
proc rtl_macro_placer {args} {
    puts "rtl_macro_placer: macros placed by macros.tcl"
}
