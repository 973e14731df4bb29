# ---------------------------------------------------------------------------
# pre_grt.tcl : global-route settings, diodes at the slices' pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common pre_grt.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Antenna diodes at the slices' edges
# ---------------------------------------------------------------------------

# The slice's abstract carries no antenna values, so the checker sees
# neither the slice's gates behind its inputs nor its drivers behind its
# outputs. A diode is placed beside each slice input and beside each gate
# that a slice output drives, ahead of routing, so that these nets need no
# reroute after detailed routing.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set gap          [expr {2 * $dbu}]
set ::partition_diodes 0

proc partition_diode {block master net x y} {
    set diode [odb::dbInst_create $block $master partition_diode_$::partition_diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr ::partition_diodes
}

foreach partition [$block getInsts] {
    if {![$partition isBlock] || [[$partition getMaster] getName] ni $::env(ITE_DIODE_PARTITIONS)} {
        continue
    }
    set edge [$partition getBBox]
    foreach term [$partition getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }

        # Slice input: the diode stands outside the slice, at the pin
        if {[$term isInputSignal]} {
            lassign [$term getAvgXY] found x y
            if {!$found} {
                continue
            }
            if {$y >= [$edge yMax] - $gap} {
                set y [expr {[$edge yMax] + $gap}]
            } elseif {$y <= [$edge yMin] + $gap} {
                set y [expr {[$edge yMin] - 3 * $gap - [$diode_master getHeight]}]
            }
            if {$x >= [$edge xMax] - $gap} {
                set x [expr {[$edge xMax] + $gap}]
            } elseif {$x <= [$edge xMin] + $gap} {
                set x [expr {[$edge xMin] - 3 * $gap - [$diode_master getWidth]}]
            }
            partition_diode $block $diode_master $net $x $y
            continue
        }

        # Slice output: a diode beside every gate that it drives
        if {![$term isOutputSignal]} {
            continue
        }
        foreach load [$net getITerms] {
            set gate [$load getInst]
            if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
                continue
            }
            set box [$gate getBBox]
            partition_diode $block $diode_master $net [$box xMax] [$box yMin]
        }
    }
}
puts "pre_grt.tcl: $::partition_diodes antenna diodes at the pins of $::env(ITE_DIODE_PARTITIONS)"

# Switched slices' outputs held from repair
# An always-on buffer between a switched slice's output and its clamp would
# float with VDD_SW off, and repair at global route buffered 21 of slice 2's
# clamp inputs although preplace.tcl puts each clamp beside its pin (W-28).
# The nets are held from here on, after their diodes are connected; the
# ECO stage holds them again around its own repair.
set held 0
foreach partition [$block getInsts] {
    if {![$partition isBlock] || [[$partition getMaster] getName] ni $::env(ITE_DIODE_PARTITIONS)} {
        continue
    }
    if {![regexp {([0-9])[^0-9]*$} [$partition getName] -> index] || $index < 2} {
        continue
    }
    foreach term [$partition getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch 1
            incr held
        }
    }
}
puts "pre_grt.tcl: $held output nets of the switched slices held from repair"
if {$held == 0} {
    error "pre_grt.tcl: no output net of a switched slice found"
}

global_connect
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
