# ---------------------------------------------------------------------------
# preplace.tcl : clamp enables and SRAM read registers placed first
# ---------------------------------------------------------------------------

# The cells below are placed here and held FIRM through global placement,
# which places the rest around them; release.tcl frees them afterwards for
# legalization and repair. Fences (dbRegion and dbGroup) were tried first:
# the global placer charged each region with fixed area from outside it on
# this cut-row die, read a negative utilization and diverged (GPL-0304).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site_w 0.48
set row_h  3.78

# Row orientation by row origin, shared with place_run (the flow sources
# this file inside a procedure)
set ::row_orient [dict create]
foreach row [$block getRows] {
    dict set ::row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Cells in a row from x, eastward (step 1) or westward (step -1); returns
# the x where the next cell would go
proc place_run {insts x y step} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set y_dbu [expr {round($y * $dbu)}]
    if {![dict exists $::row_orient $y_dbu]} {
        error "preplace.tcl: no row at y = $y"
    }
    foreach inst $insts {
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set left  [expr {$step > 0 ? $x : $x - $width}]
        $inst setOrient [dict get $::row_orient $y_dbu]
        $inst setLocation [expr {round($left * $dbu)}] $y_dbu
        $inst setPlacementStatus FIRM
        set x [expr {$step > 0 ? $x + $width : $x - $width}]
    }
    return $x
}

proc is_register {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    return $nets
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# ===========================================================================
# Clamp enables of the phy ports of slices 2 and 3
# ===========================================================================
# Each phy clamp group has its own copy of the isolate bit, whose enable
# reaches 78 clamp cells along the slice's phy ports within the port budget.
# Left to the placer, the copy and its test-mode gate stayed beside the
# power control, 2 mm away, and the enable tree took 3.5 ns (run r19). The
# copy, the gate and the clamp group's inverter go into the south strip
# under the middle of the group's ports.

set clamp_groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^g_slice\\?\[([0-9])\\?\]\.g_switched\.u_phy_clamp/g_bit} [$inst getName] -> slice]} {
        dict lappend clamp_groups $slice $inst
    }
}

foreach slice [lsort [dict keys $clamp_groups]] {
    set clamps [dict get $clamp_groups $slice]

    # Enable cone, back from the clamps' B pin to the isolate copy: every
    # gate whose output serves only the cone, and the register that ends it
    set start [net_driver [[[lindex $clamps 0] findITerm B] getNet]]
    set members [list $start]
    set front   [list $start]
    while {[llength $front] > 0} {
        set inst  [lindex $front 0]
        set front [lrange $front 1 end]
        if {[is_register $inst]} continue
        foreach net [input_nets $inst] {
            set driver [net_driver $net]
            if {$driver eq "" || $driver in $members} continue
            set served 1
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [$iterm getInst] ni $members} {
                    set served 0
                }
            }
            if {$served || [is_register $driver]} {
                lappend members $driver
                lappend front $driver
            }
        }
    }

    # Middle of the ports that the group drives
    set port_x {}
    foreach clamp $clamps {
        foreach bterm [[output_net $clamp] getBTerms] {
            set box [$bterm getBBox]
            lappend port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set middle [expr {[tcl::mathop::+ {*}$port_x] / [llength $port_x]}]

    # Register first, then the gates toward the clamps, in the strip's
    # second row
    set x [expr {floor($middle / $site_w) * $site_w}]
    set y [expr {[$core yMin] / double($dbu) + $row_h}]
    place_run [lreverse $members] $x $y 1
    puts [format "preplace.tcl: clamp enable of slice %s, %d cells at (%.2f %.2f)" $slice [llength $members] $x $y]
}

# ===========================================================================
# SRAM read registers
# ===========================================================================
# Every A_DOUT bit has 1.3 ns after the macro's clock-to-output, so its
# first registers (the reader's and the MBIST capture) must stand at the pin
# edge. Placed freely they sat up to five wire buffers away (run r19). On a
# pin edge that runs north-south, each bit's cells go into the row nearest
# to its pin, just outside the rows' keep-out, or into the nearest row with
# room. On an edge that runs east-west, they go into the rows beyond the
# keep-out, centred on the pin's x, in the first of those rows that has
# room within reach of the pin.

# Loads of a net up to the first registers, through at most depth gates
proc read_cone {net members depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst in $members} continue
        if {[is_register $inst]} {
            lappend members $inst
        } elseif {$depth > 0} {
            lappend members $inst
            set members [read_cone [output_net $inst] $members [expr {$depth - 1}]]
        } else {
            error "preplace.tcl: no register within reach of [$net getName]"
        }
    }
    return $members
}

proc cone_width {cells} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width 0.0
    foreach inst $cells {
        set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}]
    }
    return $width
}

