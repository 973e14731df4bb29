# ---------------------------------------------------------------------------
# current_density.tcl : supply current density against the LEF limits
# ---------------------------------------------------------------------------

# Run from the repository root, the slice first (the top reads its power):
#   CD_LEVEL=ite_slice openroad -no_init -threads 2 -exit scripts/current_density.tcl
#   CD_LEVEL=ite_top   openroad -no_init -threads 2 -exit scripts/current_density.tcl
# CD_WORKLOAD_REPORT names the level's sign-off report.json, whose power_mw
# is the workload's. CD_ODB, CD_SPEF, CD_ACTIVITY, CD_SLICE_SUMMARY and
# CD_OUT override the defaults below.
proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set level    [setting CD_LEVEL ""]
if {$level ni {ite_slice ite_top}} {
    puts "FAIL CD_LEVEL must be ite_slice or ite_top"
    exit 2
}
set results  [expr {$level eq "ite_slice" ? "build/flow_slice" : "build/flow_top"}]/results/ihp-sg13g2/$level/base
set database [setting CD_ODB  $results/6_final.odb]
set spef     [setting CD_SPEF $results/6_final.spef]
set out      [setting CD_OUT  build/own/current_density/$level]
file mkdir $out
file delete $out/summary.txt

# The target is 70% of the technology LEF's DCCURRENTDENSITY at 1.25 times
# the workload current. Without a workload power, the currents come from a
# stated input activity and are only scaled by 1.25.
set share        0.70
set factor       1.25
set activity     [setting CD_ACTIVITY 0.2]
set report_json  [setting CD_WORKLOAD_REPORT ""]
set supply_volts 1.20

set failed {}

proc fail {message} {
    global failed
    lappend failed $message
    puts "FAIL $message"
}

# ---------------------------------------------------------------------------
# Limits from the technology LEF
# ---------------------------------------------------------------------------

# Routing layers in mA per um of width, cut layers in mA per cut
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set stream [open $tech_lef]
set layer ""
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        set limit($layer) $value
    }
}
close $stream

# ---------------------------------------------------------------------------
# Design, views and activity
# ---------------------------------------------------------------------------

if {![file exists $database] || [catch {read_db $database} message]} {
    puts "FAIL cannot read $database: the level's final database is required"
    exit 1
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend masters [[$inst getMaster] getName]
    }
}
foreach master [lsort -unique $masters] {
    if {[file exists $sram_libs/${master}_typ_1p20V_25C.lib]} {
        read_liberty $sram_libs/${master}_typ_1p20V_25C.lib
    }
}

set ::env(SIGNOFF_MODE) func
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# An empty CD_SPEF is a development run on an unrouted database, which
# always fails
if {$spef eq ""} {
    fail "development run: wire loads estimated from placement, no extracted parasitics"
    estimate_parasitics -placement
} elseif {![file exists $spef]} {
    puts "FAIL missing $spef"
    exit 1
} else {
    read_spef $spef
}

set_power_activity -input -activity $activity

# The workload power of the level, from its sign-off report
set workload_mw ""
if {$report_json ne ""} {
    if {![file exists $report_json]} {
        puts "FAIL missing $report_json"
        exit 1
    }
    set stream [open $report_json]
    set text [read $stream]
    close $stream
    if {![regexp "\"name\"\\s*:\\s*\"$level\"" $text]} {
        puts "FAIL $report_json is not a report of $level"
        exit 1
    }
    if {![regexp {"power_mw"\s*:\s*([0-9.eE+-]+)} $text -> workload_mw]} {
        puts "FAIL $report_json gives no power_mw figure"
        exit 1
    }
}

# ---------------------------------------------------------------------------
# Slices at the top
# ---------------------------------------------------------------------------

