# ---------------------------------------------------------------------------
# spines.tcl : TopMetal1 straps through slice channels and notch column
# ---------------------------------------------------------------------------
# pdngen cuts the TopMetal1 pattern at the slices' halos, and in a channel
# too narrow for the pattern it builds no strap beside the slices. The south
# strip then reached VDD through one Metal1 rail in the domain channel, and
# the column between the attribute SRAM and the notch through a rail below
# the SRAM row (run r37: VDD 1.29% along the strip, that rail at 92.8% of its
# current limit). Each channel gets a 4 um strap of each net it lacks, from
# the strip's TopMetal2 strap to the first one above the slices; the column
# gets a VDD strap joined to the TopMetal2 straps that stop short of it. The
# vias are pdngen's own, so the straps are as wide as the pattern's.

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]
set ::spine_tm1 [$tech findLayer TopMetal1]
set ::spine_tm2 [$tech findLayer TopMetal2]
set ::spine_m1  [$tech findLayer Metal1]
set ::spine_w   [expr {round(4.0 * $dbu)}]
set ::spine_gap [expr {round(2.0 * $dbu)}]

proc block_via {name} {
    set via [[ord::get_db_block] findVia $name]
    if {$via eq "NULL"} {
        error "spines.tcl: pdngen built no via $name"
    }
    return $via
}
set ::spine_top_via [block_via via6_7_4000_10000_5_2_1960_1960]
set ::spine_stack [lmap name {
    via1_2_4000_440_1_10_410_410 via2_3_4000_440_1_10_410_410 via3_4_4000_440_1_10_410_410
    via4_5_4000_440_1_10_410_410 via5_6_4000_440_1_4_840_840
} {block_via $name}]

# Wire boxes of one net, or of every supply net, on a layer
proc supply_boxes {layer {net_name ""}} {
    set boxes {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] || ($net_name ne "" && [$net getName] ne $net_name)} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}

# First x from lx where a strap from ly to uy keeps its gap to every
# TopMetal1 shape, or "" where none fits before ux
proc free_x {lx ux ly uy} {
    set shapes [supply_boxes $::spine_tm1]
    for {set x $lx} {$x + $::spine_w <= $ux} {incr x 10} {
        set clear 1
        foreach shape $shapes {
            lassign $shape sx0 sy0 sx1 sy1
            if {$sx0 < $x + $::spine_w + $::spine_gap && $sx1 > $x - $::spine_gap && $sy0 < $uy && $sy1 > $ly} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return $x
        }
    }
    return ""
}

