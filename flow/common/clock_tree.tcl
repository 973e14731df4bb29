# ---------------------------------------------------------------------------
# clock_tree.tcl : clock roots, partitions, SRAM clocks and leaves after CTS
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set clock_buffer sg13g2_buf_16
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_tree_arrival {pin} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "clock_tree.tcl: no clock arrival at $pin"
    }
    return $arrival
}

proc clock_tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# ---------------------------------------------------------------------------
# Root buffer and trunk
# ---------------------------------------------------------------------------

# The tree builder puts each root buffer at the centre of its sinks and
# leaves the wire from the clock pin to it unbuffered, which gave the slice's
# clk port 398 fF and 1.26 ns of slew behind the outside driver (run r16).
# A root buffer is placed at the pin, and repeaters split every trunk wire
# into legs of at most ITE_CLOCK_TRUNK_LEG um. The register tree's delay
# buffers were sized against the slow port net, so the arrivals at both
# roots are taken before and after. A trunk to a partition's clock pin takes
# legs of ITE_CLOCK_PARTITION_LEG um where the level sets it: at 400 um the
# ring_clk trunk to u_slice_3 alone took 2.6 ns at the slow corner (run r29),
# which the clk tree must match at that partition in scan shift.
set trunk_leg [expr {double($::env(ITE_CLOCK_TRUNK_LEG))}]
set partition_leg $trunk_leg
if {[info exists ::env(ITE_CLOCK_PARTITION_LEG)]} {
    set partition_leg [expr {double($::env(ITE_CLOCK_PARTITION_LEG))}]
}
set rebalance {}

foreach port $::env(ITE_CLOCK_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "clock_tree.tcl: no port $port"
    }
    set macro_root "clkbuf_0_$port"
    set register_root "clkbuf_regs_0_$port"
    set before {}
    foreach root [list $macro_root $register_root] {
        if {[$block findInst $root] ne "NULL"} {
            dict set before $root [clock_tree_arrival $root/A]
        }
    }

    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, [$core xMin] / double($dbu) + 5), [$core xMax] / double($dbu) - 10)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, [$core yMin] / double($dbu) + 2), [$core yMax] / double($dbu) - 6)}]
    insert_buffer -net $port -buffer_cell $clock_buffer -location [list $x $y] \
        -buffer_name ${port}_root_buffer -net_name ${port}_trunk
    set root_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set trunk [[$root_buffer findITerm X] getNet]
    puts "clock_tree.tcl: [$root_buffer getName] at [format {%.1f %.1f} $x $y] drives [$trunk getName]"
    if {[info exists ::ite_partition_clocks]} {
        foreach held $::ite_partition_clocks {
            lassign $held inst_name pin_name port_name
            if {$port_name eq $port} {
                [[$block findInst $inst_name] findITerm $pin_name] connect $trunk
            }
        }
    }

    foreach load [$trunk getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [$load getAvgXY] found load_x load_y
        set dx [expr {$load_x / double($dbu) - $x}]
        set dy [expr {$load_y / double($dbu) - $y}]
        set length [expr {abs($dx) + abs($dy)}]
        set leg [expr {[[$load getInst] isBlock] ? $partition_leg : $trunk_leg}]
        set repeaters [expr {int(ceil($length / $leg)) - 1}]
        set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"

        # Repeaters follow the vertical leg, then the horizontal one
        for {set i 1} {$i <= $repeaters} {incr i} {
            set along [expr {$length * $i / ($repeaters + 1)}]
            if {$along <= abs($dy)} {
                set repeater_x $x
                set repeater_y [expr {$y + ($dy < 0 ? -$along : $along)}]
            } else {
                set repeater_x [expr {$x + ($dx < 0 ? -1 : 1) * ($along - abs($dy))}]
                set repeater_y [expr {$y + $dy}]
            }
            insert_buffer -load_pins [get_pins $pin] -buffer_cell $clock_buffer \
                -location [list $repeater_x $repeater_y] -buffer_name ${port}_trunk_buffer -net_name ${port}_trunk
        }
        if {$repeaters > 0} {
            puts "clock_tree.tcl: $repeaters trunk repeaters ahead of $pin ([format %.0f $length] um)"
        }
    }

    if {[dict size $before] == 2} {
        estimate_parasitics -placement
        set macro_gain    [expr {[dict get $before $macro_root] - [clock_tree_arrival $macro_root/A]}]
        set register_gain [expr {[dict get $before $register_root] - [clock_tree_arrival $register_root/A]}]
        dict set rebalance $port [expr {$macro_gain - $register_gain}]
    }
}

# ---------------------------------------------------------------------------
# Register tree against the macro tree
# ---------------------------------------------------------------------------

