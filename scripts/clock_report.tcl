# ---------------------------------------------------------------------------
# clock_report.tcl : clock insertion delay and skew of a routed level
# ---------------------------------------------------------------------------
# Environment: REPORT_ODB (routed database), REPORT_SPEF, REPORT_SDC,
# REPORT_LIBS (Liberty files of one corner), REPORT_OUT (summary file).
# Fails when a file is missing or a clock has no register sinks or no
# arrival at them. The parasitic annotation is printed, not judged.

foreach name {REPORT_ODB REPORT_SPEF REPORT_SDC REPORT_LIBS REPORT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_report: $name is not set"
        exit 2
    }
}
foreach file [concat $::env(REPORT_ODB) $::env(REPORT_SPEF) $::env(REPORT_SDC) $::env(REPORT_LIBS)] {
    if {![file exists $file]} {
        puts "clock_report: missing $file"
        exit 2
    }
}

# ---------------------------------------------------------------------------
# Design, constraints and parasitics
# ---------------------------------------------------------------------------

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_ODB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Insertion delay and skew at the register clock pins
# ---------------------------------------------------------------------------

set out [open $::env(REPORT_OUT) w]
puts $out [format "%-10s %8s %10s %10s %10s %10s" clock sinks min_ns mean_ns max_ns skew_ns]
set failed 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [get_pins -quiet -of_objects [all_registers -clock $name -edge_triggered] -filter "is_clock == 1"]
    if {[llength $pins] == 0} {
        puts "clock_report: clock $name has no register sinks"
        set failed 1
        continue
    }
    set low  1e9
    set high -1e9
    set sum  0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set low  [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        set sum  [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        puts "clock_report: no arrival at the sinks of $name"
        set failed 1
        continue
    }
    puts $out [format "%-10s %8d %10.3f %10.3f %10.3f %10.3f" $name $count $low [expr {$sum / $count}] $high [expr {$high - $low}]]
}

# Skew as the timer reports it, between launch and capture pairs
report_clock_skew -setup -digits 3 > $::env(REPORT_OUT).skew
close $out

# Parasitic annotation, for the reader
report_parasitic_annotation
puts [exec cat $::env(REPORT_OUT)]
if {$failed} {
    exit 1
}
