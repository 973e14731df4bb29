# ---------------------------------------------------------------------------
# joins.tcl : TopMetal2 bridges between the grids of one net
# ---------------------------------------------------------------------------

# pdngen builds the straps over slices 2 and 3 in their own macro grids and
# trims every strap back to its last via, so VSS over those slices stands
# apart from the always-on VSS, and the VDD_SW straps of slice 2 apart from
# those of slice 3. A strap is bridged to the next strap of its net in the
# same row (overlapping in height) when the gap is at most 200 um and no
# other TopMetal2 shape lies within 5 um of the bridge.
proc strap_rows {block layer} {
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                lappend straps [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $swire]
            }
        }
    }
    return $straps
}

proc join_straps {net_name max_gap clearance} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[$block getTech] findLayer TopMetal2]
    set straps [strap_rows $block $layer]
    set own {}
    foreach strap $straps {
        if {[lindex $strap 0] eq $net_name && [lindex $strap 3] - [lindex $strap 1] > [lindex $strap 4] - [lindex $strap 2]} {
            lappend own $strap
        }
    }
    set own [lsort -integer -index 1 $own]

    set bridges 0
    foreach west $own {
        lassign $west name west_lx west_ly west_ux west_uy swire
        set best ""
        foreach east $own {
            lassign $east - east_lx east_ly east_ux east_uy
            set gap [expr {$east_lx - $west_ux}]
            if {$gap <= 0 || $gap > $max_gap * $dbu} continue
            if {min($west_uy, $east_uy) - max($west_ly, $east_ly) < ($west_uy - $west_ly) / 2} continue
            if {$best eq "" || $east_lx < [lindex $best 1]} {
                set best $east
            }
        }
        if {$best eq ""} continue

        # The bridge spans the rows' common height
        set lx $west_ux
        set ux [lindex $best 1]
        set ly [expr {max($west_ly, [lindex $best 2])}]
        set uy [expr {min($west_uy, [lindex $best 4])}]
        set margin [expr {round($clearance * $dbu)}]
        set blocked 0
        foreach other $straps {
            lassign $other other_name other_lx other_ly other_ux other_uy
            if {$other_name eq $net_name} continue
            if {$other_lx < $ux + $margin && $other_ux > $lx - $margin && $other_ly < $uy + $margin && $other_uy > $ly - $margin} {
                set blocked 1
                break
            }
        }
        if {$blocked} {
            puts "joins.tcl: $net_name gap at ([expr {$lx / double($dbu)}], [expr {$ly / double($dbu)}]) left open, another net lies in it"
            continue
        }
        odb::dbSBox_create $swire $layer $lx $ly $ux $uy STRIPE
        incr bridges
    }
    puts "joins.tcl: $bridges TopMetal2 bridges on $net_name"
    return $bridges
}

# VSS is shared by both domains and joined in metal; VDD_SW is one net over
# slices 2 and 3. VDD is never bridged to VDD_SW, since only straps of one
# net are joined.
foreach net_name {VSS VDD_SW} {
    if {[join_straps $net_name 200.0 5.0] == 0} {
        error "joins.tcl: no bridge on $net_name"
    }
}
