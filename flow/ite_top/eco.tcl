# ---------------------------------------------------------------------------
# eco.tcl : repair of the routed top on extracted parasitics
# ---------------------------------------------------------------------------

set started [clock seconds]

proc report_step {step} {
    puts [format "eco: %-20s %6d s  setup %7.3f ns  TNS %9.3f ns  hold %7.3f ns  slew %4d  cap %4d" \
        $step [expr {[clock seconds] - $::started}] \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
        [expr {[sta::worst_slack_cmd min] * 1e9}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc pin_names {net} {
    lsort [lmap term [$net getITerms] {
        list [[$term getInst] getName] [[$term getMTerm] getName]
    }]
}

proc lock_placed_cells {} {
    set locked {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {[$instance getPlacementStatus] eq "PLACED"} {
            $instance setPlacementStatus LOCKED
            lappend locked $instance
        }
    }
    return $locked
}

proc unlock_cells {cells} {
    foreach instance $cells {
        $instance setPlacementStatus PLACED
    }
}

# Nets that differ from the snapshot: new, or with other pins
proc changed_nets {block net_pins} {
    set changed [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $net_pins $name] || [dict get $net_pins $name] ne [pin_names $net])} {
            dict set changed $name $net
        }
    }
    return $changed
}

# repair_timing switches a routed design's parasitics to detailed routing,
# under which every net that it changes loses its wire and is timed as a
# bare pin load. It is made to take the design as unrouted, so that those
# nets are estimated from placement instead.
proc repair_timing_placed {args} {
    rename ::design_is_routed ::ite_design_is_routed
    proc ::design_is_routed {args} {
        return 0
    }
    set status [catch {repair_timing {*}$args} result]
    rename ::design_is_routed {}
    rename ::ite_design_is_routed ::design_is_routed
    if {$status} {
        error $result
    }
    return $result
}

# Isolation stays as the power intent has it. The clamps keep their size,
# since the SDC finds them by cell and name, and no buffer is added between
# a switched slice's output and its clamp in the always-on domain, on the
# slice's net or behind the buffers that the flow already put there. The
# hold is set only around repair: a diode on such a net is allowed.
proc hold_isolation {held} {
    set count 0
    foreach instance [[ord::get_db_block] getInsts] {
        if {![string match *_clamp* [$instance getName]]} {
            continue
        }
        $instance setDoNotTouch $held
        incr count
        foreach term [$instance getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set net  [$term getNet]
            set nets {}
            while {$net ne "NULL"} {
                lappend nets $net
                set driver NULL
                foreach pin [$net getITerms] {
                    if {[$pin isOutputSignal]} {
                        set driver [$pin getInst]
                    }
                }
                if {$driver eq "NULL"} {
                    break
                }
                if {[[$driver getMaster] isBlock]} {
                    foreach net $nets {
                        $net setDoNotTouch $held
                        incr count
                    }
                    break
                }
                if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                    break
                }
                set net [[$driver findITerm A] getNet]
            }
        }
    }
    return $count
}

proc without_diodes {pins diodes} {
    lmap pin $pins {
        if {[dict exists $diodes [lindex $pin 0]]} {
            continue
        }
        set pin
    }
}

# Estimate of the nets changed since the snapshot, diodes aside
proc estimate_changed_nets {block net_pins} {
    set diodes [dict create]
    foreach instance [$block getInsts] {
        if {[[$instance getMaster] getName] eq "sg13g2_antennanp"} {
            dict set diodes [$instance getName] 1
        }
    }
    set estimated 0
    foreach net [dict values [changed_nets $block $net_pins]] {
        set name [$net getName]
        if {[dict exists $net_pins $name] && [without_diodes [pin_names $net] $diodes] eq
                [without_diodes [dict get $net_pins $name] $diodes]} {
            continue
        }
        est::estimate_parasitic_net [sta::find_net $name]
        incr estimated
    }
    return $estimated
}

# Endpoints whose slack of one kind (min or max) lies below a limit
proc endpoints_below {kind limit} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay $kind -slack_max $limit \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [$path_end pin]
    }
    return $pins
}