# Each slice draws the power that its own run of this script found at the
# same activity, through its own supply pins
set slice_mw 0.0
if {$level eq "ite_top"} {
    set slice_summary [setting CD_SLICE_SUMMARY build/own/current_density/ite_slice/summary.txt]
    if {![file exists $slice_summary]} {
        puts "FAIL missing $slice_summary: run the slice first"
        exit 1
    }
    set stream [open $slice_summary]
    set text [read $stream]
    close $stream
    if {![regexp -line {^power_mw\s+([0-9.eE+-]+)$} $text -> slice_mw]} {
        puts "FAIL $slice_summary gives no power_mw"
        exit 1
    }
    if {[regexp -line {^parasitics\s+placement estimate$} $text]} {
        fail "the slice power in $slice_summary comes from a development run"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ite_slice"} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw / 1000.0}]
        }
    }
}

tee -variable power_report -quiet {report_power}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)} $power_report -> cell_watts]} {
    puts "FAIL no total in report_power"
    exit 1
}
set slice_count [llength [lsearch -all $masters ite_slice]]
set power_mw [expr {$cell_watts * 1000.0 + $slice_count * $slice_mw}]

# Scale from the analysis to 1.25 times the workload
if {$workload_mw ne ""} {
    set scale [expr {$factor * $workload_mw / $power_mw}]
} else {
    set scale $factor
}

# ---------------------------------------------------------------------------
# Supply shapes
# ---------------------------------------------------------------------------

# Wire shapes are kept per layer in 50 um buckets, vias per cut layer with
# their number of cuts
set bucket [expr {50.0 * $micron}]

proc remember {kind layer x0 y0 x1 y1 value} {
    global shapes bucket
    for {set i [expr {int($x0 / $bucket)}]} {$i <= int($x1 / $bucket)} {incr i} {
        for {set j [expr {int($y0 / $bucket)}]} {$j <= int($y1 / $bucket)} {incr j} {
            lappend shapes($kind,$layer,$i,$j) [list $x0 $y0 $x1 $y1 $value]
        }
    }
}

proc placed_rect {inst x0 y0 x1 y1} {
    set transform [$inst getTransform]
    lassign [$transform getOffset] offset_x offset_y
    set xs {}
    set ys {}
    foreach {x y} [list $x0 $y0 $x1 $y1] {
        switch [$transform getOrient] {
            R0    { set point [list $x $y] }
            R90   { set point [list [expr {-$y}] $x] }
            R180  { set point [list [expr {-$x}] [expr {-$y}]] }
            R270  { set point [list $y [expr {-$x}]] }
            MY    { set point [list [expr {-$x}] $y] }
            MX    { set point [list $x [expr {-$y}]] }
            MXR90 { set point [list $y $x] }
            MYR90 { set point [list [expr {-$y}] [expr {-$x}]] }
        }
        lappend xs [expr {[lindex $point 0] + $offset_x}]
        lappend ys [expr {[lindex $point 1] + $offset_y}]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc collect_shapes {net} {
    global shapes
    array unset shapes
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set cuts 0
                set cut_layer ""
                foreach box [$via getBoxes] {
                    set box_layer [$box getTechLayer]
                    if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
                        incr cuts
                        set cut_layer [$box_layer getName]
                    }
                }
                remember via $cut_layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $cuts
            } else {
                remember wire [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] 0
            }
        }
    }

    # SRAM and slice supply pins carry grid current too. Standard cells' own
    # pins are kept apart, since their metal is judged by the pin's width.
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kind [expr {[[$inst getMaster] getType] eq "BLOCK" ? "wire" : "pin"}]
        foreach rect [pin_rects $inst [$iterm getMTerm]] {
            remember $kind {*}$rect 0
        }
    }
}

# Pin rectangles of an instance in the design's coordinates, as
# {layer x0 y0 x1 y1}; a master's shapes are placed once for each
# orientation and then moved to each instance
proc pin_rects {inst mterm} {
    global placed_pins
    set transform [$inst getTransform]
    set key "[$mterm getConstName] [[$inst getMaster] getName] [$transform getOrient]"
    if {![info exists placed_pins($key)]} {
        lassign [$transform getOffset] offset_x offset_y
        set rects {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                lassign [placed_rect $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xa ya xb yb
                lappend rects [list [[$box getTechLayer] getName] \
                    [expr {$xa - $offset_x}] [expr {$ya - $offset_y}] [expr {$xb - $offset_x}] [expr {$yb - $offset_y}]]
            }
        }
        set placed_pins($key) $rects
    }
    lassign [$transform getOffset] offset_x offset_y
    set rects {}
    foreach rect $placed_pins($key) {
        lassign $rect layer xa ya xb yb
        lappend rects [list $layer [expr {$xa + $offset_x}] [expr {$ya + $offset_y}] [expr {$xb + $offset_x}] [expr {$yb + $offset_y}]]
    }
    return $rects
}

