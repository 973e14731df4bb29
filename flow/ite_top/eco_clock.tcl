# ---------------------------------------------------------------------------
# eco_clock.tcl : clock corrections of the top ECO stage's func pass
# ---------------------------------------------------------------------------

# Sourced by eco.tcl in its func pass, with the design, the constraints and
# the extraction loaded; uses its block and report_step.

# Sign-off read three faults in the routed tree that the tree step left
# (run r45): a port register 0.665 ns after its clock's register mean,
# behind a leaf wire routed 2,066 um long for a 586 um span; 12 register
# clock pins at up to 271.5 ps of slew at typical behind a leaf buffer 530
# um from its sinks; and one register 1.258 ns before the mean in
# scan_shift, where every scan register counts as a port register and the
# limit is 1.2 ns. Flat timing further read the slices' clk pin up to 0.51
# ns after their ring_clk pin at the slow corner, which the slices'
# crossings in scan_shift, timed with both pins in phase at the slice,
# cannot absorb. Each fault gets a rule of its own here, ahead of repair,
# so that repair and the check time the result. Only the clock tree
# changes.

proc clock_pin {term} {
    return [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
}

proc clock_driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc term_distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Loads of a net other than antenna diodes
proc clock_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] || [[$term getInst] getMaster] eq "NULL"} {
            continue
        }
        if {[[[$term getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        }
        lappend loads $term
    }
    return $loads
}

proc estimate_nets {nets} {
    foreach net $nets {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
}

# Both nets of a buffer just put ahead of a pin: the extraction holds the
# old net whole, and the new one has none
proc estimate_buffer_nets {pin} {
    set net [get_nets -of_objects $pin]
    est::estimate_parasitic_net $net
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
            est::estimate_parasitic_net [get_nets -of_objects $input]
        }
    }
}

set clock_buffer sg13g2_buf_16
set clock_edits  {}

# Rule 1, long input wires: a clock buffer whose input wire takes more than
# ECO_CLOCK_WIRE at the slow corner is moved to the nearest net up its own
# tree (up to the clock gate or port that feeds the tree) whose driver
# stands within a quarter of that distance and drives fewer than 8 loads.
# Clock buffers then go ahead of it until it is back at its old driver's
# arrival, so that its sinks keep their place in the tree, short of the
# wire: moved alone, the stray repeater of run r45 brought three host
# input registers 0.77 ns earlier, and their setup to -0.44 ns.
set wire_limit $::env(ECO_CLOCK_WIRE)
set edited_nets   {}
set moved_loads   {}
set reported_pins {}
foreach net [sta::find_all_clk_nets] {
    set db_net $net
    set driver [clock_driver_term $db_net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $clock_buffer} {
        continue
    }
    set driver_arrival [get_property [clock_pin $driver] arrival_max_rise]
    foreach load [clock_loads $db_net] {
        if {[[[$load getInst] getMaster] getName] ne $clock_buffer} {
            continue
        }
        set wire [expr {[get_property [clock_pin $load] arrival_max_rise] - $driver_arrival}]
        if {$wire <= $wire_limit} {
            continue
        }
        set distance [term_distance $driver $load]
        set best ""
        set upper [[[$driver getInst] findITerm A] getNet]
        for {set level 0} {$level < 6 && $upper ne "NULL"} {incr level} {
            set upper_driver [clock_driver_term $upper]
            if {$upper_driver eq ""} {
                break
            }
            if {[llength [clock_loads $upper]] < 8 && [term_distance $upper_driver $load] < $distance / 4.0} {
                set best $upper
                set distance [term_distance $upper_driver $load]
            }
            if {[[[$upper_driver getInst] getMaster] getName] ne $clock_buffer} {
                break
            }
            set upper [[[$upper_driver getInst] findITerm A] getNet]
        }
        if {$best eq ""} {
            puts [format "eco: clock wire %.3f ns to %s, no nearer net up its tree" $wire [[$load getInst] getName]]
            continue
        }
        $load disconnect
        $load connect $best
        lappend edited_nets $db_net $best
        lappend moved_loads [list $load $driver]
        lappend clock_edits [format "%s moved from %s to %s (wire %.3f ns)" \
            [[$load getInst] getName] [$db_net getName] [$best getName] $wire]
    }
}