# ---------------------------------------------------------------------------
# Views, database and constraints
# ---------------------------------------------------------------------------

# The stage runs twice, in func and then in scan_shift, since one session
# cannot hold two modes: the port budgets of the first SDC cannot be
# replaced. mbist has the func constraints, and func_sw_off only removes
# paths, so the func pass serves both. Only scan_shift times hold along the
# chains and across the clk and ring_clk crossings, where the tester clocks
# both in phase. It comes second, so that hold buffers on paths that func
# also times are chosen against func setup, and only the paths of shift
# are left to it. The flow mode is not used: it times the free scan_en at
# the functional rate and adds hold uncertainty at the slices' clock pins
# for their early views.
set mode $::env(ECO_MODE)
set ::SIGNOFF_MODE $mode

# The slice is timed on the routed slice's views, as sign-off times it;
# the flow's own lists name the early views that placement and routing used
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        if {[string match ite_slice_*.lib [file tail $library]]} {
            set library [file join $::env(ECO_VIEWS) [file tail $library]]
        }
        read_liberty -corner $corner $library
    }
}

# Fillers go, and diodes come, before any parasitics exist: cells removed
# or added later outside repair leave the estimator in a state that stops
# repair (EST-0104)
read_db $::env(ECO_ODB)
remove_fillers
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Func pass: snapshot of the source and antenna diodes
# ---------------------------------------------------------------------------

# The func pass records every cell and every net's pins of the source, which
# the scan_shift pass compares against to find what it must legalize and
# reroute. New cells are left where they were put until then.
set snapshot $::env(RESULTS_DIR)/6_0_eco_before.tcl

if {$mode eq "func"} {
    set before [dict create]
    foreach instance [$block getInsts] {
        dict set before [$instance getName] [list [[$instance getMaster] getName] \
            [$instance getLocation] [$instance getOrient]]
    }
    set net_pins [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set net_pins [$net getName] [pin_names $net]
        }
    }
    set handle [open $snapshot w]
    puts $handle [list $before $net_pins]
    close $handle

    # Diodes on the nets that the source left over the antenna ratio, ahead
    # of repair so that it sees their load. Every placed cell is locked, so
    # that only the diodes are legalized, and jumpers are not used, since
    # they would reroute the net's other layers. The diode nets keep their
    # extraction, short of the diode's pin capacitance.
    set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas_source.log]
    puts "eco: $antenna_nets nets over the antenna ratio in the source"
    if {$antenna_nets > 0} {
        set locked [lock_placed_cells]
        repair_antennas -diode_only
        unlock_cells $locked
    }
}

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------

source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# A placement estimate of every net comes first, since estimating a single
# net later crashes the estimator when it has never run (signal 11 in
# computeAverageCutResistance). The SPEF then replaces it on every net that
# it holds.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
est::set_parasitics_src placement

# The SDC comes after the parasitics, as sign-off reads it: the port
# budgets' reference register is picked as the SDC is read, nearest the
# mean arrival, which moves with the parasitics loaded. Read in this order
# on run r33's routed top with sign-off's parasitics, the session gave
# sign-off's worst func setup and hold (-0.449 and -0.099 ns) and its
# figures at phy_rx_sof[4] (setup -0.45, hold +0.63 ns).
set ::clock_tree_built 1
read_sdc $::env(ITE_SDC)
set_propagated_clock [all_clocks]

set hold_margin $::env(ECO_HOLD_MARGIN)

# Setup is repaired to a margin, since every net that repair changes is
# timed on a placement estimate until it is routed (see eco.mk)
set setup_margin $::env(ECO_SETUP_MARGIN)

# A delay cell costs under a nanosecond at the slow corner, so hold on a
# path that func also times is padded with one only where func setup keeps
# that reserve
set setup_reserve 1.0

# ---------------------------------------------------------------------------
# Func pass: slew and capacitance, setup and hold
# ---------------------------------------------------------------------------

