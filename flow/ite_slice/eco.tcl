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

set ::clock_tree_built 1
read_sdc $::env(ITE_SDC)
set_propagated_clock [all_clocks]

read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_step loaded

remove_fillers
global_route -start_incremental

# Nets that repair creates or changes lose their extracted parasitics, so
# they are estimated from placement, while every untouched net keeps its
# extracted values (estimate_parasitics would replace them all). Without a
# source, repair_timing cannot buffer at all (RSZ-0075). The global routes
# cannot serve either: the antenna diodes added after detailed routing are
# missing from them (RSZ-0074).
est::set_parasitics_src placement

# ---------------------------------------------------------------------------
# Scan shift pass: antenna diodes, hold of the crossings
# ---------------------------------------------------------------------------

set block    [ord::get_db_block]
set snapshot $::env(RESULTS_DIR)/6_0_eco_before.tcl

if {$mode eq "scan_shift"} {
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
# Flow pass: hold
# ---------------------------------------------------------------------------

set handle [open $snapshot]
lassign [read $handle] before net_pins
close $handle

# Neither repair_design nor setup repair runs here. Run r30's repair_design
# counted the antenna diodes as loads, found 68 nets over the fanout limit
# of 8 that had eight loads or fewer, and put 95 fanout buffers on them,
# mostly sg13g2_buf_1 sized on placement estimates. Extracted, one of them
# drove 460 fF with a 2.9 ns slew in the matcher, and setup fell from
# -0.032 to -1.145 ns.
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
