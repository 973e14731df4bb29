# ---------------------------------------------------------------------------
# eco.tcl : repair of the routed slice on extracted parasitics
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

# Pins within a fraction of their slew or capacitance limit, at any corner
proc electrical_pins {margin} {
    set file $::env(REPORTS_DIR)/6_0_eco_electrical.rpt
    report_check_types -max_slew -max_capacitance -max_count 400 -digits 4 -no_line_splits > $file
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set pins {}
    foreach line $lines {
        if {[llength $line] >= 4 && [string is double -strict [lindex $line 1]]
                && [string is double -strict [lindex $line 2]]} {
            lassign $line pin limit value
            if {$value > (1.0 - $margin) * $limit} {
                lappend pins $pin
            }
        }
    }
    return [lsort -unique $pins]
}

proc dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Next drive strength of the same function (sg13g2_buf_2 to sg13g2_buf_4)
proc next_size {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
        return ""
    }
    set best ""
    set best_drive 1000
    foreach cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $cell]
        if {[regexp "^${family}_(\[0-9\]+)\$" $name -> size] && $size > $drive && $size < $best_drive
                && ![dont_use $name]} {
            set best $name
            set best_drive $size
        }
    }
    return $best
}

# ---------------------------------------------------------------------------
# Views, database and constraints
# ---------------------------------------------------------------------------

# The stage runs twice. The scan_shift pass repairs only the hold of the
# crossings that the tester clocks in phase; the flow mode false-paths them.
# One session cannot hold both modes, since the port budgets of the first
# SDC cannot be replaced.
set mode $::env(ECO_MODE)
if {$mode eq "scan_shift"} {
    set ::SIGNOFF_MODE scan_shift
}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}

read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks as it is read. Read before the SPEF, it picked another
# register than sign-off does, and a phy input path that sign-off read at
# -0.035 ns read +0.031 here (run r35).
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set ::clock_tree_built 1
read_sdc $::env(ITE_SDC)
set_propagated_clock [all_clocks]
report_step loaded

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Scan shift pass: antenna diodes, hold of the crossings
# ---------------------------------------------------------------------------

set block    [ord::get_db_block]
set snapshot $::env(RESULTS_DIR)/6_0_eco_before.tcl

# New nets are estimated from placement, while every untouched net keeps
# its extracted values (estimate_parasitics would replace them all). Without
# a source, repair_timing cannot buffer at all (RSZ-0075). The global routes
# cannot serve either: the antenna diodes added after detailed routing are
# missing from them (RSZ-0074).
if {$mode eq "scan_shift"} {
    est::set_parasitics_src placement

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

    # Diodes on the nets that the source left over the antenna ratio. The
    # source's cells are locked, so that only the diodes are legalized, and
    # jumpers are not used, since they would reroute the net's other layers.
    set locked [lock_placed_cells]
    repair_antennas -diode_only
    unlock_cells $locked
    report_step antenna_diodes

    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    report_step repair_hold_shift

    global_route -end_incremental
    write_db $::env(RESULTS_DIR)/6_0_eco_shift.odb
    exit
}

# ---------------------------------------------------------------------------
# Flow pass: slew and capacitance
# ---------------------------------------------------------------------------

set handle [open $snapshot]
lassign [read $handle] before net_pins
close $handle

# repair_design does not run. Run r30's counted the antenna diodes as loads,
# found 68 nets over the fanout limit of 8 that had eight loads or fewer,
# and put 95 fanout buffers on them, mostly sg13g2_buf_1 sized on placement
# estimates. Extracted, one of them drove 460 fF with a 2.9 ns slew in the
# matcher, and setup fell from -0.032 to -1.145 ns. The driver of each net
# near its slew or capacitance limit is upsized instead. A resized cell
# keeps its nets' extracted parasitics while no estimate source is set.
set electrical_margin $::env(ECO_ELECTRICAL_MARGIN)
for {set round 1} {$round <= 6} {incr round} {
    set drivers {}
    foreach name [electrical_pins $electrical_margin] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "eco: $name is a port, left to the port buffer"
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend drivers [get_full_name [get_cells -of_objects $driver]]
        }
    }
    set resized 0
    foreach cell_name [lsort -unique $drivers] {
        set master [get_name [get_lib_cells -of_objects [get_cells $cell_name]]]
        set bigger [next_size $master]
        if {$bigger eq ""} {
            puts "eco: $cell_name ($master) has no larger size"
            continue
        }
        replace_cell $cell_name $bigger
        puts "eco: $cell_name $master -> $bigger"
        incr resized
    }
    if {$resized == 0} {
        break
    }
}
report_step electrical

# ---------------------------------------------------------------------------
# Flow pass: setup
# ---------------------------------------------------------------------------

# Sizing first, on the extracted wires. Buffers come only where sizing
# leaves a path short, and their nets are then estimated from placement.
# A sizing pass can stop short on one endpoint (RSZ-0062) that the next
# pass still improves, so passes repeat while they gain.
set setup_margin $::env(ECO_SETUP_MARGIN)
set worst [sta::worst_slack_cmd max]
for {set pass 1} {$pass <= 4 && $worst < $setup_margin * 1e-9} {incr pass} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
        -skip_pin_swap -repair_tns 100 -verbose
    report_step repair_setup_sizing
    set previous $worst
    set worst [sta::worst_slack_cmd max]
    if {$worst <= $previous + 1e-12} {
        break
    }
}

est::set_parasitics_src placement
if {[sta::worst_slack_cmd max] < $setup_margin * 1e-9} {
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
    report_step repair_setup_buffers
}

# ---------------------------------------------------------------------------
# Flow pass: hold
# ---------------------------------------------------------------------------

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_step repair_hold

# ---------------------------------------------------------------------------
# Legalization of new cells
# ---------------------------------------------------------------------------

# Unchanged cells are locked, so that only new cells move
set locked {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $before $name] && [$instance getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before $name] 0] eq [[$instance getMaster] getName]} {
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
# resized or moved. Every other net keeps its wires.
set changed_cells {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    set now  [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        lappend changed_cells $instance
    }
}

set rerouted [dict create]
foreach instance $changed_cells {
    foreach term [$instance getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $net_pins $name] || [dict get $net_pins $name] ne [pin_names $net])} {
        dict set rerouted $name $net
    }
}

foreach net [dict values $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed_cells] cells new, resized or moved, [dict size $rerouted] nets rerouted"

global_route -end_incremental
report_step global_route

# ---------------------------------------------------------------------------
# Detailed routing and antennas
# ---------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]

detailed_route {*}$route_args
report_step detailed_route

# A rerouted net can break the antenna rule again. Any net over the ratio
# gets diodes, with the cells locked as in the shift pass, and each round
# reruns the whole detailed route.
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

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
report_step written