# The trunk changes both roots' arrivals by different amounts. Where it sped
# the macro tree more, delay buffers ahead of the register tree's root are
# taken out, and where it sped the register tree more, buffers are added
# there, so both trees keep the balance that the tree builder gave them.
dict for {port lead} $rebalance {
    set chain {}
    set net [[[$block findInst clkbuf_regs_0_$port] findITerm A] getNet]
    while {1} {
        set driver [clock_tree_driver $net]
        if {$driver eq "" || ![string match delaybuf_* [$driver getName]] || [llength [$net getITerms]] != 2} break
        set chain [linsert $chain 0 [$driver getName]]
        set net [[$driver findITerm A] getNet]
    }
    if {[llength $chain] > 0} {
        set first [clock_tree_arrival [lindex $chain 0]/A]
        set last  [clock_tree_arrival clkbuf_regs_0_$port/A]
        set step  [expr {($last - $first) / [llength $chain]}]
    } else {
        set step 0.12
    }
    set count [expr {min([llength $chain], int(round($lead / $step)))}]
    puts "clock_tree.tcl: $port macro tree gained [format %.3f $lead] ns over the register tree,\
          which has [llength $chain] delay buffers of [format %.3f $step] ns; [expr {abs($count)}]\
          [expr {$count >= 0 ? "removed" : "added"}]"
    if {$count > 0} {
        remove_buffers {*}[get_cells [lrange $chain 0 [expr {$count - 1}]]]
    }
    set head [expr {[llength $chain] > 0 ? "[lindex $chain 0]/A" : "clkbuf_regs_0_$port/A"}]
    for {set i $count} {$i < 0} {incr i} {
        set iterm [[$block findInst [lindex [split $head /] 0]] findITerm A]
        lassign [$iterm getAvgXY] found head_x head_y
        insert_buffer -load_pins [get_pins $head] -buffer_cell $clock_buffer \
            -location [list [expr {$head_x / double($dbu)}] [expr {$head_y / double($dbu)}]] \
            -buffer_name delaybuf_root_$port -net_name delaynet_root_$port
        set head "[[clock_tree_driver [$iterm getNet]] getName]/A"
    }
}

# ---------------------------------------------------------------------------
# SRAM clocks
# ---------------------------------------------------------------------------

# The tree builder delays the SRAMs' clock pins to the registers' mean. The
# SRAMs' hold time on their inputs (0.85 ns at the slow corner) and their
# 5.2 ns clock-to-output both gain from an early clock, and their address
# and data inputs have setup to spare, so the delay buffers that serve one
# SRAM alone are taken out.
set early {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set master [[$inst getMaster] getName]
    set listed 0
    foreach pattern $::env(ITE_CLOCK_EARLY_MACROS) {
        if {[string match $pattern $master]} { set listed 1 }
    }
    if {!$listed} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set below $inst
        while {1} {
            set driver ""
            set others 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                    continue
                }
                set load [$other getInst]
                if {$load ne $inst && $load ne $below && ![string match clkload* [$load getName]]} {
                    incr others
                }
            }
            if {$driver eq "" || $others > 0 || [$driver isBlock] || [$driver findITerm A] eq "NULL"} break
            if {[string match *delaybuf_* [$driver getName]]} {
                lappend early [$driver getName]
            }
            set below $driver
            set net [[$driver findITerm A] getNet]
        }
    }
}
set early [lsort -unique $early]
puts "clock_tree.tcl: [llength $early] delay buffers taken from SRAM clocks"
if {[llength $early] > 0} {
    remove_buffers {*}[get_cells $early]
}

# ---------------------------------------------------------------------------
# Wide leaves
# ---------------------------------------------------------------------------

# Behind a clock gate the tree builder clusters no sinks, so a leaf buffer
# of a slot's beat registers drove up to seven of them across 500 um, and
# their clock pins saw 440 ps of slew at typical once routed (run r16). A
# leaf whose sinks span more than ITE_CLOCK_LEAF_SPAN um is cut at the
# widest gap along the longer side of its sinks' box, and each part again,
# until no group spans more than that. Each group goes behind a buffer of
# its own, so every sink of the leaf gains the same level. Cut by count
# along one side only, a group kept two beat registers 900 um apart in the
# other direction, and the far one saw 243.5 ps at typical (run r29). A
# register or clock gate that hangs on a branch net further than that from
# its buffer gets a copy of that buffer of its own, placed next to it. Where
# that copy or a group's buffer stands more than ITE_CLOCK_TRUNK_LEG um from
# the driver of its input, repeaters split the wire as on the trunks:
# unsplit, the 2 mm wire to the host interface's head clock gate added
# 0.96 ns to the skid registers' clock, where hold repair stopped at
# -0.225 ns (run r27).

# A buffer like the driver's, fed from the net given, takes over the group
proc clock_tree_buffer {net driver group name} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $net
    [$copy findITerm X] connect $copy_net
    foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    clock_tree_center $copy $group
    return $copy_net
}

# Repeaters every leg along the wire from the net's driver to a buffer's input
proc clock_tree_repeat {inst leg buffer_cell} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set driver [clock_tree_driver [[$inst findITerm A] getNet]]
    if {$driver eq ""} {
        return 0
    }
    lassign [$driver getLocation] x y
    lassign [$inst getLocation] load_x load_y
    set x  [expr {$x / double($dbu)}]
    set y  [expr {$y / double($dbu)}]
    set dx [expr {$load_x / double($dbu) - $x}]
    set dy [expr {$load_y / double($dbu) - $y}]
    set length [expr {abs($dx) + abs($dy)}]
    set repeaters [expr {int(ceil($length / $leg)) - 1}]
    for {set i 1} {$i <= $repeaters} {incr i} {
        set along [expr {$length * $i / ($repeaters + 1)}]
        if {$along <= abs($dy)} {
            set repeater_x $x
            set repeater_y [expr {$y + ($dy < 0 ? -$along : $along)}]
        } else {
            set repeater_x [expr {$x + ($dx < 0 ? -1 : 1) * ($along - abs($dy))}]
            set repeater_y [expr {$y + $dy}]
        }
        insert_buffer -load_pins [get_pins [$inst getName]/A] -buffer_cell $buffer_cell \
            -location [list $repeater_x $repeater_y] -buffer_name clkbuf_stray_repeater -net_name clkbuf_stray_leg
    }
    return [expr {max($repeaters, 0)}]
}