# A strap of the net from ly to uy, with a via to each TopMetal2 strap of
# the net that crosses it whole, and where rails is set a via stack to each
# Metal1 rail of the net under it. Returns the count of TopMetal2 vias.
proc add_spine {net_name x ly uy rails} {
    set net   [[ord::get_db_block] findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set xc    [expr {$x + $::spine_w / 2}]
    odb::dbSBox_create $swire $::spine_tm1 $x $ly [expr {$x + $::spine_w}] $uy STRIPE
    set vias 0
    foreach box [supply_boxes $::spine_tm2 $net_name] {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x && $bx1 >= $x + $::spine_w && $by0 >= $ly && $by1 <= $uy} {
            odb::dbSBox_create $swire $::spine_top_via $xc [expr {($by0 + $by1) / 2}] STRIPE
            incr vias
        }
    }
    if {$rails} {
        foreach box [supply_boxes $::spine_m1 $net_name] {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $x && $bx1 >= $x + $::spine_w && $by0 >= $ly && $by1 <= $uy} {
                foreach via $::spine_stack {
                    odb::dbSBox_create $swire $via $xc [expr {($by0 + $by1) / 2}] FOLLOWPIN
                }
            }
        }
    }
    puts [format "spines.tcl: %s strap at x = %.2f from y = %.2f to %.2f, %d TopMetal2 vias" $net_name \
        [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
        [expr {$ly / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
        [expr {$uy / double([[ord::get_db_block] getDbUnitsPerMicron])}] $vias]
    if {$vias < 2} {
        error "spines.tcl: $net_name strap at x = $x joins fewer than two TopMetal2 straps"
    }
}

# ---------------------------------------------------------------------------
# Slice channels
# ---------------------------------------------------------------------------

set slice_boxes [lsort -integer -index 0 [lmap cell [get_cells -hierarchical -filter "ref_name == ite_slice"] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set halo [expr {round(2.0 * $dbu)}]
for {set i 1} {$i < [llength $slice_boxes]} {incr i} {
    lassign [lindex $slice_boxes [expr {$i - 1}]] - slice_ly west_ux slice_uy
    set lx [expr {$west_ux + $halo}]
    set ux [expr {[lindex $slice_boxes $i 0] - $halo}]
    foreach net_name {VDD VSS} {
        # From the south strip's strap to the first one above the slices
        set ly ""
        set uy ""
        foreach box [supply_boxes $::spine_tm2 $net_name] {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 > $lx || $bx1 < $ux} continue
            if {$by1 <= $slice_ly && ($ly eq "" || $by0 < $ly)} {
                set ly $by0
                set strip_uy $by1
            }
            if {$by0 >= $slice_uy && ($uy eq "" || $by1 < $uy)} {
                set uy $by1
                set upper_ly $by0
            }
        }
        if {$ly eq "" || $uy eq ""} {
            error "spines.tcl: no $net_name TopMetal2 strap across the channel at x = [expr {$lx / double($dbu)}]"
        }

        # A strap of the net already joins both
        set through 0
        foreach box [supply_boxes $::spine_tm1 $net_name] {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 >= $lx && $bx1 <= $ux && $by0 <= $strip_uy && $by1 >= $upper_ly} {
                set through 1
            }
        }
        if {$through} continue
        set x [free_x [expr {$lx + round(1.5 * $dbu)}] [expr {$ux - round(1.5 * $dbu)}] $ly $uy]
        if {$x eq ""} {
            error "spines.tcl: no room for a $net_name strap in the channel at x = [expr {$lx / double($dbu)}]"
        }
        add_spine $net_name $x $ly $uy 0
    }
}

# ---------------------------------------------------------------------------
# Notch column
# ---------------------------------------------------------------------------

# The VDD straps of TopMetal2 west of the column end at the last pattern
# strap. They are drawn on to the new strap, which also takes the rails.
set sram_ux 0
set sram_ly ""
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set sram_ux [expr {max($sram_ux, [$box xMax])}]
    set sram_ly [expr {$sram_ly eq "" ? [$box yMin] : min($sram_ly, [$box yMin])}]
}
set column_ux 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $sram_ly - 20 * $dbu && [$box yMax] <= $sram_ly} {
        set column_ux [expr {max($column_ux, [$box xMax])}]
    }
}
set slice_uy [lindex $slice_boxes 0 3]
set ly ""
set uy ""
set reach [expr {round(100.0 * $dbu)}]
set x [free_x [expr {$sram_ux + $halo + round(1.5 * $dbu)}] $column_ux [expr {$slice_uy + $halo}] [expr {$sram_ly + 30 * $dbu}]]
if {$x eq ""} {
    error "spines.tcl: no room for a VDD strap east of the SRAM row"
}
set swire [lindex [[$block findNet VDD] getSWires] 0]
set drawn 0
foreach box [supply_boxes $::spine_tm2 VDD] {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $slice_uy || $by1 > $sram_ly + 30 * $dbu || $bx0 > $x} continue
    if {$bx1 < $x + $::spine_w} {
        if {$bx1 < $x - $reach} continue
        odb::dbSBox_create $swire $::spine_tm2 $bx1 $by0 [expr {$x + $::spine_w}] $by1 STRIPE
        incr drawn
    }
    if {$ly eq "" || $by0 < $ly} {
        set ly $by0
    }
    if {$uy eq "" || $by1 > $uy} {
        set uy $by1
    }
}
puts "spines.tcl: $drawn VDD TopMetal2 straps drawn on to the notch column"
add_spine VDD $x $ly $uy 1
