# ---------------------------------------------------------------------------
# eco_check.tcl : extraction and timing of one ECO side
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# The technology LEF gives only the contact a resistance, so Via1 to TopVia2
# are set to the kit's cut values before extraction, as sign-off sets them.
# The nominal SPEF is written here and scaled per corner by eco.mk.
if {[info exists ::env(ECO_EXTRACT_SPEF)]} {
    read_db $::env(ECO_EXTRACT_ODB)
    foreach {layer ohms} $::env(ECO_CUT_RESISTANCE) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_EXTRACT_SPEF)
    exit
}

# ---------------------------------------------------------------------------
# Timing of one mode at one corner
# ---------------------------------------------------------------------------

# One corner a session, with the SPEF read before the SDC, as sign-off
# times it. The port budgets' reference register is picked as the SDC is
# read, nearest the mean arrival at every corner loaded, so a session with
# both corners or without parasitics times the ports from another register.
set ::SIGNOFF_MODE $::env(ECO_CHECK_MODE)
set corner $::env(ECO_CHECK_CORNER)

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}

read_db $::env(ECO_CHECK_ODB)
read_spef -corner $corner $::env(ECO_CHECK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ITE_SDC)
set_propagated_clock [all_clocks]

# Pins over the slew and the capacitance limit
set file [file rootname $::env(ECO_CHECK_TABLE)].rpt
report_check_types -max_slew -max_capacitance -violators -digits 4 -no_line_splits > $file
set handle [open $file]
set lines [split [read $handle] \n]
close $handle
set counts [dict create slew 0 capacitance 0]
set section ""
foreach line $lines {
    if {[regexp {^max (slew|capacitance)$} $line -> section]} {
        continue
    }
    if {[string match "*(VIOLATED)" $line]} {
        if {$section eq ""} {
            error "eco_check.tcl: violation outside a section in $file: $line"
        }
        dict incr counts $section
    }
}

set line [format "%-10s %-5s %9.3f %9.3f %5d %5d" $::SIGNOFF_MODE $corner \
    [sta::worst_slack -max] [sta::worst_slack -min] [dict get $counts slew] [dict get $counts capacitance]]
puts $line
set handle [open $::env(ECO_CHECK_TABLE) w]
puts $handle $line
close $handle