# Cuts at the widest gap along the longer side until no group spans more
# than the limit
proc clock_tree_cut {sinks span} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set width  [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}]
    set height [expr {([lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    if {[llength $sinks] < 2 || $width + $height <= $span} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $sinks]} {incr i} {
        set gap [expr {[lindex $sinks $i $axis] - [lindex $sinks [expr {$i - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    return [concat [clock_tree_cut [lrange $sinks 0 [expr {$cut - 1}]] $span] \
                   [clock_tree_cut [lrange $sinks $cut end] $span]]
}

# The buffer goes to the sink nearest the group's centre, since the centre
# itself can fall on an SRAM or between distant sinks
proc clock_tree_center {inst group} {
    set center_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group])}]
    set nearest [lindex $group 0]
    foreach sink $group {
        if {abs([lindex $sink 1] - $center_x) + abs([lindex $sink 2] - $center_y) <
            abs([lindex $nearest 1] - $center_x) + abs([lindex $nearest 2] - $center_y)} {
            set nearest $sink
        }
    }
    $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
    $inst setPlacementStatus PLACED
}

set leaf_span [expr {double($::env(ITE_CLOCK_LEAF_SPAN))}]
set split 0
set moved 0
set repeated 0
set queue {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend queue $net
    }
}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [clock_tree_driver $net]
    if {$driver eq "" || [[$driver getMaster] getName] ne $clock_buffer} continue
    set sinks {}
    set branches 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            incr branches
            continue
        }
        lassign [$iterm getAvgXY] found sink_x sink_y
        lappend sinks [list $iterm $sink_x $sink_y]
    }

    if {$branches > 0} {
        lassign [$driver getLocation] driver_x driver_y
        foreach sink $sinks {
            if {[[[lindex $sink 0] getInst] isBlock]} continue
            if {(abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y)) / double($dbu) > $leaf_span} {
                clock_tree_buffer [[$driver findITerm A] getNet] $driver [list $sink] clkbuf_stray_$moved
                incr repeated [clock_tree_repeat [$block findInst clkbuf_stray_$moved] $trunk_leg $clock_buffer]
                incr moved
            }
        }
        continue
    }

    set groups [clock_tree_cut $sinks $leaf_span]
    if {[llength $groups] < 2} continue

    # Every group gets a buffer, so all sinks of the leaf stay one level apart
    set i 0
    foreach group $groups {
        clock_tree_buffer $net $driver $group clkbuf_split_${split}_$i
        incr repeated [clock_tree_repeat [$block findInst clkbuf_split_${split}_$i] $trunk_leg $clock_buffer]
        incr i
    }
    incr split
}
puts "clock_tree.tcl: $split wide clock leaves split, $moved distant sinks moved to copies of their buffer, $repeated repeaters ahead of the copies"

# ---------------------------------------------------------------------------
# Fanout
# ---------------------------------------------------------------------------

# Behind a clock gate the tree builder left root buffers driving 16 leaf
# buffers in the slice and 32 registers at the top, over Liberty's fanout
# limit of 8 (run r28). The loads of every clock buffer that drives more
# than eight are cut along the longer side into groups of eight at most,
# each behind a buffer of its own, so that all of them gain one level.
set fanout_limit 8
set fanned 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_tree_driver $net]
    if {$driver eq "" || [[$driver getMaster] getName] ne $clock_buffer} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found load_x load_y
        lappend loads [list $iterm $load_x $load_y]
    }
    if {[llength $loads] <= $fanout_limit} continue
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
    for {set i 0} {$i < $groups} {incr i} {
        set group [lrange $loads [expr {$i * [llength $loads] / $groups}] [expr {($i + 1) * [llength $loads] / $groups - 1}]]
        clock_tree_buffer $net $driver $group clkbuf_fanout_${fanned}_$i
    }
    incr fanned
}
puts "clock_tree.tcl: $fanned clock nets over a fanout of $fanout_limit split"

# ---------------------------------------------------------------------------
# Partitions against the registers
# ---------------------------------------------------------------------------

# Each partition's clock pin is delayed so that its registers (the pin's
# arrival plus the insertion delay of its timing view, taken midway between
# the view's shortest and longest clock tree path) lead the mean arrival at
# the top's own registers by ITE_CLOCK_PARTITION_LEAD, given for the slow
# and the fast corner. The partitions are balanced last, since the leaf and
# fanout splits above moved the top's registers: balanced ahead of them and
# on the platform's clock wire values, run r29 had the partitions within
# 0.06 ns of a 3.480 ns mean, and sign-off's parasitics of the routed top
# put them 0.40 to 0.56 ns after the mean at the slow corner and 0.37 to
# 0.43 ns at the fast one.