# Rule 2, slew at register clock pins: a clock buffer whose register loads
# see more than ECO_CLOCK_PIN_SLEW at the slow corner (150 ps at typical
# reads about 180 ps at slow) and that stands more than 150 um from them is
# moved to the load nearest their centre, so that the long wire lies ahead
# of the buffer, on its one input, rather than after it.
set slew_limit $::env(ECO_CLOCK_PIN_SLEW)
set dbu [$block getDbUnitsPerMicron]
foreach net [sta::find_all_clk_nets] {
    set db_net $net
    set driver [clock_driver_term $db_net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $clock_buffer} {
        continue
    }
    set worst 0
    set sinks {}
    foreach load [clock_loads $db_net] {
        if {[[$load getMTerm] getSigType] ne "CLOCK" || [[$load getInst] isBlock]} {
            continue
        }
        set slew [get_property [clock_pin $load] slew_max]
        set worst [expr {max($worst, $slew)}]
        lassign [$load getAvgXY] found x y
        lappend sinks [list $load $x $y]
    }
    if {$worst <= $slew_limit || [llength $sinks] == 0} {
        continue
    }
    set center_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks])}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks])}]
    set nearest [lindex $sinks 0]
    foreach sink $sinks {
        if {abs([lindex $sink 1] - $center_x) + abs([lindex $sink 2] - $center_y) <
            abs([lindex $nearest 1] - $center_x) + abs([lindex $nearest 2] - $center_y)} {
            set nearest $sink
        }
    }
    set offset [term_distance $driver [lindex $nearest 0]]
    if {$offset <= 150} {
        puts [format "eco: clock pin slew %.3f ns behind %s, %.0f um from its loads, left" $worst \
            [[$driver getInst] getName] $offset]
        continue
    }
    set instance [$driver getInst]
    $instance setLocation [lindex $nearest 1] [lindex $nearest 2]
    $instance setPlacementStatus PLACED
    lappend edited_nets $db_net [[$instance findITerm A] getNet]
    lappend reported_pins [lindex $nearest 0]
    lappend clock_edits [format "%s moved %.0f um to its %d register loads (slew %.3f ns)" \
        [$instance getName] $offset [llength $sinks] $worst]
}

