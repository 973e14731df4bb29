# ---------------------------------------------------------------------------
# flat_timing.tcl : flat setup and hold across top and slices
# ---------------------------------------------------------------------------

# Run from the repository root with OpenSTA:
#   sta -no_init -exit scripts/flat_timing.tcl
# FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF, FLAT_SLICE_SPEF,
# FLAT_OUT and FLAT_UNANNOTATED_MAX override the defaults below
proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set top_results   build/flow_top/results/ihp-sg13g2/ite_top/base
set slice_results build/flow_slice/results/ihp-sg13g2/ite_slice/base
set top_netlist   [setting FLAT_TOP_NETLIST   $top_results/6_final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST $slice_results/6_final.v]
set top_spef      [setting FLAT_TOP_SPEF      $top_results/6_final.spef]
set slice_spef    [setting FLAT_SLICE_SPEF    $slice_results/6_final.spef]
set out           [setting FLAT_OUT           build/own/flat_timing]

# Drivers without parasitics that are accepted before the run fails
set unannotated_max [setting FLAT_UNANNOTATED_MAX 0]

set modes   {func func_sw_off scan_shift mbist}
set corners {slow fast}
set slices  {u_slice_0 u_slice_1 u_slice_2 u_slice_3}

# ---------------------------------------------------------------------------
# Session: one mode at one corner
# ---------------------------------------------------------------------------

