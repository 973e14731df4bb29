# ---------------------------------------------------------------------------
# flat_timing.tcl : flat setup and hold across top and slices
# ---------------------------------------------------------------------------

# Run from the repository root with OpenSTA:
#   sta -no_init -exit scripts/flat_timing.tcl
# The netlists are those of flat_netlist.tcl, which keep the antenna diodes
# whose pins the SPEF files route through (make flat-timing writes them).
# FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF, FLAT_SLICE_SPEF,
# FLAT_SLICE_SPEFS, FLAT_MODES, FLAT_CORNERS, FLAT_OUT and
# FLAT_UNANNOTATED_MAX override the defaults below
proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set top_results   build/flow_top/results/ihp-sg13g2/ite_top/base
set slice_results build/flow_slice/results/ihp-sg13g2/ite_slice/base
set top_netlist   [setting FLAT_TOP_NETLIST   build/own/flat_netlists/ite_top.v]
set slice_netlist [setting FLAT_SLICE_NETLIST build/own/flat_netlists/ite_slice.v]
set top_spef      [setting FLAT_TOP_SPEF      $top_results/6_final.spef]
set slice_spef    [setting FLAT_SLICE_SPEF    $slice_results/6_final.spef]
set out           [setting FLAT_OUT           build/own/flat_timing]

# Drivers without parasitics that are accepted before the run fails
set unannotated_max [setting FLAT_UNANNOTATED_MAX 0]

set slices  {u_slice_0 u_slice_1 u_slice_2 u_slice_3}

# The slice SPEF read for each slice instance
set slice_spefs {}
foreach slice $slices {
    lappend slice_spefs $slice $slice_spef
}
set slice_spefs [setting FLAT_SLICE_SPEFS $slice_spefs]