# Width of the widest wire on the layer under a segment's midpoint, across
# the segment
proc wire_width {layer x0 y0 x1 y1} {
    global shapes bucket
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set key wire,$layer,[expr {int($x / $bucket)}],[expr {int($y / $bucket)}]
    if {![info exists shapes($key)]} {
        return 0
    }
    set horizontal [expr {abs($x1 - $x0) >= abs($y1 - $y0)}]
    set best 0
    foreach shape $shapes($key) {
        lassign $shape xa ya xb yb
        if {$x < $xa - 1 || $x > $xb + 1 || $y < $ya - 1 || $y > $yb + 1} continue
        set width [expr {$horizontal ? $yb - $ya : $xb - $xa}]
        set best [expr {max($best, $width)}]
    }
    return $best
}

# A segment off the grid's wires that lies in a standard cell's supply pin
# runs in the cell's own metal: the narrower side of the widest pin
# rectangle under its midpoint
proc pin_width {layer x0 y0 x1 y1} {
    global shapes bucket
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set key pin,$layer,[expr {int($x / $bucket)}],[expr {int($y / $bucket)}]
    if {![info exists shapes($key)]} {
        return 0
    }
    set best 0
    foreach shape $shapes($key) {
        lassign $shape xa ya xb yb
        if {$x < $xa - 1 || $x > $xb + 1 || $y < $ya - 1 || $y > $yb + 1} continue
        set best [expr {max($best, min($xb - $xa, $yb - $ya))}]
    }
    return $best
}

# A via is found at the midpoint of its two nodes or at either node, since
# the solver snaps each node to its own layer's wire
proc via_cuts {cut_layer x0 y0 x1 y1} {
    global shapes bucket
    foreach {x y} [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $x0 $y0 $x1 $y1] {
        set key via,$cut_layer,[expr {int($x / $bucket)}],[expr {int($y / $bucket)}]
        if {![info exists shapes($key)]} continue
        set cuts 0
        foreach shape $shapes($key) {
            lassign $shape xa ya xb yb count
            if {$x >= $xa - 1 && $x <= $xb + 1 && $y >= $ya - 1 && $y <= $yb + 1} {
                set cuts [expr {max($cuts, $count)}]
            }
        }
        if {$cuts} {
            return $cuts
        }
    }
    return 0
}

# The solver can join a via's two layers at nodes a few microns off its
# cuts: at the top SRAMs' macro grid and at the slices' TopMetal1 pins, the
# TopVia2 segments of run r28 ran from a TopMetal1 node beside the via to a
# TopMetal2 node up to 5 um away. Such a segment is taken as the via of the
# net that overlaps both the wire under its first node and the wire under
# its second, the one nearest its midpoint.
proc shapes_under {layer x y} {
    global shapes bucket
    set found {}
    foreach kind {wire pin} {
        set key $kind,$layer,[expr {int($x / $bucket)}],[expr {int($y / $bucket)}]
        if {![info exists shapes($key)]} continue
        foreach shape $shapes($key) {
            lassign $shape xa ya xb yb
            if {$x >= $xa - 1 && $x <= $xb + 1 && $y >= $ya - 1 && $y <= $yb + 1} {
                lappend found $shape
            }
        }
    }
    return $found
}

proc overlaps {box shapes} {
    lassign $box xa ya xb yb
    foreach shape $shapes {
        lassign $shape xc yc xd yd
        if {$xa <= $xd && $xc <= $xb && $ya <= $yd && $yc <= $yb} {
            return 1
        }
    }
    return 0
}

