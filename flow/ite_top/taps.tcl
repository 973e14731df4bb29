# ---------------------------------------------------------------------------
# taps.tcl : TopMetal2 supply taps of VDD, VDD_SW and VSS
# ---------------------------------------------------------------------------

# The channel straps and the bridges between the grids go first, so that
# every tap lands on a joined net
source [file join [file dirname [info script]] spines.tcl]
source [file join [file dirname [info script]] joins.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set slices {}
foreach cell [get_cells -hierarchical -filter "ref_name == ite_slice"] {
    regexp {([0-9])[^0-9]*$} [get_full_name $cell] -> index
    lappend slices [list $index [sta::sta_to_db_inst $cell]]
}
set slices [lsort -integer -index 0 $slices]
set first [[lindex $slices 2 1] getBBox]
set last  [[lindex $slices 3 1] getBBox]

# Five TopMetal2 taps a rail, 20 um long on a strap of the net, with a VSS
# tap on the nearest VSS strap beside each. VDD_SW taps spread evenly over
# slices 2 and 3. Slices 0 and 1 keep a VDD tap each over their middle,
# since their straps join the top's grid only at their edges. The other
# three VDD taps serve the bus strip at each end and the SRAM row: with
# three taps in the west arm alone, run r28's top dropped 1.40% on VDD in
# the bus strip over slice 3 (16.8 mV), and with these positions the same
# routed top and workload dropped 0.90% in a trial of OpenROAD's
# analyze_power_grid.
# The strap of the net nearest to a point; a tap then slides along it to
# stay 10 um inside the strap's ends, which stop short of the slice edges
proc strap_near {net_name x y} {
    set best ""
    set best_distance 1e12
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
            set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
            set distance [expr {$dx + $dy}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $box
            }
        }
    }
    return $best
}

proc add_tap {net_name x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [strap_near $net_name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    if {$box eq ""} {
        error "taps.tcl: no TopMetal2 strap of $net_name near ($x, $y)"
    }
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set bpin  [odb::dbBPin_create $bterm]
    set half  [expr {round(10.0 * $dbu)}]
    set xc    [expr {min(max(round($x * $dbu), [$box xMin] + $half), [$box xMax] - $half)}]
    odb::dbBox_create $bpin [[$block getTech] findLayer TopMetal2] \
        [expr {$xc - $half}] [$box yMin] [expr {$xc + $half}] [$box yMax]
    $bpin setPlacementStatus FIRM
}

set die_w [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_h [expr {[[$block getDieArea] yMax] / double($dbu)}]
set slice_box [[lindex $slices 0 1] getBBox]
set slice_mid [expr {([$slice_box yMin] + [$slice_box yMax]) / 2.0 / $dbu}]

set bus_mid   [expr {([$slice_box yMax] / double($dbu) + 0.55 * $die_h) / 2.0}]

set always_on [list \
    [list [expr {[[[lindex $slices 0 1] getBBox] xMin] / double($dbu) + 300.0}] $slice_mid] \
    [list [expr {[[[lindex $slices 1 1] getBBox] xMin] / double($dbu) + 600.0}] $slice_mid] \
    [list [expr {0.25 * $die_w}] $bus_mid] \
    [list [expr {0.35 * $die_w}] [expr {0.92 * $die_h}]] \
    [list [expr {0.80 * $die_w}] $bus_mid]]
set sw_lx [expr {[$first xMin] / double($dbu)}]
set sw_ux [expr {[$last xMax] / double($dbu)}]
set switched_taps {}
for {set i 0} {$i < 5} {incr i} {
    set x [expr {$sw_lx + ($i + 0.5) * ($sw_ux - $sw_lx) / 5.0}]
    lappend switched_taps [list $x $slice_mid]
}

foreach point $always_on {
    add_tap VDD {*}$point
    add_tap VSS {*}$point
}
foreach point $switched_taps {
    add_tap VDD_SW {*}$point
    add_tap VSS {*}$point
}