# Nets edited in the database outside repair leave the estimator
# inconsistent (EST-0104), so the parasitics are loaded again as at the
# start, and the edited nets are then estimated from placement
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
est::set_parasitics_src placement
estimate_nets [lsort -unique $edited_nets]
foreach item $moved_loads {
    lassign $item term old_driver
    set pin    [clock_pin $term]
    set target [get_property [clock_pin $old_driver] arrival_max_rise]
    set before [get_property $pin arrival_max_rise]
    set step   0.10
    set added  0
    while {$added < 8 && [get_property $pin arrival_max_rise] + $step / 2.0 < $target} {
        set was [get_property $pin arrival_max_rise]
        lassign [$term getAvgXY] found x y
        insert_buffer -load_pins $pin -buffer_cell $clock_buffer \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_clock_delay -net_name eco_clock_delay_net
        estimate_buffer_nets $pin
        set step [expr {max(0.05, [get_property $pin arrival_max_rise] - $was)}]
        incr added
    }
    lappend clock_edits [format "%s: %d clock buffers ahead, %.3f -> %.3f ns against its old driver's %.3f ns" \
        [get_full_name $pin] $added $before [get_property $pin arrival_max_rise] $target]
    lappend reported_pins $term
}
foreach term $reported_pins {
    set pin [clock_pin $term]
    lappend clock_edits [format "%s now at %.3f ns, slew %.3f ns" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}

# Rule 3, registers far ahead of their clock: a register of the top whose
# clock arrives more than ECO_CLOCK_EARLY before its clock's register mean
# at the slow corner gets a clock buffer ahead of its clock pin, up to
# three, while it stays that early. Sign-off allows 1.2 ns in scan_shift.
set early_limit $::env(ECO_CLOCK_EARLY)
foreach clock {clk ring_clk} {
    set arrivals {}
    foreach register [all_registers -clock $clock -edge_triggered] {
        if {[[sta::sta_to_db_inst $register] isBlock]} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $register -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
            }
        }
    }
    if {[llength $arrivals] == 0} {
        error "eco.tcl: no register of clock $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / double([llength $arrivals])}]
    foreach item $arrivals {
        lassign $item pin arrival
        if {$mean - $arrival <= $early_limit} {
            continue
        }
        set before $arrival
        for {set i 0} {$i < 3 && $mean - [get_property $pin arrival_max_rise] > $early_limit} {incr i} {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            insert_buffer -load_pins $pin -buffer_cell $clock_buffer \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco_clock_delay -net_name eco_clock_delay_net
            estimate_buffer_nets $pin
        }
        lappend clock_edits [format "%s: %d clock buffers, %.3f -> %.3f ns before the %s mean of %.3f ns" \
            [get_full_name $pin] $i [expr {$mean - $before}] [expr {$mean - [get_property $pin arrival_max_rise]}] $clock $mean]
    }
}

# Rule 4, partitions' clock pins in phase: where a partition's ring_clk pin
# arrives ahead of its clk pin, clock buffers go ahead of the ring_clk pin
# while the gap at the slow corner (late arrivals) exceeds half a buffer's
# delay and the fast corner (early arrivals) keeps ring_clk no later than
# clk. A buffer adds about 0.10 ns at slow and 0.045 ns at fast, so the
# fast corner is left the larger gap.
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock] || [$instance findITerm ring_clk] eq "NULL"} {
        continue
    }
    set clk_pin  [get_pins [$instance getName]/clk]
    set ring_pin [get_pins [$instance getName]/ring_clk]
    set slow_before [expr {[get_property $clk_pin arrival_max_rise] - [get_property $ring_pin arrival_max_rise]}]
    set fast_before [expr {[get_property $clk_pin arrival_min_rise] - [get_property $ring_pin arrival_min_rise]}]
    set added 0
    set step 0.10
    while {$added < 8} {
        set slow_gap [expr {[get_property $clk_pin arrival_max_rise] - [get_property $ring_pin arrival_max_rise]}]
        set fast_gap [expr {[get_property $clk_pin arrival_min_rise] - [get_property $ring_pin arrival_min_rise]}]
        if {$slow_gap <= $step / 2.0 || $fast_gap <= 0.0} {
            break
        }
        set slow_was [get_property $ring_pin arrival_max_rise]
        lassign [[sta::sta_to_db_pin $ring_pin] getAvgXY] found x y
        insert_buffer -load_pins $ring_pin -buffer_cell $clock_buffer \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_ring_delay -net_name eco_ring_delay_net
        estimate_buffer_nets $ring_pin
        set step [expr {max(0.05, [get_property $ring_pin arrival_max_rise] - $slow_was)}]
        incr added
    }
    lappend clock_edits [format "%s/ring_clk: %d clock buffers, clk pin after ring_clk pin %.3f -> %.3f ns slow, %.3f -> %.3f ns fast" \
        [$instance getName] $added $slow_before \
        [expr {[get_property $clk_pin arrival_max_rise] - [get_property $ring_pin arrival_max_rise]}] $fast_before \
        [expr {[get_property $clk_pin arrival_min_rise] - [get_property $ring_pin arrival_min_rise]}]]
}

foreach edit $clock_edits {
    puts "eco: clock: $edit"
}
puts "eco: [llength $clock_edits] clock corrections"
report_step clock