proc via_joining {cut_layer layer0 x0 y0 layer1 x1 y1} {
    global shapes bucket
    set first  [shapes_under $layer0 $x0 $y0]
    set second [shapes_under $layer1 $x1 $y1]
    if {$first eq {} || $second eq {}} {
        return 0
    }
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set best_distance ""
    set cuts 0
    for {set i [expr {int(min($x0, $x1) / $bucket)}]} {$i <= int(max($x0, $x1) / $bucket)} {incr i} {
        for {set j [expr {int(min($y0, $y1) / $bucket)}]} {$j <= int(max($y0, $y1) / $bucket)} {incr j} {
            if {![info exists shapes(via,$cut_layer,$i,$j)]} continue
            foreach shape $shapes(via,$cut_layer,$i,$j) {
                lassign $shape xa ya xb yb count
                if {![overlaps $shape $first] || ![overlaps $shape $second]} continue
                set dx [expr {max($xa - $x, 0, $x - $xb)}]
                set dy [expr {max($ya - $y, 0, $y - $yb)}]
                set distance [expr {hypot($dx, $dy)}]
                if {$best_distance eq "" || $distance < $best_distance
                        || ($distance == $best_distance && $count < $cuts)} {
                    set best_distance $distance
                    set cuts $count
                }
            }
        }
    }
    return $cuts
}

# ---------------------------------------------------------------------------
# Grid analysis per supply net
# ---------------------------------------------------------------------------

# Sources are the level's own supply pins: the slice's TopMetal1 straps, and
# the top's TopMetal2 taps (five for each supply, one VSS beside each)
if {$level eq "ite_slice"} {
    set nets {VDD 0 TopMetal1 VSS 0 TopMetal1}
} else {
    set nets {VDD 5 TopMetal2 VDD_SW 5 TopMetal2 VSS 10 TopMetal2}
}