if {$mode eq "func"} {
    report_step loaded

    puts "eco: [hold_isolation 1] clamp cells and switched-slice nets held"

    # Clock corrections come first, so that repair times the clock that
    # the result will have
    source [file join [file dirname [info script]] eco_clock.tcl]

    # Only the nets that miss a limit are repaired. repair_design would work
    # on the whole top and count the antenna diodes as loads against the
    # fanout limit of 8, which sign-off sets aside; on the slice that put 95
    # needless buffers into the matcher. The margins cover the placement
    # estimate that the repaired nets then carry until they are routed.
    set slew_margin 20
    set cap_margin  20
    set violators $::env(REPORTS_DIR)/6_0_eco_electrical.rpt
    report_check_types -max_slew -max_capacitance -violators -no_line_splits > $violators

    set electrical [dict create]
    set handle [open $violators]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -of_objects $pin]
        } else {
            set net [sta::find_net [[[$block findBTerm $name] getNet] getName]]
        }
        dict set electrical [[sta::sta_to_db_net $net] getName] $net
    }
    close $handle

    # Clock nets belong to the tree and stay as they are
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }
    set repaired 0
    foreach name [dict keys $electrical] {
        if {[dict exists $clock_nets $name]} {
            puts "eco: clock net $name over a limit, left to the tree"
            continue
        }
        rsz::repair_net_cmd [dict get $electrical $name] 0 $slew_margin $cap_margin
        incr repaired
    }
    puts "eco: $repaired nets repaired for slew or capacitance"

    # Nets into the slices and SRAMs are also put to the margins, since
    # sign-off's extraction read three of them just over a limit that this
    # session read under (run r44). Slice outputs and held nets stay as they are.
    set cells_before [llength [$block getInsts]]
    set block_nets 0
    foreach instance [$block getInsts] {
        if {![[$instance getMaster] isBlock]} {
            continue
        }
        foreach term [$instance getITerms] {
            set net [$term getNet]
            if {![$term isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]
                    || [dict exists $clock_nets [$net getName]] || [dict exists $electrical [$net getName]]} {
                continue
            }
            set driver NULL
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]} {
                continue
            }
            dict set electrical [$net getName] 1
            rsz::repair_net_cmd [sta::find_net [$net getName]] 0 $slew_margin $cap_margin
            incr block_nets
        }
    }
    puts "eco: $block_nets nets into the slices and SRAMs put to the margins,\
        [expr {[llength [$block getInsts]] - $cells_before}] cells added"
    report_step repair_electrical

    # Sizing, pin swaps, buffering and gate cloning, so that no other cell
    # has to move: no buffer removal and no last-gasp pass. The worst paths
    # of run r65's routed top are chains of single-drive nand3 and o21ai
    # cells behind 256-to-1 selects, where a swap puts the late input on
    # the fast pin and a clone splits the fanout of a late gate.
    repair_timing_placed -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer,clone,split" \
        -skip_buffer_removal -skip_last_gasp \
        -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(ITE_SETUP_ITERATIONS) -verbose
    report_step repair_setup

    # Hold cells that cost setup. The flow's hold repair pads the phy
    # inputs into the slices against a hold uncertainty of 0.20 ns at the
    # slices' clock pins (see the SDC), and sign-off then finds 0.63 ns of
    # hold and -0.45 ns of setup on one of them (phy_rx_sof[4], run r33).
    # A delay cell on a path under the setup margin is swapped for the next
    # faster cell in the list while setup at its output gains and hold there
    # keeps the margin and a guard of 0.1 ns for the cell's moved placement and
    # rerouted nets. On run r33's routed top this swapped 18 delay cells for
    # buffers and left no phy input under 0.16 ns of setup, with hold 0.24
    # ns or more at those cells.
    set faster {
        sg13g2_dlygate4sd3_1 {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
        sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd1_1 sg13g2_buf_2}
        sg13g2_dlygate4sd1_1 {sg13g2_buf_2}
    }
    set hold_guard [expr {$hold_margin + 0.1}]
    set swapped 0
    for {set round 0} {$round < 3} {incr round} {
        set delay_cells {}
        foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint] {
            foreach pin [[$path_end path] pins] {
                if {[$pin is_top_level_port]} {
                    continue
                }
                set instance [$pin instance]
                if {[dict exists $faster [get_property $instance ref_name]]} {
                    lappend delay_cells [get_full_name $instance]
                }
            }
        }
        set delay_cells [lsort -unique $delay_cells]
        if {[llength $delay_cells] == 0} {
            break
        }
        set swapped_round 0
        foreach name $delay_cells {
            set instance [get_cells $name]
            if {[[sta::sta_to_db_inst $instance] isDoNotTouch]} {
                continue
            }
            set source_cell [get_property $instance ref_name]
            set output [get_pins $name/X]
            set setup_before [get_property $output slack_max]
            set kept $source_cell
            foreach cell [dict get $faster $source_cell] {
                replace_cell $instance $cell
                if {[get_property $output slack_min] < $hold_guard
                        || [get_property $output slack_max] <= $setup_before} {
                    break
                }
                set kept $cell
            }
            if {[get_property $instance ref_name] ne $kept} {
                replace_cell $instance $kept
            }
            if {$kept ne $source_cell} {
                puts [format "eco: %s %s -> %s, setup %.3f -> %.3f ns, hold %.3f ns" $name $source_cell $kept \
                    $setup_before [get_property $output slack_max] [get_property $output slack_min]]
                incr swapped
                incr swapped_round
            }
        }
        if {$swapped_round == 0} {
            break
        }
    }
    # The worst slack that this step reports can be stale after replace_cell
    # (-8.277 ns on run r33's top, where a fresh session read -0.335 ns);
    # the hold repair that follows times the design again
    puts "eco: $swapped delay cells on paths under the setup margin swapped for faster cells"
    report_step swap_delay_cells

    # Weak drivers of long wires on setup paths. Some cells of the library
    # come in one drive strength only (sg13g2_a22oi_1 among them), and the
    # setup repair neither sizes them nor buffers a net with one load: on
    # run r37's top two a22oi_1 drove 66 and 83 fF at 0.88 and 1.11 ns of
    # slew on the worst path, 0.74 and 0.94 ns of delay. Each output on a
    # path under the setup margin whose slew at the slow corner is over
    # ECO_DRIVE_SLEW gets a buffer at the driver that takes all its loads,
    # in up to three rounds. No buffer is taken back here; the stage's check
    # rejects a result that is worse than its source.
    set drive_slew   $::env(ECO_DRIVE_SLEW)
    set drive_cell   sg13g2_buf_8
    set buffered     0
    set refused      [dict create]
    set dbu          [$block getDbUnitsPerMicron]
    for {set round 0} {$round < 3} {incr round} {
        set weak [dict create]
        foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint] {
            foreach pin [[$path_end path] pins] {
                if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
                    continue
                }
                if {[get_property $pin slew_max] > $drive_slew} {
                    dict set weak [get_full_name $pin] $pin
                }
            }
        }
        set buffered_round 0
        dict for {name pin} $weak {
            set instance [$pin instance]
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [[sta::sta_to_db_inst $instance] isDoNotTouch]
                    || [[sta::sta_to_db_net $net] isDoNotTouch]
                    || [get_property $instance ref_name] eq $drive_cell} {
                continue
            }
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $loads] == 0} {
                continue
            }
            if {[dict exists $refused $name]} {
                continue
            }
            set slack_before [get_property $pin slack_max]
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            # The resizer refuses some nets whose loads lie in another module
            # of the hierarchy (RSZ-3017 on run r47's top, at a load in slice
            # 3's return clamp). Such a driver keeps its net; a refusal that
            # left a cell behind stops the pass.
            set cells_before [llength [$block getInsts]]
            if {[catch {insert_buffer -load_pins $loads -buffer_cell $drive_cell \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name eco_drive -net_name eco_drive_net} message]} {
                if {[llength [$block getInsts]] != $cells_before} {
                    error "eco.tcl: buffer after $name refused with a cell left behind: $message"
                }
                puts "eco: no buffer after $name ([get_property $instance ref_name]), refused: $message"
                dict set refused $name 1
                continue
            }
            puts [format "eco: %s after %s (%s), slew %.3f ns, slack %.3f -> %.3f ns" $drive_cell $name \
                [get_property $instance ref_name] [get_property $pin slew_max] $slack_before [get_property $pin slack_max]]
            incr buffered
            incr buffered_round
        }
        if {$buffered_round == 0} {
            break
        }
    }
    puts "eco: $buffered weak drivers on paths under the setup margin buffered, [dict size $refused] refused"
    report_step buffer_weak_drivers

    repair_timing_placed -hold -hold_margin $hold_margin -verbose
    report_step repair_hold

    # Repair leaves every net on a placement estimate, under which an SRAM
    # write-data pin met hold that the extraction missed by 0.063 ns through
    # two rounds (run r44). The extraction is read again before the hold
    # cells, and only the nets that repair changed keep their estimate.
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    est::set_parasitics_src placement
    puts "eco: extraction read again, [estimate_changed_nets $block $net_pins] nets that repair changed estimated"
    report_step extraction_again

    # repair_timing can leave a few endpoints short of the margin (RSZ-0064),
    # mostly slice and SRAM inputs fed straight from a port or a register,
    # where it undoes every buffer that it tries. Each gets a cell at its pin
    # in up to three rounds: a delay cell where setup has the reserve, else a
    # small buffer where setup keeps 0.3 ns, more than the buffer costs at
    # the slow corner.
    set hold_cells [list sg13g2_dlygate4sd1_1 $setup_reserve sg13g2_buf_1 0.3]
    set dbu        [$block getDbUnitsPerMicron]
    set padded     0
    for {set round 0} {$round < 3} {incr round} {
        set short {}
        foreach pin [endpoints_below min $hold_margin] {
            if {[get_property $pin is_port]} {
                continue
            }
            set setup [get_property $pin slack_max]
            foreach {cell reserve} $hold_cells {
                if {$setup >= $reserve} {
                    lappend short $pin $cell
                    break
                }
            }
        }
        if {[llength $short] == 0} {
            break
        }
        foreach {pin cell} $short {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            insert_buffer -load_pins $pin -buffer_cell $cell \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco_hold -net_name eco_hold_net
            # Extraction holds the old net whole
            set net [get_nets -of_objects $pin]
            est::estimate_parasitic_net $net
            foreach driver [get_pins -of_objects $net -filter "direction == output"] {
                foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
                    est::estimate_parasitic_net [get_nets -of_objects $input]
                }
            }
            puts [format "eco: %s before %s, hold %.3f ns, setup %.3f ns" $cell [get_full_name $pin] \
                [get_property $pin slack_min] [get_property $pin slack_max]]
            incr padded
        }
    }
    puts "eco: $padded cells at endpoints under the hold margin"
    hold_isolation 0
    report_step hold_cells

    # Endpoints whose func setup lacks the reserve, for the scan_shift pass
    set tight {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_reserve \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend tight [get_full_name [$path_end pin]]
    }
    set handle [open $::env(RESULTS_DIR)/6_0_eco_func_tight.tcl w]
    puts $handle $tight
    close $handle
    puts "eco: [llength $tight] endpoints with func setup under $setup_reserve ns"

    write_db $::env(RESULTS_DIR)/6_0_eco_func.odb
    exit
}