# With both corners loaded, the latest arrival is the slow corner's under
# the SDC's late derate and the earliest the fast corner's under its early
# derate. Both are taken back to their nominal value, which the view's
# insertion delay and the port budgets' mean arrival use.
proc clock_tree_nominal {pin} {
    set pins [get_pins $pin]
    set late  [get_property $pins arrival_max_rise]
    set early [get_property $pins arrival_min_rise]
    if {$late in {"" INF -INF} || $early in {"" INF -INF}} {
        error "clock_tree.tcl: no clock arrival at $pin"
    }
    return [list [expr {$late / 1.05}] [expr {$early / 0.95}]]
}

proc clock_tree_view_latency {master pin} {
    set latencies {}
    foreach corner {SLOW FAST} {
        foreach file $::env(${corner}_LIB_FILES) {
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
                lappend latencies [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
                break
            }
        }
    }
    if {[llength $latencies] != 2} {
        error "clock_tree.tcl: no clock tree path for $master/$pin in SLOW_LIB_FILES and FAST_LIB_FILES"
    }
    return $latencies
}

# Mean nominal arrival at the top's own registers, slow and fast
proc clock_tree_register_mean {clock} {
    set slow 0.0
    set fast 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
        if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} continue
        lassign [clock_tree_nominal [get_full_name $pin]] late early
        set slow [expr {$slow + $late}]
        set fast [expr {$fast + $early}]
        incr count
    }
    if {$count == 0} {
        error "clock_tree.tcl: clock $clock reaches no register"
    }
    return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}

# Partition clock pins of a port, as inst/pin
proc clock_tree_partition_pins {port} {
    set pins {}
    foreach held $::ite_partition_clocks {
        lassign $held inst_name pin_name port_name
        if {$port_name eq $port} {
            lappend pins $inst_name/$pin_name
        }
    }
    return $pins
}

# Delay buffers ahead of the load pins, placed at the first of them
proc clock_tree_delay {pins count name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [[$block findITerm [lindex $pins 0]] getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -load_pins [get_pins $pins] -buffer_cell sg13g2_buf_16 \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $name -net_name ${name}_net
    }
}