# Row spans by row origin, to keep a run inside one row
set row_spans [dict create]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    dict lappend row_spans [$row_box yMin] [list [$row_box xMin] [$row_box xMax]]
}

proc in_row {spans y lx ux} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set y_dbu [expr {round($y * $dbu)}]
    if {![dict exists $spans $y_dbu]} {
        return 0
    }
    foreach span [dict get $spans $y_dbu] {
        if {[lindex $span 0] <= round($lx * $dbu) && round($ux * $dbu) <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

set keepout_x   12.5
set keepout_y   5.0
set row_limit   42.0
set shift_limit 24.0
set core_y0     [expr {[$core yMin] / double($dbu)}]
set rows        [expr {int(([$core yMax] - [$core yMin]) / double($dbu) / $row_h)}]

foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] {
    set macro [sta::sta_to_db_inst $cell]
    set name  [get_full_name $cell]
    set box   [$macro getBBox]

    # Read data pins, and the macro edge nearest to their mean
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$macro getITerms] {
        if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
        lappend pins [list $x $y $iterm]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set mean_x [expr {$sum_x / [llength $pins]}]
    set mean_y [expr {$sum_y / [llength $pins]}]
    set west   [expr {[$box xMin] / double($dbu)}]
    set east   [expr {[$box xMax] / double($dbu)}]
    set south  [expr {[$box yMin] / double($dbu)}]
    set north  [expr {[$box yMax] / double($dbu)}]
    set edges  [list \
        [list west  [expr {abs($mean_x - $west)}]] \
        [list east  [expr {abs($mean_x - $east)}]] \
        [list south [expr {abs($mean_y - $south)}]] \
        [list north [expr {abs($mean_y - $north)}]]]
    set edge   [lindex [lsort -real -index 1 $edges] 0 0]
    set count  0

    if {$edge in {west east}} {

        # North-south edge: rows by the pin's height, filled outward from
        # the edge
        if {$edge eq "east"} {
            set step  1
            set start [expr {ceil(($east + $keepout_x) / $site_w) * $site_w}]
        } else {
            set step  -1
            set start [expr {floor(($west - $keepout_x) / $site_w) * $site_w}]
        }
        set used [dict create]
        foreach pin [lsort -real -index 1 $pins] {
            lassign $pin pin_x pin_y iterm
            set cells [read_cone [$iterm getNet] {} 3]
            set width [cone_width $cells]

            # Nearest row with room, searching outward from the pin's row
            set home [expr {int(round(($pin_y - $core_y0 - $row_h / 2) / $row_h))}]
            set row  ""
            for {set offset 0} {$offset < 20 && $row eq ""} {incr offset} {
                foreach candidate [list [expr {$home + $offset}] [expr {$home - $offset}]] {
                    if {$candidate < 0 || $candidate >= $rows} continue
                    set y [expr {$core_y0 + $candidate * $row_h}]
                    if {![dict exists $::row_orient [expr {round($y * $dbu)}]]} continue
                    set filled [expr {[dict exists $used $candidate] ? [dict get $used $candidate] : 0.0}]
                    if {$filled + $width <= $row_limit} {
                        set row $candidate
                        break
                    }
                }
            }
            if {$row eq ""} {
                error "preplace.tcl: no room beside [$iterm getName]"
            }

            set filled [expr {[dict exists $used $row] ? [dict get $used $row] : 0.0}]
            place_run $cells [expr {$start + $step * $filled}] [expr {$core_y0 + $row * $row_h}] $step
            dict set used $row [expr {$filled + $width}]
            incr count [llength $cells]
        }

    } else {

        # East-west edge: the first row clear of the keep-out, then rows
        # away from the macro. Pins go from west to east, so each row fills
        # eastward, and a run may slide east of its centred place by up to
        # shift_limit before it takes the next row.
        if {$edge eq "south"} {
            set first [expr {floor(($south - $keepout_y - $row_h - $core_y0) / $row_h + 1e-6)}]
            set step  -1
        } else {
            set first [expr {ceil(($north + $keepout_y - $core_y0) / $row_h - 1e-6)}]
            set step  1
        }
        set next_free [dict create]
        foreach pin [lsort -real -index 0 $pins] {
            lassign $pin pin_x pin_y iterm
            set cells [read_cone [$iterm getNet] {} 3]
            set width [cone_width $cells]
            set left  [expr {floor(($pin_x - $width / 2.0) / $site_w) * $site_w}]

            set placed 0
            for {set depth 0} {$depth < 20 && !$placed} {incr depth} {
                set row [expr {int($first + $step * $depth)}]
                if {$row < 0 || $row >= $rows} break
                set y [expr {$core_y0 + $row * $row_h}]
                set x [expr {[dict exists $next_free $row] ? max($left, [dict get $next_free $row]) : $left}]
                if {$x - $left > $shift_limit || ![in_row $row_spans $y $x [expr {$x + $width}]]} continue
                dict set next_free $row [place_run $cells $x $y 1]
                set placed 1
            }
            if {!$placed} {
                error "preplace.tcl: no room beside [$iterm getName]"
            }
            incr count [llength $cells]
        }
    }
    puts [format "preplace.tcl: %-24s %3d read cells beside %d pins on the %s edge" $name $count [llength $pins] $edge]
}

# ===========================================================================
# Clamps at the switched slices' north edge
# ===========================================================================
# The net from a switched slice's output pin to its clamp takes no buffer
# (an always-on buffer there floats with VDD_SW off), so the slice's own
# output driver drives the whole wire. Left to the placer, the clamps of
# slice 3 went up to 1.3 mm west toward their loads, placement repair
# buffered 119 of those nets, and sign-off read 2.51 ns of slew at a clamp
# input against 2.507 (run r37). Each clamp on a north-edge pin goes into
# the rows beyond the keep-out, centred on its pin's x, in the first row
# that has room within shift_limit of the pin, so that its output alone
# carries the long wire. Every clamp is followed by twice its width free
# for the diode that pre_grt.tcl puts beside its input and for pin access.
# The phy clamps on the south edge stay with the placer, which kept them
# within 350 um of their pins at 0.4 ns (run r37).

set edge_clamps [dict create]
foreach inst [$block getInsts] {
    if {![string match *_clamp/g_bit* [$inst getName]]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    foreach iterm [[$input getNet] getITerms] {
        set slice [$iterm getInst]
        if {![$iterm isOutputSignal] || ![$slice isBlock]} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] < [[$slice getBBox] yMax] - $keepout_y * $dbu} continue
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        dict lappend edge_clamps [$slice getName] [list $pin_x $inst]
    }
}