# ---------------------------------------------------------------------------
# Scan shift pass: hold of the chains and crossings
# ---------------------------------------------------------------------------

set handle [open $snapshot]
lassign [read $handle] before net_pins
close $handle

# The source's SPEF gives a net that the func pass split its old wire,
# without a node at the new cell's pin, and a new net nothing at all.
# Those nets are estimated from placement, as in repair. A net that only
# gained diodes keeps its extraction, as in the func pass.
puts "eco: [estimate_changed_nets $block $net_pins] nets of the func pass estimated"
report_step loaded

# The func pass left some endpoints under the hold margin where func setup
# had no room, and scan_shift, which sees no func setup, would pad them
# too. Every endpoint whose func setup lacks the reserve is left out of
# this pass's hold repair, so that only the paths of shift are padded.
set handle [open $::env(RESULTS_DIR)/6_0_eco_func_tight.tcl]
set tight [dict create]
foreach name [read $handle] {
    dict set tight $name 1
}
close $handle
set left_out 0
foreach pin [endpoints_below min $hold_margin] {
    if {[dict exists $tight [get_full_name $pin]]} {
        set_false_path -hold -to $pin
        incr left_out
    }
}
puts "eco: $left_out scan_shift hold endpoints left out, their func setup under $setup_reserve ns"

