# ---------------------------------------------------------------------------
# post_grt.tcl : tie cells beside macro pins, repair on the final routes
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

estimate_parasitics -global_routing
global_route -start_incremental

# Tie cells that hold SRAM inputs stood up to 747 um from their pins after
# placement, and their detoured wires broke the slew limit on 29 pins of the
# tag-state SRAM (run r16's tree database). Repair never buffers a constant,
# so each tie whose one load is a macro pin is moved just outside the macro
# beside that pin, and legalized with the repairs below.
set moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set loads [lsearch -all -inline -not -exact [$net getITerms] $term]
        if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            continue
        }
        set load [lindex $loads 0]
        lassign [$load getAvgXY] found pin_x pin_y
        if {!$found} {
            continue
        }
        set macro [[$load getInst] getBBox]
        set x $pin_x
        set y $pin_y
        if {$pin_x >= [$macro xMax] - 2 * $dbu} {
            set x [expr {[$macro xMax] + 2 * $dbu}]
        } elseif {$pin_x <= [$macro xMin] + 2 * $dbu} {
            set x [expr {[$macro xMin] - 6 * $dbu}]
        }
        if {$pin_y >= [$macro yMax] - 2 * $dbu} {
            set y [expr {[$macro yMax] + 2 * $dbu}]
        } elseif {$pin_y <= [$macro yMin] + 2 * $dbu} {
            set y [expr {[$macro yMin] - 6 * $dbu}]
        }
        $inst setLocation $x $y
        incr moved
    }
}
puts "post_grt.tcl: $moved tie cells moved beside their macro pins"

# Timing repair on the global routes strung up to 33 single-fanout rebuffer
# cells in series on one slot-to-connection-manager net, about 4 ns, and
# run r28's routed slice missed setup by 2.35 ns on it. Chains of three or
# more are removed, and repair_design below buffers those nets again by
# their load. On run r28's global-route database this took the slice from
# -1.714 to -0.007 ns with placement parasitics (73 cells). The database
# escapes brackets in its names, so the names are given to remove_buffers
# without the escapes; an empty list would remove every buffer.
proc signal_net {inst output} {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        if {$output ? [$term isOutputSignal] : [$term isInputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

set rebuffers {}
foreach inst [$block getInsts] {
    if {[string match rebuffer* [lindex [split [$inst getName] /] end]]} {
        dict set rebuffers [$inst getName] 1
    }
}
set chained {}
foreach name [dict keys $rebuffers] {
    set inst   [$block findInst $name]
    set input  [signal_net $inst 0]
    set driver ""
    if {$input ne "NULL"} {
        foreach term [$input getITerms] {
            if {[$term isOutputSignal]} {
                set driver [[$term getInst] getName]
            }
        }
    }
    if {[dict exists $rebuffers $driver]} {
        continue
    }
    set chain [list $name]
    while 1 {
        set output [signal_net $inst 1]
        if {$output eq "NULL"} {
            break
        }
        set loads {}
        foreach term [$output getITerms] {
            if {[$term isInputSignal]} {
                lappend loads [[$term getInst] getName]
            }
        }
        if {[llength $loads] != 1 || ![dict exists $rebuffers [lindex $loads 0]]} {
            break
        }
        lappend chain [lindex $loads 0]
        set inst [$block findInst [lindex $loads 0]]
    }
    if {[llength $chain] >= 3} {
        foreach member $chain {
            lappend chained [string map {\\ {}} $member]
        }
    }
}
puts "post_grt.tcl: [llength $chained] rebuffer cells in chains of three or more removed"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
}

# The incremental route after timing repair reroutes every net whose cells
# were added, resized or moved, and no repair follows it. On run r16's tree
# database it detoured one nand4_1 output to 302 fF and a 5.4 ns slew, which
# took the slice from -1.59 to -4.90 ns, so slew and capacitance are
# repaired once more on these routes.
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -violators -no_line_splits