foreach slice_name [lsort [dict keys $edge_clamps]] {
    set north [expr {[[[$block findInst $slice_name] getBBox] yMax] / double($dbu)}]
    set first [expr {ceil(($north + $keepout_y - $core_y0) / $row_h - 1e-6)}]
    set next_free [dict create]
    set deepest 0
    set count 0
    foreach clamp [lsort -real -index 0 [dict get $edge_clamps $slice_name]] {
        lassign $clamp pin_x inst
        set width [cone_width [list $inst]]
        set left  [expr {floor(($pin_x - $width / 2.0) / $site_w) * $site_w}]

        set placed 0
        for {set depth 0} {$depth < 20 && !$placed} {incr depth} {
            set row [expr {int($first + $depth)}]
            if {$row >= $rows} break
            set y [expr {$core_y0 + $row * $row_h}]
            set x [expr {[dict exists $next_free $row] ? max($left, [dict get $next_free $row]) : $left}]
            if {$x - $left > $shift_limit || ![in_row $row_spans $y $x [expr {$x + 3 * $width}]]} continue
            place_run [list $inst] $x $y 1
            dict set next_free $row [expr {$x + 3 * $width}]
            set deepest [expr {max($deepest, $depth)}]
            set placed 1
        }
        if {!$placed} {
            error "preplace.tcl: no room beside the pin of [$inst getName]"
        }
        incr count
    }
    puts [format "preplace.tcl: %3d clamps at the north edge of %s, in %d rows" $count $slice_name [expr {$deepest + 1}]]
}

# ===========================================================================
# Bus strip east of the notch corner
# ===========================================================================
# The strip above slices 2 and 3 is the only way from them and from the
# host ports into the west arm, and its height holds the 1192 wires that
# must cross x = 0.6 W. Left to the placer, the allocator's and matcher's
# record decoders and the host interface's skid entries settled in the
# strip east of the corner, 1587 nets crossed there, and global routing
# overflowed 2963 times beside the corner (run r58). A placement blockage
# keeps the core's logic out of the strip during global placement only;
# release.tcl removes it, so that repair can still buffer the long wires
# there. With it 1049 nets crossed, and global routing ended with no
# overflow (run r60).
set strip_lx [expr {round(0.6 * [[$block getDieArea] xMax])}]
set strip_ly 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_slice_* [$inst getName]]} {
        set strip_ly [expr {max($strip_ly, [[$inst getBBox] yMax])}]
    }
}
set strip_uy 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $strip_lx} {
        set strip_uy [expr {max($strip_uy, [$box yMax])}]
    }
}
set ::strip_blockage [odb::dbBlockage_create $block $strip_lx $strip_ly [$core xMax] $strip_uy]
puts [format "preplace.tcl: bus strip blockage (%.2f %.2f) to (%.2f %.2f)" \
    [expr {$strip_lx / double($dbu)}] [expr {$strip_ly / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {$strip_uy / double($dbu)}]]