puts "eco: [hold_isolation 1] clamp cells and switched-slice nets held"
repair_timing_placed -hold -hold_margin $hold_margin -verbose
hold_isolation 0
report_step repair_hold_shift

# Hold as the check will read it, for the log
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
est::set_parasitics_src placement
puts "eco: extraction read again, [estimate_changed_nets $block $net_pins] nets changed by either pass estimated"
report_step extraction_again

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ---------------------------------------------------------------------------
# Legalization of new cells
# ---------------------------------------------------------------------------

# Unchanged cells are locked, so that only new, resized and moved cells
# move
set locked {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $before $name] && [$instance getPlacementStatus] eq "PLACED"
            && [lrange [dict get $before $name] 0 1] eq [list [[$instance getMaster] getName] [$instance getLocation]]} {
        $instance setPlacementStatus LOCKED
        lappend locked $instance
    }
}

detailed_placement
unlock_cells $locked
check_placement -verbose

# ---------------------------------------------------------------------------
# Wires of changed nets
# ---------------------------------------------------------------------------

# A net is rerouted when its pins changed, or when one of its cells is new,
# resized or moved. Every other net keeps its wires. The func pass's nets
# changed in another session, so the global router is told of them.
set changed_cells {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    set now  [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        lappend changed_cells $instance
    }
}

