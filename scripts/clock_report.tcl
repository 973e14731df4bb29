# ---------------------------------------------------------------------------
# clock_report.tcl : clock insertion delay and skew of a routed level
# ---------------------------------------------------------------------------
# Environment: REPORT_ODB (routed database), REPORT_SPEF, REPORT_SDC,
# REPORT_LIBS (Liberty files of one corner, partition views included),
# REPORT_CORNER (its name in the summary), REPORT_OUT (summary file),
# REPORT_PORT_GROUPS (group name, port pattern and clock, for each group)
# and REPORT_PARTITION_PINS (pattern and clock of the partition pins whose
# registers on this level form a group). Fails when a file is missing, a
# clock has no register sinks or no arrival at them, or a group finds no
# register. The parasitic annotation is printed, not judged.

foreach name {REPORT_ODB REPORT_SPEF REPORT_SDC REPORT_LIBS REPORT_CORNER REPORT_OUT} {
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
set port_groups    [expr {[info exists ::env(REPORT_PORT_GROUPS)] ? $::env(REPORT_PORT_GROUPS) : {}}]
set partition_pins [expr {[info exists ::env(REPORT_PARTITION_PINS)] ? $::env(REPORT_PARTITION_PINS) : {}}]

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
# Arrivals
# ---------------------------------------------------------------------------

# A sink's arrival is taken midway between its early and late arrival, as
# the port budgets' reference is
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early in {"" INF -INF} || $late in {"" INF -INF}} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc is_block {inst} {
    return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

# Count, least, mean and greatest of a list of arrivals
proc spread {times} {
    if {[llength $times] == 0} {
        return {0 "" "" ""}
    }
    set sum [tcl::mathop::+ {*}$times]
    return [list [llength $times] [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# The clock pins of the registers (no macros) that a set of nets reaches
# through logic alone, forward to loads or back to drivers. The timer's
# fanin and fanout searches are not available in OpenROAD's shell.
proc port_registers {nets side clock} {
    set registers {}
    foreach inst [all_registers -clock $clock -edge_triggered] {
        set db_inst [sta::sta_to_db_inst $inst]
        if {![[$db_inst getMaster] isBlock]} {
            dict set registers [$db_inst getName] $inst
        }
    }
    set found {}
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {$side eq "from" ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[dict exists $registers [$inst getName]]} {
                dict set found [$inst getName] [dict get $registers [$inst getName]]
                continue
            }
            if {[[$inst getMaster] isBlock]} continue
            foreach other [$inst getITerms] {
                if {$side eq "from" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    set pins {}
    foreach inst [dict values $found] {
        lappend pins {*}[get_pins -of_objects $inst -filter "is_clock == 1"]
    }
    return $pins
}

# Nets of ports or of instance pins
proc port_nets {ports} {
    return [lmap port $ports {[sta::sta_to_db_port $port] getNet}]
}

proc pin_nets {pins} {
    return [lmap pin $pins {[sta::sta_to_db_pin $pin] getNet}]
}

proc pin_arrivals {pins} {
    set times {}
    foreach pin $pins {
        set time [arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return $times
}

# A partition view's insertion delay at a clock pin, as the least and
# greatest of its clock tree paths at this corner
proc view_latency {master pin} {
    if {[info exists ::view_latencies($master/$pin)]} {
        return $::view_latencies($master/$pin)
    }
    set ::view_latencies($master/$pin) {}
    foreach file $::env(REPORT_LIBS) {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp [format {cell *\("?%s"?\)} $master] $text]} continue
        set start [string first "pin(\"$pin\")" $text]
        if {$start < 0} continue
        set body [string range $text $start [expr {$start + 2000}]]
        set found {}
        foreach side {min max} {
            if {[regexp [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side] $body -> value]} {
                lappend found $value
            }
        }
        if {[llength $found] == 2} {
            set ::view_latencies($master/$pin) $found
            break
        }
    }
    return $::view_latencies($master/$pin)
}

set out [open $::env(REPORT_OUT) w]
set failed 0
set row "%-10s %-30s %6s %8s %8s %8s %8s %9s"
puts $out "Clock arrival at corner $::env(REPORT_CORNER), midway between early and late (ns)"
puts $out ""

# ---------------------------------------------------------------------------
# Insertion delay at the registers
# ---------------------------------------------------------------------------

# The level's own registers: their mean is the reference of the port budgets
# and the insertion delay that the integration notes give
set means {}
puts $out [format $row clock group sinks min mean max skew "from mean"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    foreach inst [all_registers -clock $name -edge_triggered] {
        if {[is_block $inst]} continue
        lappend pins {*}[get_pins -of_objects $inst -filter "is_clock == 1"]
    }
    if {[llength $pins] == 0} {
        puts "clock_report: clock $name has no register sinks"
        set failed 1
        continue
    }
    lassign [spread [pin_arrivals $pins]] count low mean high
    if {$count == 0} {
        puts "clock_report: no arrival at the sinks of $name"
        set failed 1
        continue
    }
    dict set means $name $mean
    puts $out [format "$row" $name registers $count [format %.3f $low] [format %.3f $mean] [format %.3f $high] \
        [format %.3f [expr {$high - $low}]] 0.000]
}

# ---------------------------------------------------------------------------
# Groups that exchange data
# ---------------------------------------------------------------------------

proc group_line {clock label times} {
    upvar out out failed failed means means row row
    lassign [spread $times] count low mean high
    if {$count == 0} {
        puts "clock_report: group $label of $clock has no arrival"
        set failed 1
        return
    }
    puts $out [format $row $clock $label $count [format %.3f $low] [format %.3f $mean] [format %.3f $high] \
        [format %.3f [expr {$high - $low}]] [format %+.3f [expr {$mean - [dict get $means $clock]}]]]
}

set partitions {}
foreach clock [dict keys $means] {
    # Registers at the level's ports
    foreach {label pattern group_clock} $port_groups {
        if {$group_clock ne $clock} continue
        set inputs  [get_ports -quiet $pattern -filter "direction == input"]
        set outputs [get_ports -quiet $pattern -filter "direction == output"]
        set pins [lsort -unique [concat [port_registers [port_nets $inputs] from $clock] \
            [port_registers [port_nets $outputs] to $clock]]]
        if {[llength $pins] == 0} {
            puts "clock_report: no register at the $label ports"
            set failed 1
            continue
        }
        group_line $clock "$label ports" [pin_arrivals $pins]
    }

    # Each partition: the top's registers at its pins, and its own registers,
    # at its clock pin's arrival plus the view's insertion delay
    foreach inst [get_cells -quiet *] {
        if {![is_block $inst]} continue
        set master [get_property $inst ref_name]
        set view {}
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
            set view [view_latency $master [get_property $pin lib_pin_name]]
            if {[llength $view]} {
                set clock_pin $pin
                break
            }
        }
        if {[llength $partition_pins] == 0} continue
        if {[llength $view] == 0} continue
        set name [get_full_name $inst]
        set inputs {}
        set outputs {}
        foreach {pattern pin_clock} $partition_pins {
            if {$pin_clock ne $clock} continue
            lappend inputs  {*}[get_pins -quiet $name/$pattern -filter "direction == input"]
            lappend outputs {*}[get_pins -quiet $name/$pattern -filter "direction == output"]
        }
        set pins [lsort -unique [concat [port_registers [pin_nets $inputs] to $clock] \
            [port_registers [pin_nets $outputs] from $clock]]]
        if {[llength $pins]} {
            group_line $clock "$name top side" [pin_arrivals $pins]
            dict set partitions $name 1
        } elseif {![dict exists $partitions $name]} {
            dict set partitions $name 0
        }
        set at_pin [arrival $clock_pin]
        if {$at_pin eq ""} {
            puts "clock_report: no arrival at [get_full_name $clock_pin]"
            set failed 1
            continue
        }
        lassign $view least greatest
        set inside [list [expr {$at_pin + $least}] [expr {$at_pin + ($least + $greatest) / 2.0}] [expr {$at_pin + $greatest}]]
        lassign $inside low mean high
        puts $out [format $row $clock "$name registers (view)" view [format %.3f $low] [format %.3f $mean] \
            [format %.3f $high] [format %.3f [expr {$high - $low}]] [format %+.3f [expr {$mean - [dict get $means $clock]}]]]
    }

    # SRAM clock pins: every other macro's clock pins
    set times {}
    foreach inst [get_cells -quiet -hierarchical *] {
        if {![is_block $inst] || [llength [view_latency [get_property $inst ref_name] clk]]} continue
        foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock == 1"] {
            if {[llength [get_property $pin clocks]] && [get_name [get_property $pin clocks]] eq $clock} {
                set time [arrival $pin]
                if {$time ne ""} {
                    lappend times $time
                }
            }
        }
    }
    if {[llength $times]} {
        group_line $clock "SRAM clock pins" $times
    }
}

dict for {name found} $partitions {
    if {!$found} {
        puts "clock_report: no top register at the pins of $name"
        set failed 1
    }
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