# Delay buffers named by the prefix that drive the pin, nearest first
proc clock_tree_chain {pin prefix} {
    set block [ord::get_db_block]
    set chain {}
    set net [[$block findITerm $pin] getNet]
    while {1} {
        set driver [clock_tree_driver $net]
        if {$driver eq "" || ![string match $prefix* [$driver getName]] || [llength [$net getITerms]] != 2} break
        lappend chain [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# A chain of buffers adds about this much at the slow and the fast corner;
# each round measures it again on the chains built so far
set delay_steps {0.12 0.06}
proc clock_tree_measure_steps {pins prefix steps} {
    set slow 0.0
    set fast 0.0
    set count 0
    foreach pin $pins {
        set chain [clock_tree_chain $pin $prefix]
        if {[llength $chain] == 0} continue
        lassign [clock_tree_nominal $pin] pin_slow pin_fast
        lassign [clock_tree_nominal [lindex $chain end]/A] head_slow head_fast
        set slow [expr {$slow + $pin_slow - $head_slow}]
        set fast [expr {$fast + $pin_fast - $head_fast}]
        incr count [llength $chain]
    }
    if {$count == 0} {
        return $steps
    }
    return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}

# Buffers that bring a pin closest to its targets at both corners: the
# count where the slow and the fast error are equal and opposite
proc clock_tree_count {needs steps} {
    lassign $needs slow fast
    lassign $steps slow_step fast_step
    return [expr {int(round(($slow + $fast) / ($slow_step + $fast_step)))}]
}

# Adds or removes delay buffers at each pin until every count is zero
proc clock_tree_settle {pins prefix targets} {
    upvar delay_steps delay_steps
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set delay_steps [clock_tree_measure_steps $pins $prefix $delay_steps]
        set changed 0
        foreach pin $pins {
            lassign [clock_tree_nominal $pin] slow fast
            lassign [dict get $targets $pin] target_slow target_fast
            set count [clock_tree_count [list [expr {$target_slow - $slow}] [expr {$target_fast - $fast}]] $delay_steps]
            if {$count > 0} {
                clock_tree_delay [list $pin] $count $prefix[lindex [split $pin /] 0]
                incr changed
            } elseif {$count < 0} {
                set chain [clock_tree_chain $pin $prefix]
                set removed [lrange $chain 0 [expr {min(-$count, [llength $chain]) - 1}]]
                if {[llength $removed] > 0} {
                    remove_buffers {*}[get_cells $removed]
                    incr changed
                }
            }
        }
        if {$changed == 0} break
    }
    estimate_parasitics -placement
}

proc clock_tree_report {port pins latencies mean} {
    foreach pin $pins {
        lassign [clock_tree_nominal $pin] slow fast
        lassign [dict get $latencies $pin] latency_slow latency_fast
        puts [format "clock_tree.tcl: %s at %.3f / %.3f ns, registers %+.3f / %+.3f ns from the top's %s mean (slow / fast), %d delay buffers" \
            $pin $slow $fast [expr {$slow + $latency_slow - [lindex $mean 0]}] [expr {$fast + $latency_fast - [lindex $mean 1]}] \
            $port [llength [clock_tree_chain $pin delaybuf_]]]
    }
}

# The tree builder's roots of a port, up to their load on the root buffer's net
proc clock_tree_roots {port} {
    set block [ord::get_db_block]
    set root_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set roots {}
    foreach root [list clkbuf_0_$port clkbuf_regs_0_$port] {
        set inst [$block findInst $root]
        if {$inst eq "NULL"} continue
        while {1} {
            set driver [clock_tree_driver [[$inst findITerm A] getNet]]
            if {$driver eq "" || $driver eq $root_buffer} break
            set inst $driver
        }
        if {$driver eq $root_buffer} {
            lappend roots [$inst getName]/A
        }
    }
    return [lsort -unique $roots]
}

if {[info exists ::ite_partition_clocks] && [llength $::ite_partition_clocks] > 0} {
    # Clock wires are estimated from here on with the calibrated layer
    # values. On run r29's placement the partitions' offsets estimated so
    # came within 0.04 ns of the global-route estimate, where the platform's
    # values had put the top's registers 0.3 ns late.
    foreach corner {slow fast} {
        set_wire_rc -clock -layer $::env(ITE_CLOCK_WIRE_LAYER) -corner $corner
    }

    lassign $::env(ITE_CLOCK_PORTS) main_port ring_port
    set lead [lrange $::env(ITE_CLOCK_PARTITION_LEAD) 0 1]
    set main_pins [clock_tree_partition_pins $main_port]
    set main_roots [clock_tree_roots $main_port]
    set ring_roots [clock_tree_roots $ring_port]
    set latencies {}
    foreach pin $main_pins {
        lassign [split $pin /] inst_name pin_name
        dict set latencies $pin [clock_tree_view_latency [[[$block findInst $inst_name] getMaster] getName] $pin_name]
    }

    # A partition that is late even without delay buffers at its pin is met
    # by one chain common to both of the tree builder's roots, so that no
    # register pair sees it as skew
    set common 0
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set mean [clock_tree_register_mean $main_port]
        set count 0
        foreach pin $main_pins {
            lassign [clock_tree_nominal $pin] slow fast
            lassign [dict get $latencies $pin] latency_slow latency_fast
            set needs [list [expr {[lindex $mean 0] - [lindex $lead 0] - $slow - $latency_slow}] \
                            [expr {[lindex $mean 1] - [lindex $lead 1] - $fast - $latency_fast}]]
            set count [expr {min($count, [clock_tree_count $needs $delay_steps])}]
        }
        if {$count >= 0 || [llength $main_roots] == 0} break
        clock_tree_delay $main_roots [expr {-$count}] delaybuf_common_$main_port
        incr common [expr {-$count}]
    }
    puts "clock_tree.tcl: $common common delay buffers ahead of [join $main_roots { and }]"

    estimate_parasitics -placement
    set mean [clock_tree_register_mean $main_port]
    set targets {}
    foreach pin $main_pins {
        lassign [dict get $latencies $pin] latency_slow latency_fast
        dict set targets $pin [list [expr {[lindex $mean 0] - [lindex $lead 0] - $latency_slow}] \
                                    [expr {[lindex $mean 1] - [lindex $lead 1] - $latency_fast}]]
    }
    clock_tree_settle $main_pins delaybuf_ $targets
    set mean [clock_tree_register_mean $main_port]
    puts [format "clock_tree.tcl: %s registers at %.3f / %.3f ns (slow / fast)" $main_port {*}$mean]
    clock_tree_report $main_port $main_pins $latencies $mean

    # In scan shift both clocks come in phase from one source, and each
    # partition's own sign-off times its crossings with both clock pins in
    # phase, so every partition's ring_clk pin is balanced against its clk
    # pin, and the top's ring_clk registers against its clk registers. The
    # ring_clk trunk to the far partitions is longer than the clk tree
    # allows (run r29: 2.6 ns to u_slice_3 at the slow corner against 1.3),
    # so where a partition's ring_clk pin, or the mean of the top's ring_clk
    # registers, is later than clk, a chain ahead of the whole clk tree
    # delays every clk sink alike. The port budgets count from the mean
    # arrival and keep their margins.
    if {$ring_port ne ""} {
        set ring_pins {}
        foreach pin [clock_tree_partition_pins $ring_port] {
            set inst_name [lindex [split $pin /] 0]
            set main_pin [lsearch -inline -glob $main_pins $inst_name/*]
            if {$main_pin ne ""} {
                lappend ring_pins $pin
                dict set partners $pin $main_pin
            }
        }
        set ring_mean [clock_tree_register_mean $ring_port]
        set shortfall [list [expr {[lindex $ring_mean 0] - [lindex $mean 0]}] [expr {[lindex $ring_mean 1] - [lindex $mean 1]}]]
        foreach pin $ring_pins {
            set ring [clock_tree_nominal $pin]
            set main [clock_tree_nominal [dict get $partners $pin]]
            foreach i {0 1} {
                lset shortfall $i [expr {max([lindex $shortfall $i], [lindex $ring $i] - [lindex $main $i])}]
            }
        }
        set count [expr {max(0, int(ceil(max([lindex $shortfall 0] / [lindex $delay_steps 0], [lindex $shortfall 1] / [lindex $delay_steps 1]))))}]
        set root_buffer [[lindex [[[$block findBTerm $main_port] getNet] getITerms] 0] getInst]
        lassign [$root_buffer getLocation] root_x root_y
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -net [[[$root_buffer findITerm X] getNet] getName] -buffer_cell $clock_buffer \
                -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
                -buffer_name delaybuf_source_$main_port -net_name delaynet_source_$main_port
        }
        puts [format "clock_tree.tcl: %s later than %s by %.3f / %.3f ns (slow / fast), %d delay buffers ahead of the whole %s tree" \
            $ring_port $main_port {*}$shortfall $count $main_port]

        # The top's ring_clk registers against its clk registers
        estimate_parasitics -placement
        set mean [clock_tree_register_mean $main_port]
        set common 0
        for {set round 0} {$round < 4} {incr round} {
            set ring_mean [clock_tree_register_mean $ring_port]
            set count [clock_tree_count [list [expr {[lindex $mean 0] - [lindex $ring_mean 0]}] \
                                              [expr {[lindex $mean 1] - [lindex $ring_mean 1]}]] $delay_steps]
            if {$count <= 0 || [llength $ring_roots] == 0} break
            clock_tree_delay $ring_roots $count delaybuf_common_$ring_port
            incr common $count
            estimate_parasitics -placement
        }
        puts [format "clock_tree.tcl: %s registers at %.3f / %.3f ns against %s at %.3f / %.3f ns after %d common delay buffers" \
            $ring_port {*}$ring_mean $main_port {*}$mean $common]

        # Each partition's ring_clk pin against its clk pin
        set targets {}
        foreach pin $ring_pins {
            dict set targets $pin [clock_tree_nominal [dict get $partners $pin]]
        }
        clock_tree_settle $ring_pins delaybuf_ $targets
        foreach pin $ring_pins {
            lassign [clock_tree_nominal $pin] slow fast
            lassign [clock_tree_nominal [dict get $partners $pin]] main_slow main_fast
            puts [format "clock_tree.tcl: %s %+.3f / %+.3f ns from %s (slow / fast), %d delay buffers" \
                $pin [expr {$slow - $main_slow}] [expr {$fast - $main_fast}] [dict get $partners $pin] \
                [llength [clock_tree_chain $pin delaybuf_]]]
        }
        clock_tree_report $main_port $main_pins $latencies $mean
    }
}

# ---------------------------------------------------------------------------
# Early registers
# ---------------------------------------------------------------------------

# Registers listed in ITE_CLOCK_EARLY_SINKS (instance pattern, then the lead
# over their clock's register mean at the slow and the fast corner) leave
# their leaf for a branch of their own, tapped from the deepest buffer of
# their clock path that can still reach them by the target. Delay buffers
# ahead of the branch then bring it to the target at both corners. On run
# r33's tree the switched slices' reset register u_power_ctrl/power[1],
# clocked at the mean, missed the slices' recovery time at rst_n by 1.01 ns,
# since the slices' registers lead the mean. The tree builder clustered the
# phy clamp enables in the south strip with registers 1.8 mm north of them,
# so that they were clocked 0.95 ns after the mean.

# Clock buffers above the pin, nearest first, up to the port's root buffer.
# A cell that is not a buffer ends the walk, since a branch must stay below
# any clock gate.
proc clock_tree_ancestors {iterm} {
    set ancestors {}
    while {1} {
        set driver [clock_tree_driver [$iterm getNet]]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        lappend ancestors $driver
        set iterm [$driver findITerm A]
        set above [clock_tree_driver [$iterm getNet]]
        if {$above eq ""} break
    }
    return $ancestors
}

# A clock buffer left without loads goes, and so does each one above it
# that it leaves without loads
proc clock_tree_prune {net} {
    set block [ord::get_db_block]
    while {1} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        set driver [clock_tree_driver $net]
        if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "" ||
            ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return
        }
        set above [[$driver findITerm A] getNet]
        puts "clock_tree.tcl: [$driver getName] drives nothing and is removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
}

if {[info exists ::env(ITE_CLOCK_EARLY_SINKS)] && [llength $::env(ITE_CLOCK_EARLY_SINKS)] > 0} {
    estimate_parasitics -placement

    # Sinks by clock and lead
    set early_sets {}
    foreach {pattern lead_slow lead_fast} $::env(ITE_CLOCK_EARLY_SINKS) {
        set cells [get_cells -quiet $pattern]
        if {[llength $cells] == 0} {
            error "clock_tree.tcl: early sink pattern $pattern matches no instance"
        }
        foreach cell $cells {
            set inst [sta::sta_to_db_inst $cell]
            set clock_pin ""
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
                    set clock_pin $iterm
                }
            }
            if {$clock_pin eq ""} {
                error "clock_tree.tcl: early sink [$inst getName] has no connected clock pin"
            }
            set ancestors [clock_tree_ancestors $clock_pin]
            set root_input [[lindex $ancestors end] findITerm A]
            set port [[$root_input getNet] getName]
            if {$port ni $::env(ITE_CLOCK_PORTS)} {
                error "clock_tree.tcl: early sink [$inst getName] is not on a plain buffer path from a clock port"
            }
            lassign [$clock_pin getAvgXY] found sink_x sink_y
            dict lappend early_sets [list $port $lead_slow $lead_fast] [list $clock_pin $sink_x $sink_y]
        }
    }

    # Branches
    set stage [expr {1.25 * [lindex $delay_steps 0]}]
    set early_pins {}
    set early_targets {}
    set early_groups {}
    set branch 0
    dict for {key sinks} $early_sets {
        lassign $key port lead_slow lead_fast
        set port_mean [clock_tree_register_mean $port]
        set target_slow [expr {[lindex $port_mean 0] - $lead_slow}]
        set target_fast [expr {[lindex $port_mean 1] - $lead_fast}]
        foreach group [clock_tree_cut $sinks $leaf_span] {
            set pins [lmap sink $group {format %s/%s [[[lindex $sink 0] getInst] getName] [[[lindex $sink 0] getMTerm] getName]}]
            set late 0.0
            foreach pin $pins {
                set late [expr {max($late, [lindex [clock_tree_nominal $pin] 0])}]
            }
            if {$late <= $target_slow} {
                puts [format "clock_tree.tcl: %s already at %.3f ns against %.3f (slow)" [join $pins] $late $target_slow]
                continue
            }

            # Deepest tap whose estimate, a stage per leg and one for the
            # buffer at the tap, meets the target with one stage to spare.
            # A tap higher up than needed is made up with delay buffers, but
            # leaves a longer clock path apart from the other registers.
            set center_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]) / $dbu}]
            set center_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]) / $dbu}]
            set ancestors [clock_tree_ancestors [lindex $group 0 0]]
            set tap [lindex $ancestors end]
            foreach ancestor $ancestors {
                lassign [$ancestor getLocation] tap_x tap_y
                set length [expr {abs($tap_x / double($dbu) - $center_x) + abs($tap_y / double($dbu) - $center_y)}]
                set legs [expr {max(1, int(ceil($length / $trunk_leg)))}]
                set estimate [expr {[lindex [clock_tree_nominal [$ancestor getName]/X] 0] + ($legs + 2) * $stage}]
                if {$estimate <= $target_slow} {
                    set tap $ancestor
                    break
                }
            }

            set old_nets [lsort -unique [lmap sink $group {[lindex $sink 0] getNet}]]
            set name clkbuf_early_$branch
            clock_tree_buffer [[$tap findITerm X] getNet] $tap $group $name

            # insert_buffer stops on EST-0104 after a bare odb edit of
            # estimated nets, so the estimate is made again first
            estimate_parasitics -placement
            set repeaters [clock_tree_repeat [$block findInst $name] $trunk_leg $clock_buffer]

            # A buffer at the tap keeps the first leg's wire off the tap's
            # net. Without it the legs off the register tree's upper levels
            # put the top's register mean 0.055 ns later at the slow corner.
            set head [$block findInst $name]
            while {[clock_tree_driver [[$head findITerm A] getNet]] ne $tap} {
                set head [clock_tree_driver [[$head findITerm A] getNet]]
            }
            lassign [$tap getLocation] tap_x tap_y
            insert_buffer -load_pins [get_pins [$head getName]/A] -buffer_cell $clock_buffer \
                -location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]] \
                -buffer_name clkbuf_early_tap -net_name clkbuf_early_leg
            foreach net $old_nets {
                clock_tree_prune $net
            }
            puts [format "clock_tree.tcl: %s from %s through %d repeaters, target %.3f / %.3f ns (slow / fast)" \
                [join $pins] [$tap getName] $repeaters $target_slow $target_fast]
            lappend early_pins $name/A
            dict set early_groups $name/A $pins
            dict set early_targets $name/A [list $target_slow $target_fast]
            incr branch
        }
    }

    # Delay ahead of each branch, against the branch input's share of the target
    if {[llength $early_pins] > 0} {
        estimate_parasitics -placement
        set targets {}
        dict for {pin target} $early_targets {
            set input [clock_tree_nominal $pin]
            set sink_slow 0.0
            set sink_fast 0.0
            foreach sink [dict get $early_groups $pin] {
                lassign [clock_tree_nominal $sink] slow fast
                set sink_slow [expr {max($sink_slow, $slow)}]
                set sink_fast [expr {max($sink_fast, $fast)}]
            }
            dict set targets $pin [list [expr {[lindex $target 0] - $sink_slow + [lindex $input 0]}] \
                                        [expr {[lindex $target 1] - $sink_fast + [lindex $input 1]}]]
        }
        clock_tree_settle $early_pins delaybuf_early_ $targets
        dict for {pin sinks} $early_groups {
            foreach sink $sinks {
                lassign [clock_tree_nominal $sink] slow fast
                lassign [dict get $early_targets $pin] target_slow target_fast
                puts [format "clock_tree.tcl: %s at %.3f / %.3f ns, %+.3f / %+.3f ns from its target (slow / fast), %d delay buffers" \
                    $sink $slow $fast [expr {$slow - $target_slow}] [expr {$fast - $target_fast}] \
                    [llength [clock_tree_chain $pin delaybuf_early_]]]
            }
        }
    }
    if {[info exists main_pins]} {
        set mean [clock_tree_register_mean $main_port]
        puts [format "clock_tree.tcl: %s registers at %.3f / %.3f ns (slow / fast) after the early branches" $main_port {*}$mean]
        clock_tree_report $main_port $main_pins $latencies $mean
    }
}

# ---------------------------------------------------------------------------
# Port registers behind clock gates
# ---------------------------------------------------------------------------

# The port budgets count from the mean arrival at all registers of the
# clock, and sign-off holds every register on a port path to within 0.5 ns
# of that mean. The tree builder balances a gated branch against the free
# ones only coarsely, so the 64 host completion registers behind their
# output clock gate arrived 0.49 ns before the mean at the slow corner,
# and 11 of them missed the limit (run r37). Where the port registers below
# a clock gate lead the register mean, delay buffers at the gate's output
# bring their mean to it at both corners. The gate's own enable timing
# stays as it was. The ports are those of ITE_CLOCK_GATE_PORTS, walked
# through logic up to the first registers.

# Registers that a set of port nets reaches through logic alone, forward
# to loads or back to drivers
proc clock_tree_port_registers {nets side} {
    set found {}
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$side eq "from" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst isBlock]} continue
            if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
                if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
                    dict set found [$inst getName] $inst
                }
                continue
            }
            foreach other [$inst getITerms] {
                if {$side eq "from" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return [dict values $found]
}

# The clock gate above a register, through clock buffers alone
proc clock_tree_gate_above {inst} {
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver [clock_tree_driver [$iterm getNet]]
        if {$driver eq ""} break
        if {[[$driver getMaster] findMTerm GCLK] ne "NULL"} {
            return $driver
        }
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set iterm [$driver findITerm A]
    }
    return ""
}

# Mean nominal arrival of a group of clock pins, slow and fast
proc clock_tree_group_mean {pins} {
    set slow 0.0
    set fast 0.0
    foreach pin $pins {
        lassign [clock_tree_nominal $pin] pin_slow pin_fast
        set slow [expr {$slow + $pin_slow / [llength $pins]}]
        set fast [expr {$fast + $pin_fast / [llength $pins]}]
    }
    return [list $slow $fast]
}

if {[info exists ::env(ITE_CLOCK_GATE_PORTS)] && [llength $::env(ITE_CLOCK_GATE_PORTS)] > 0} {
    set main_port [lindex $::env(ITE_CLOCK_PORTS) 0]
    set inputs  {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        set listed 0
        foreach pattern $::env(ITE_CLOCK_GATE_PORTS) {
            if {[string match $pattern [$bterm getName]]} { set listed 1 }
        }
        if {!$listed} continue
        if {[$bterm getIoType] eq "INPUT"} {
            lappend inputs [$bterm getNet]
        } else {
            lappend outputs [$bterm getNet]
        }
    }
    if {[llength $inputs] + [llength $outputs] == 0} {
        error "clock_tree.tcl: ITE_CLOCK_GATE_PORTS matches no port"
    }

    # Port registers of the main clock, by gate
    set main_registers {}
    foreach cell [all_registers -clock $main_port -edge_triggered] {
        dict set main_registers [[sta::sta_to_db_inst $cell] getName] 1
    }
    set gate_groups {}
    foreach inst [concat [clock_tree_port_registers $inputs from] [clock_tree_port_registers $outputs to]] {
        set gate [clock_tree_gate_above $inst]
        if {$gate ne "" && [dict exists $main_registers [$inst getName]]} {
            dict set gate_groups [$gate getName] [$inst getName] "[$inst getName]/CLK"
        }
    }

    # Delay buffers at the output of each gate whose earliest port register
    # leads the mean by more than ITE_CLOCK_GATE_LEAD at the slow corner,
    # settled over a few rounds
    set allowed_lead [expr {double($::env(ITE_CLOCK_GATE_LEAD))}]
    estimate_parasitics -placement
    dict for {gate_name members} $gate_groups {
        set gate [$block findInst $gate_name]
        set pins [dict values $members]
        lassign [$gate getLocation] gate_x gate_y
        set added 0
        set mean [clock_tree_register_mean $main_port]
        set earliest [tcl::mathfunc::min {*}[lmap pin $pins {lindex [clock_tree_nominal $pin] 0}]]
        if {[lindex $mean 0] - $earliest <= $allowed_lead} {
            set rounds 0
        } else {
            set rounds 4
        }
        for {set round 0} {$round < $rounds} {incr round} {
            set mean [clock_tree_register_mean $main_port]
            lassign [clock_tree_group_mean $pins] slow fast
            set count [clock_tree_count [list [expr {[lindex $mean 0] - $slow}] [expr {[lindex $mean 1] - $fast}]] $delay_steps]
            if {$count <= 0} break
            set gated_net [[$gate findITerm GCLK] getNet]
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -net [$gated_net getName] -buffer_cell $clock_buffer \
                    -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
                    -buffer_name delaybuf_gate -net_name delaynet_gate
            }
            incr added $count
            estimate_parasitics -placement
        }
        set mean [clock_tree_register_mean $main_port]
        lassign [clock_tree_group_mean $pins] slow fast
        set earliest [tcl::mathfunc::min {*}[lmap pin $pins {lindex [clock_tree_nominal $pin] 0}]]
        puts [format "clock_tree.tcl: %s, %d port registers at %+.3f / %+.3f ns from the %s register mean (slow / fast), earliest %+.3f, %d delay buffers" \
            $gate_name [llength $pins] [expr {$slow - [lindex $mean 0]}] [expr {$fast - [lindex $mean 1]}] $main_port \
            [expr {$earliest - [lindex $mean 0]}] $added]
    }
}