set rerouted [changed_nets $block $net_pins]
foreach instance $changed_cells {
    foreach term [$instance getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}

# Nets that the source did not have, created by repair before the global
# router's incremental mode began, were left without a wire although they
# were handed to it (29 nets in run r37, 54 in run r38). Each is built
# again inside the incremental mode, with its name, type and pins, so that
# the router takes it as a new net.
set rebuilt 0
foreach name [dict keys $rerouted] {
    if {[dict exists $net_pins $name]} {
        continue
    }
    set net   [dict get $rerouted $name]
    set terms [$net getITerms]
    set ports [$net getBTerms]
    set type  [$net getSigType]
    foreach term $terms {
        $term disconnect
    }
    foreach port $ports {
        $port disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach term $terms {
        $term connect $net
    }
    foreach port $ports {
        $port connect $net
    }
    dict set rerouted $name $net
    incr rebuilt
}
puts "eco: $rebuilt new nets built again for the router"

foreach net [dict values $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    grt::add_net_to_route $net
}
puts "eco: [llength $changed_cells] cells new, resized or moved, [dict size $rerouted] nets rerouted"

global_route -end_incremental
report_step global_route

# ---------------------------------------------------------------------------
# Detailed routing and antennas
# ---------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

detailed_route {*}$route_args
report_step detailed_route

# A rerouted net can break the antenna rule again. Any net over the ratio
# gets diodes, with the cells locked as before, and each round reruns the
# whole detailed route.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas_routed.log]
puts "eco: $antenna_nets nets over the antenna ratio after routing"

if {$antenna_nets > 0} {
    set locked [lock_placed_cells]
    repair_antennas -diode_only
    unlock_cells $locked
    detailed_route {*}$route_args
    report_step antenna_repair
}

# ---------------------------------------------------------------------------
# Fill and results
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# No signal net may be left without a wire: the stage fails, and the whole
# run keeps the flow's variant (run r37's stage left 29 open nets)
set ::unrouted_nets_sourced 1
source [file join [file dirname $::env(LAYER_PARASITICS_FILE)] unrouted_nets.tcl]
set open [unrouted_nets $block]
if {[llength $open] > 0} {
    error "eco.tcl: [llength $open] signal nets without a wire after routing: [lrange $open 0 9]"
}
puts "eco: every signal net has a wire"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
report_step written