if {[info exists ::env(FLAT_SESSION)]} {
    lassign $::env(FLAT_SESSION) mode corner
    set results [open $out/$mode.$corner.result w]

    set platform $::env(FLAT_PLATFORM)/lib
    set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    set suffix   [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
    read_liberty $platform/sg13g2_stdcell_[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].lib
    foreach sram {256x64 64x64 256x32} {
        read_liberty $srams/RM_IHPSG13_1P_${sram}_c2_bm_bist_$suffix.lib
    }

    # The slice enters as its netlist, so its registers and wires are timed
    # with the top's; its Liberty view is never read here
    read_verilog $slice_netlist
    read_verilog $top_netlist
    link_design ite_top
    foreach slice $slices {
        if {[llength [get_cells -quiet $slice/*]] == 0} {
            puts $results "ERROR $slice is not linked to the slice netlist"
        }
    }

    if {$top_spef ne ""} {
        read_spef $top_spef
    }
    foreach slice $slices {
        read_spef -path $slice $slice_spef
    }

    # The SDC names slice pins, which are hierarchical pins here and not
    # leaf pins as in sign-off's view; its warnings are kept and counted
    set ::env(SIGNOFF_MODE) $mode
    with_output_to_variable sdc_log {
        read_sdc constraints/ite_top.sdc
    }
    set stream [open $out/$mode.$corner.sdc_log w]
    puts $stream $sdc_log
    close $stream
    puts $results "sdc_warnings [regexp -all -line {^Warning} $sdc_log]"
    set_propagated_clock [all_clocks]

    # Setup figures include recovery and clock gating checks, hold figures
    # removal and gating
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled      1

    # The SDC's set_load on the ports is timed wrongly until the top's
    # parasitics are read again after it
    if {$top_spef ne ""} {
        read_spef $top_spef
    }

    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    set stream [open $out/$mode.$corner.annotation w]
    puts $stream $annotation
    close $stream
    if {[regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
        puts $results "unannotated $count"
    }
    if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> count]} {
        puts $results "partial $count"
    }

    # Slow corner: setup and hold. Fast corner: hold.
    set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
    foreach check $checks {
        set path_delay [dict get {setup max hold min} $check]
        set worst [worst_slack -$path_delay]
        set total [total_negative_slack -$path_delay]
        puts $results "$check [format %.4f $worst] [format %.4f $total]"
        report_checks -path_delay $path_delay -group_path_count 10 -digits 3 \
            -fields {slew cap input_pins} > $out/$mode.$corner.$check.paths
    }
    report_check_types -violators -digits 3 > $out/$mode.$corner.violators
    close $results
    exit 0
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

file mkdir $out
file delete $out/summary.txt
set failed {}
set missing 0
foreach file [list $top_netlist $slice_netlist $slice_spef] {
    if {![file readable $file]} {
        lappend failed "missing $file"
        incr missing
    }
}

# An empty FLAT_TOP_SPEF times a development run without the top's
# parasitics; the run still fails, on that and on the annotation count
if {$top_spef eq ""} {
    lappend failed "the top's parasitics were not read (FLAT_TOP_SPEF empty)"
} elseif {![file readable $top_spef]} {
    lappend failed "missing $top_spef"
    incr missing
}
if {$missing} {
    set stream [open $out/summary.txt w]
    foreach message $failed {
        puts "FAIL $message"
        puts $stream "FAIL $message"
    }
    puts "FLAT TIMING FAIL"
    puts $stream "FLAT TIMING FAIL"
    close $stream
    exit 1
}

# ---------------------------------------------------------------------------
# Sessions, two at a time
# ---------------------------------------------------------------------------

# read_sdc adds to what is loaded and several corners in one session mix
# their clock latencies, so each mode and corner gets a session of its own
set ::env(FLAT_PLATFORM) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sessions {}
foreach corner $corners {
    foreach mode $modes {
        lappend sessions [list $mode $corner]
    }
}

set start [clock seconds]
while {[llength $sessions]} {
    set running {}
    foreach session [lrange $sessions 0 1] {
        lassign $session mode corner
        file delete $out/$mode.$corner.result
        set ::env(FLAT_SESSION) $session
        set command "sta -no_init -threads 1 -exit [info script] > $out/$mode.$corner.log 2>&1; echo \$?"
        lappend running [list $session [open "|[list sh -c $command]" r]]
    }
    unset ::env(FLAT_SESSION)
    foreach entry $running {
        lassign $entry session channel
        set status [string trim [read $channel]]
        catch {close $channel}
        puts "session [join $session { }] ended with status $status"
        if {$status ne "0"} {
            lappend failed "[join $session { }]: the session ended with status $status"
        }
    }
    set sessions [lrange $sessions 2 end]
}
puts "sessions took [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------------------
# Figures and verdict
# ---------------------------------------------------------------------------

set lines {}
set notes {}
lappend lines [format "%-12s %-5s %-6s %10s %12s %12s" mode corner check "WNS (ns)" "TNS (ns)" unannotated]
foreach corner $corners {
    foreach mode $modes {
        set figures [dict create]
        set result $out/$mode.$corner.result
        if {[file exists $result]} {
            set stream [open $result]
            foreach line [split [string trim [read $stream]] "\n"] {
                if {[regexp {^(setup|hold) (\S+) (\S+)$} $line -> check worst total]} {
                    dict set figures $check [list $worst $total]
                } elseif {[regexp {^(unannotated|partial|sdc_warnings) (\d+)$} $line -> kind count]} {
                    dict set figures $kind $count
                } elseif {[regexp {^ERROR (.*)$} $line -> message]} {
                    lappend failed "$mode $corner: $message"
                } else {
                    lappend failed "$mode $corner: unparsed result line '$line'"
                }
            }
            close $stream
        } else {
            lappend failed "$mode $corner: the session wrote no result (see $out/$mode.$corner.log)"
        }

        if {![dict exists $figures sdc_warnings]} {
            lappend failed "$mode $corner: the SDC was not read"
        } elseif {[dict get $figures sdc_warnings]} {
            lappend notes "$mode $corner: [dict get $figures sdc_warnings] warnings on reading the SDC (see $out/$mode.$corner.sdc_log)"
        }

        if {![dict exists $figures unannotated] || ![dict exists $figures partial]} {
            lappend failed "$mode $corner: no parasitic annotation figure"
            set unannotated "-"
        } else {
            set unannotated [expr {[dict get $figures unannotated] + [dict get $figures partial]}]
            if {$unannotated > $unannotated_max} {
                lappend failed "$mode $corner: $unannotated drivers without full parasitics (tolerance $unannotated_max)"
            }
        }

        foreach check [expr {$corner eq "slow" ? {setup hold} : {hold}}] {
            if {![dict exists $figures $check]} {
                lappend failed "$mode $corner: no $check figure"
                lappend lines [format "%-12s %-5s %-6s %10s %12s %12s" $mode $corner $check - - $unannotated]
                continue
            }
            lassign [dict get $figures $check] worst total
            # A worst slack of 1e30 means that no path was timed
            if {![string is double -strict $worst] || abs($worst) > 1e6} {
                lappend failed "$mode $corner: no $check path was timed"
            } elseif {$worst < 0.0} {
                lappend failed "$mode $corner: $check slack $worst ns"
            }
            lappend lines [format "%-12s %-5s %-6s %10s %12s %12s" $mode $corner $check $worst $total $unannotated]
        }
    }
}

lappend lines ""
lappend lines "top netlist    $top_netlist"
lappend lines "slice netlist  $slice_netlist"
lappend lines "top SPEF       [expr {$top_spef eq "" ? "(not read)" : $top_spef}]"
lappend lines "slice SPEF     $slice_spef, read for each of [join $slices {, }]"
lappend lines "RC             as extracted into these files, at both corners"
foreach message $notes {
    lappend lines "NOTE $message"
}
foreach message $failed {
    lappend lines "FAIL $message"
}
lappend lines [expr {[llength $failed] ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]

set stream [open $out/summary.txt w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
exit [expr {[llength $failed] ? 1 : 0}]
