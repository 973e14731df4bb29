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

# Two facing pairs at the north edge of the west arm, west of the central
# logic: context A and B, then SAS addresses and attributes nearest to it.
# Each macro stands turned so that its pin edge runs north-south, R90 (pins
# east) on the west side of a pair and R270 (pins west) on the east side,
# and both pin edges face a 140 um channel that opens south to the logic.
# Stacked unturned in the middle of the arm (run r10), the SRAMs split the
# arm's logic, and 9,190 grid cells overflowed where no track was free.
# Here global routing left 2,993 overflows, most over the east macro of
# each pair, where the channel's nets leave eastward (run r13). Channels of
# 240 um open at both ends failed legalization east of the pairs (run r14).
set sram_w        118.78
set sram_h        784.48
set pin_channel   140.0
set pair_gap      200.0
set central_width 900.0

set srams [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] {
    regexp {u_(ctx_a|ctx_b|sas|attr)/} [get_full_name $cell] -> table
    dict set srams $table [sta::sta_to_db_inst $cell]
}

set core_uy [expr {[$core yMax] / double($dbu)}]
set sram_y  [expr {floor(($core_uy - $sram_h) / 0.42) * 0.42}]
set pair_x  [expr {0.6 * $die_w - 10.0 - $central_width}]

foreach {west east} {sas attr ctx_a ctx_b} {
    set pair_x [expr {floor(($pair_x - 2 * $sram_w - $pin_channel) / 0.48) * 0.48}]
    place_fixed [dict get $srams $west] R90  $pair_x $sram_y
    place_fixed [dict get $srams $east] R270 [expr {$pair_x + $sram_w + $pin_channel}] $sram_y
    set pair_x [expr {$pair_x - $pair_gap}]
}

# The flow runs its automatic macro placer after this script; every macro
# is placed here, so that placer is replaced by a report for this session.
proc rtl_macro_placer {args} {
    puts "rtl_macro_placer: macros placed by macros.tcl"
}
