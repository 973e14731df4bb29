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
puts "post_grt.tcl: [llength $chained] rebuffer cells in chains of three or more"
if {[llength $chained] > 0 && [info exists ::env(ITE_KEEP_REBUFFER_CHAINS)]} {
    puts "post_grt.tcl: chains kept, as the level sets ITE_KEEP_REBUFFER_CHAINS"
} elseif {[llength $chained] > 0} {
    remove_buffers {*}$chained
}

# The incremental route after timing repair reroutes every net whose cells
# were added, resized or moved, and no repair follows it. On run r16's tree
# database it detoured one nand4_1 output to 302 fF and a 5.4 ns slew, which
# took the slice from -1.59 to -4.90 ns, so slew and capacitance are
# repaired once more on these routes.
repair_design_helper

# The SRAM inputs' hold time at the fast corner (0.30 ns) grows with their
# pins' slew, and hold at those pins read about 0.1 ns worse at sign-off
# than here: run r29 left the sense SRAM's A_DIN[4] at +0.061 ns after repair
# with the flow's margin and at -0.023 ns once extracted. Their setup has
# over 5 ns to spare, so where the level sets ITE_MACRO_HOLD_MARGIN, every
# macro input under it gets a delay cell at its pin, one a round, while its
# setup keeps a nanosecond.
if {[info exists ::env(ITE_MACRO_HOLD_MARGIN)]} {
    set hold_margin [expr {double($::env(ITE_MACRO_HOLD_MARGIN))}]
    set hold_cell sg13g2_dlygate4sd1_1
    set padded 0
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -global_routing
        set short {}
        foreach macro [$block getInsts] {
            if {![$macro isBlock]} {
                continue
            }
            set cell [get_cells [$macro getName]]
            if {[llength $cell] != 1} {
                error "post_grt.tcl: macro [$macro getName] not found by the timer"
            }
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
                    continue
                }
                set hold  [get_property $pin slack_min]
                set setup [get_property $pin slack_max]
                if {$hold eq "" || $hold eq "INF" || $hold >= $hold_margin || $setup < 1.0} {
                    continue
                }
                lappend short $pin
            }
        }
        if {[llength $short] == 0} {
            break
        }
        foreach pin $short {
            set iterm [$block findITerm [get_full_name $pin]]
            lassign [$iterm getAvgXY] found pin_x pin_y
            insert_buffer -load_pins $pin -buffer_cell $hold_cell \
                -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
                -buffer_name macro_hold -net_name macro_hold_net
            incr padded
        }
    }
    puts "post_grt.tcl: $padded delay cells ahead of macro inputs for a hold margin of $hold_margin ns"
}

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -no_line_splits