# A run of fewer modes or corners serves bad inputs only and never passes
set all_modes   {func func_sw_off scan_shift mbist}
set all_corners {slow fast}
set modes       [setting FLAT_MODES   $all_modes]
set corners     [setting FLAT_CORNERS $all_corners]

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

    # Port budgets count from the top register nearest the mean arrival of
    # the top's own registers, as in the specification's port timing; the
    # reference session of this corner found it
    # The SDC sets its own variable mode, so the session's kind is kept apart
    set reference_session [expr {$mode eq "reference"}]
    if {!$reference_session} {
        set stream [open $out/reference.$corner]
        set ::flat_port_reference [read $stream]
        close $stream
    }

    # The SDC names slice pins, which are hierarchical pins here and not
    # leaf pins as in sign-off's view; its warnings are kept and counted
    set ::env(SIGNOFF_MODE) [expr {$mode eq "reference" ? "func" : $mode}]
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

    # Parasitics follow the SDC, whose set_load on the ports is timed wrongly
    # until the SPEF is read after it. The top's SPEF comes first: each
    # slice's SPEF then joins the inner part of every net that crosses the
    # slice's edge to the top's part at the slice pin. Reading the top's SPEF
    # again afterwards drops the inner parts (2,252 drivers in run r28).
    if {$top_spef ne ""} {
        read_spef $top_spef
    }
    foreach {slice file} $slice_spefs {
        read_spef -path $slice $file
    }

    # Outputs that drive no net (the tree's load cells) have nothing to
    # annotate and are not counted. Every other driver without a network,
    # and every driver whose network misses a load, is counted.
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    set stream [open $out/$mode.$corner.annotation w]
    puts $stream $annotation
    close $stream
    set section ""
    set found {}
    set counts {unannotated 0 partial 0 floating 0}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
            set section unannotated
            dict set found unannotated $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
            set section partial
            dict set found partial $count
        } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
                dict incr counts floating
            } else {
                dict incr counts unannotated
            }
        } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line]} {
            dict incr counts partial
        }
    }
    if {[dict size $found] != 2} {
        puts $results "ERROR the parasitic annotation report lacks a count of unannotated or partly annotated drivers"
    } elseif {[dict get $found unannotated] != [dict get $counts unannotated] + [dict get $counts floating]
            || [dict get $found partial] != [dict get $counts partial]} {
        puts $results "ERROR the drivers listed in the parasitic annotation report differ from its counts"
    }
    dict for {kind count} $counts {
        puts $results "$kind $count"
    }

    # Reference session: mean clock arrival at the top's own registers (the
    # slices' registers and the SRAMs left out, as in sign-off's view)
    if {$reference_session} {
        set reference {}
        foreach clock {clk ring_clk} {
            set arrivals {}
            foreach pin [get_pins -of_objects [all_registers -rise_clock $clock -edge_triggered] -filter "is_clock == 1"] {
                set name [get_full_name $pin]
                if {[string match u_slice_* $name] || [string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
                    continue
                }
                set early [get_property $pin arrival_min_rise]
                set late  [get_property $pin arrival_max_rise]
                if {![string is double -strict $early] || ![string is double -strict $late]} {
                    continue
                }
                lappend arrivals [list $name [expr {($early + $late) / 2.0}]]
            }
            if {[llength $arrivals] == 0} {
                puts $results "ERROR no register of the top is clocked by $clock"
                continue
            }
            set sum 0.0
            foreach entry $arrivals {
                set sum [expr {$sum + [lindex $entry 1]}]
            }
            set mean [expr {$sum / [llength $arrivals]}]
            set nearest [lindex [lsort -real -index 1 [lmap entry $arrivals {
                list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]
            }]] 0 0]
            dict set reference $clock $nearest
            puts $results "mean $clock [llength $arrivals] [format %.4f $mean] $nearest"
        }
        set stream [open $out/reference.$corner w]
        puts -nonewline $stream $reference
        close $stream
        close $results
        exit 0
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
foreach file [lsort -unique [concat $top_netlist $slice_netlist [dict values $slice_spefs]]] {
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
foreach slice [dict keys $slice_spefs] {
    if {$slice ni $slices} {
        lappend failed "FLAT_SLICE_SPEFS names $slice, which is no slice instance"
        incr missing
    }
}
foreach name [concat $modes $corners] {
    if {$name ni [concat $all_modes $all_corners]} {
        lappend failed "no mode or corner named $name"
        incr missing
    }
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

# The reference sessions, one a corner, end before the others start
set batches [list [lmap corner $corners {list reference $corner}] $sessions]

set start [clock seconds]
foreach sessions $batches {
    while {[llength $sessions]} {
        set running {}
        foreach session [lrange $sessions 0 1] {
            lassign $session mode corner
            file delete $out/$mode.$corner.result
            if {$mode eq "reference"} {
                file delete $out/reference.$corner
            }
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
}
puts "sessions took [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------------------
# Figures and verdict
# ---------------------------------------------------------------------------

set lines {}
set notes {}
set row "%-12s %-5s %-6s %10s %12s %12s %8s"
lappend lines [format $row mode corner check "WNS (ns)" "TNS (ns)" unannotated partial]
foreach corner $corners {
    set result $out/reference.$corner.result
    set means 0
    if {[file exists $result]} {
        set stream [open $result]
        foreach line [split [string trim [read $stream]] "\n"] {
            if {[regexp {^mean (\S+) (\d+) (\S+) (\S+)$} $line -> clock count mean pin]} {
                lappend notes "$corner: $clock mean arrival $mean ns at $count registers of the top; port budgets count from $pin"
                incr means
            } elseif {[regexp {^(unannotated|partial|floating|sdc_warnings) (\d+)$} $line -> kind count]} {
                # The reference session writes the counts that every session
                # writes; the mode sessions' counts are the ones judged below
                lappend notes "$corner: reference session, $kind $count"
            } elseif {[regexp {^ERROR (.*)$} $line -> message]} {
                lappend failed "reference $corner: $message"
            } else {
                lappend failed "reference $corner: unparsed result line '$line'"
            }
        }
        close $stream
    }
    if {$means != 2} {
        lappend failed "reference $corner: no mean arrival of clk and ring_clk (see $out/reference.$corner.log)"
    }
}
foreach corner $corners {
    foreach mode $modes {
        set figures [dict create]
        set result $out/$mode.$corner.result
        if {[file exists $result]} {
            set stream [open $result]
            foreach line [split [string trim [read $stream]] "\n"] {
                if {[regexp {^(setup|hold) (\S+) (\S+)$} $line -> check worst total]} {
                    dict set figures $check [list $worst $total]
                } elseif {[regexp {^(unannotated|partial|floating|sdc_warnings) (\d+)$} $line -> kind count]} {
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

        if {![dict exists $figures unannotated] || ![dict exists $figures partial] || ![dict exists $figures floating]} {
            lappend failed "$mode $corner: no parasitic annotation figure"
            set unannotated "-"
            set partial "-"
        } else {
            set unannotated [dict get $figures unannotated]
            set partial [dict get $figures partial]
            set count [expr {$unannotated + $partial}]
            if {$count > $unannotated_max} {
                lappend failed "$mode $corner: $count drivers without full parasitics, $unannotated without any and $partial with loads outside their network (tolerance $unannotated_max)"
            }
            lappend notes "$mode $corner: [dict get $figures floating] outputs that drive no net are not counted"
        }

        foreach check [expr {$corner eq "slow" ? {setup hold} : {hold}}] {
            if {![dict exists $figures $check]} {
                lappend failed "$mode $corner: no $check figure"
                lappend lines [format $row $mode $corner $check - - $unannotated $partial]
                continue
            }
            lassign [dict get $figures $check] worst total
            # A worst slack of 1e30 means that no path was timed
            if {![string is double -strict $worst] || abs($worst) > 1e6} {
                lappend failed "$mode $corner: no $check path was timed"
            } elseif {$worst < 0.0} {
                lappend failed "$mode $corner: $check slack $worst ns"
            }
            lappend lines [format $row $mode $corner $check $worst $total $unannotated $partial]
        }
    }
}

lappend lines ""
lappend lines "top netlist    $top_netlist"
lappend lines "slice netlist  $slice_netlist"
lappend lines "top SPEF       [expr {$top_spef eq "" ? "(not read)" : $top_spef}]"
foreach slice $slices {
    if {[dict exists $slice_spefs $slice]} {
        lappend lines [format "%-14s %s" "$slice SPEF" [dict get $slice_spefs $slice]]
    } else {
        lappend lines [format "%-14s %s" "$slice SPEF" "(not read)"]
    }
}
lappend lines "RC             as extracted into these files, at both corners"
if {$modes ne $all_modes || $corners ne $all_corners} {
    lappend failed "only [join $modes {, }] at [join $corners {, }] were timed"
}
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