set lines {}
foreach {net_name taps tap_layer} $nets {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$net eq "NULL" || $bterm eq "NULL"} {
        fail "$net_name: no such supply net with a pin"
        continue
    }
    set pins [$bterm getBPins]
    set layers {}
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {[llength $layers] == 0 || [lsort -unique $layers] ne $tap_layer || ($taps && [llength $pins] != $taps)} {
        fail "$net_name: [llength $pins] pins on [lsort -unique $layers], expected [expr {$taps ? $taps : {pins}}] on $tap_layer"
        continue
    }

    set volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply_volts}]
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    set em_file $out/$net_name.em.csv
    file delete $em_file
    if {[catch {tee -variable report -quiet \
            "analyze_power_grid -net $net_name -enable_em -em_outfile $em_file -error_file $out/$net_name.errors"} message]} {
        fail "$net_name: analyze_power_grid failed: $message"
        continue
    }
    if {![regexp {Total power\s*:\s*([0-9.eE+-]+) W} $report -> net_watts]
            || ![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+) V} $report -> drop_volts]} {
        fail "$net_name: no power or drop figure in the analysis report"
        continue
    }

    collect_shapes $net

    set in_pins 0
    if {![file exists $em_file]} {
        fail "$net_name: analyze_power_grid wrote no $em_file"
        continue
    }
    set stream [open $em_file]
    gets $stream header
    if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
        fail "$net_name: unexpected header in $em_file: $header"
        close $stream
        continue
    }
    array unset worst
    set unmatched_file [open $out/$net_name.unmatched.csv w]
    set unmatched 0
    set off_node 0
    set unparsed 0
    set unlimited 0
    set segments 0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
            incr unparsed
            continue
        }
        lassign $fields layer0 x0 y0 layer1 x1 y1 amps
        incr segments
        if {$amps == 0.0} continue
        set milliamps [expr {abs($amps) * 1000.0 * $scale}]
        foreach name {x0 y0 x1 y1} {
            set $name [expr {[set $name] * $micron}]
        }
        if {$layer0 eq $layer1} {
            set name $layer0
            set width [wire_width $layer0 $x0 $y0 $x1 $y1]
            if {$width == 0} {
                set width [pin_width $layer0 $x0 $y0 $x1 $y1]
                if {$width > 0} {
                    incr in_pins
                    set name "$layer0 pins"
                }
            }
            if {$width == 0} {
                incr unmatched
                puts $unmatched_file $line
                continue
            }
            if {![info exists limit($layer0)]} {
                incr unlimited
                continue
            }
            set capacity [expr {$limit($layer0) * $width / $micron}]
            set detail [format "%.3f um wide" [expr {$width / $micron}]]
        } else {
            set upper [expr {[[$tech findLayer $layer0] getRoutingLevel] > [[$tech findLayer $layer1] getRoutingLevel] ? $layer0 : $layer1}]
            set name [[[$tech findLayer $upper] getLowerLayer] getName]
            set cuts [via_cuts $name $x0 $y0 $x1 $y1]
            if {$cuts == 0} {
                set cuts [via_joining $name $layer0 $x0 $y0 $layer1 $x1 $y1]
                if {$cuts} {
                    incr off_node
                }
            }
            if {$cuts == 0} {
                incr unmatched
                puts $unmatched_file $line
                continue
            }
            if {![info exists limit($name)]} {
                incr unlimited
                continue
            }
            set capacity [expr {$limit($name) * $cuts}]
            set detail "$cuts cuts"
        }
        set ratio [expr {$milliamps / $capacity}]
        if {![info exists worst($name)] || $ratio > [lindex $worst($name) 0]} {
            set worst($name) [list $ratio $milliamps $detail \
                [format "(%.2f, %.2f)" [expr {$x0 / $micron}] [expr {$y0 / $micron}]]]
        }
    }
    close $stream
    close $unmatched_file

    if {$segments == 0} {
        fail "$net_name: $em_file holds no segment"
    }
    if {$unparsed} {
        fail "$net_name: $unparsed unparsed lines in $em_file"
    }
    if {$unmatched} {
        fail "$net_name: $unmatched segments with current match no wire or via of the net"
    }
    if {$unlimited} {
        fail "$net_name: $unlimited segments with current lie on a layer without DCCURRENTDENSITY"
    }

    lappend lines [format "%s: %.3f mW on the net in the analysis, drop %.3f %% unscaled; %d segments, %d of them in standard cells' own pins and %d vias joined off their nodes" \
        $net_name [expr {$net_watts * 1000.0}] [expr {100.0 * $drop_volts / $supply_volts}] $segments $in_pins $off_node]
    foreach name [lsort [array names worst]] {
        lassign $worst($name) ratio milliamps detail where
        set ok [expr {$ratio <= $share}]
        if {!$ok} {
            fail [format "%s %s: %.1f %% of the limit at %s" $net_name $name [expr {100.0 * $ratio}] $where]
        }
        lappend lines [format "  %-4s %-11s %6.1f %% of the limit (%.4f mA, %s, at %s)" \
            [expr {$ok ? "PASS" : "FAIL"}] $name [expr {100.0 * $ratio}] $milliamps $detail $where]
    }
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set header {}
lappend header "level        $level"
lappend header "database     $database"
lappend header "parasitics   [expr {$spef eq "" ? "placement estimate" : $spef}]"
lappend header "activity     input activity $activity, clocks at their SDC periods (func mode, typical corner)"
lappend header "workload     [expr {$workload_mw eq "" ? "no workload power given: currents are the activity's times $factor" : "$workload_mw mW from $report_json"}]"
lappend header [format "scale        %.4f on every current" $scale]
if {$level eq "ite_top"} {
    lappend header "slices       $slice_mw mW each, from the slice's run"
}
lappend header "target       at most [expr {round(100 * $share)}] % of DCCURRENTDENSITY (mA per um of width, mA per cut)"
lappend header [format "power_mw     %.3f" $power_mw]
lappend lines "verdict      [expr {[llength $failed] ? "FAIL" : "PASS"}]"

set stream [open $out/summary.txt w]
puts $stream [join [concat $header $lines] "\n"]
foreach message $failed {
    puts $stream "FAIL $message"
}
close $stream
puts [join [concat $header $lines] "\n"]
exit [expr {[llength $failed] ? 1 : 0}]
