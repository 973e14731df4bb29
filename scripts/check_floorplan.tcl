# ---------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ---------------------------------------------------------------------------

# Level, placed database and extra Liberty views (a hardened slice's) come
# from CHECK_LEVEL, CHECK_ODB and CHECK_LIBS; run from the repository root
set level  $::env(CHECK_LEVEL)
set odb    $::env(CHECK_ODB)
set config flow/$level/config.mk
set sdc    constraints/$level.sdc

set passed 0
set failed 0

proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# aspect: height over width of the die; die: its width and height (um),
# the bounding box of the top's L; notch: the L's northeast cut; utilization: cells and macros over
# the core, in percent at placement; keepout: free margin around macros (um).
# The slice's outline gives 53% once routed; the tree, repair and hold
# buffers that come after placement added 6 points in run r08 (46% placed,
# 52.1% routed), so the placed band sits below 53%.
set targets(ite_slice) {
    aspect       1.3
    die          {1344.3 1747.6}
    notch        {}
    utilization  {43.0 50.0}
    keepout      9.9
    supply_layer TopMetal1
    macros       {RM_IHPSG13_1P_64x64_c2_bm_bist R90 west RM_IHPSG13_1P_256x32_c2_bm_bist R270 east}
    chains       {0 1}
}
set targets(ite_top) {
    aspect       {}
    die          {5527.2 4047.0}
    notch        {2210.9 1821.2}
    utilization  {40.0 75.0}
    keepout      {}
    supply_layer TopMetal2
    macros       {}
    chains       {0 1 2 3 4 5 6 7 8 9}
}
array set target $targets($level)

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set settings [dict create]
set stream [open $config]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $stream

read_db $odb
set block [ord::get_db_block]

define_corners slow
read_liberty -corner slow $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend masters [[$inst getMaster] getName]
    }
}
foreach master [lsort -unique $masters] {
    if {[file exists $sram_libs/${master}_slow_1p08V_125C.lib]} {
        read_liberty -corner slow $sram_libs/${master}_slow_1p08V_125C.lib
    }
}
if {[info exists ::env(CHECK_LIBS)]} {
    foreach lib $::env(CHECK_LIBS) {
        read_liberty -corner slow $lib
    }
}

# ---------------------------------------------------------------------------
# Constraints in every mode
# ---------------------------------------------------------------------------

# read_sdc adds to what is loaded, so each mode is read in a session of its
# own (this script again, with CHECK_SDC_MODE set)
if {[info exists ::env(CHECK_SDC_MODE)]} {
    if {$::env(CHECK_SDC_MODE) ne "flow"} {
        set ::env(SIGNOFF_MODE) $::env(CHECK_SDC_MODE)
    }
    tee -variable read_log -quiet "read_sdc $sdc"
    tee -variable setup_log -quiet "check_setup -verbose"
    set unmatched [regexp -all -line {not found|matches nothing|STA-0366|STA-0367|STA-0368|STA-0369} $read_log]
    set issues    [regexp -all -line {^Warning: There (is|are) } $setup_log]
    puts "SDC_RESULT $unmatched $issues [string map {"\n" " | "} [string trim "$read_log $setup_log"]]"
    exit 0
}

set sdc_modes [expr {$level eq "ite_slice" ? {flow func scan_shift mbist} : {flow func func_sw_off scan_shift mbist}}]
foreach sdc_mode $sdc_modes {
    set ::env(CHECK_SDC_MODE) $sdc_mode
    set output [exec openroad -no_init -exit [info script] 2>@1]
    unset ::env(CHECK_SDC_MODE)
    if {![regexp -line {^SDC_RESULT (\d+) (\d+) ?(.*)$} $output -> unmatched issues detail]} {
        verdict sdc/$sdc_mode 0 "no result from the mode's session"
        continue
    }
    verdict sdc/$sdc_mode [expr {$unmatched == 0}] "$unmatched names that match nothing"
    # The implementation mode leaves the test controls untimed on purpose
    if {$sdc_mode eq "flow"} {
        continue
    }
    verdict constrained/$sdc_mode [expr {$issues == 0}] \
        [expr {$issues ? [string range $detail 0 400] : "check_setup clean: no unconstrained endpoint, unclocked register, missing port delay or loop"}]
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

if {$target(aspect) ne ""} {
    set aspect [expr {$die_h / $die_w}]
    verdict outline [expr {abs($aspect - $target(aspect)) <= 0.01}] \
        [format "die %.2f x %.2f um, height/width %.3f (target %.2f)" $die_w $die_h $aspect $target(aspect)]
}

# Outlines fixed at RTL freeze; 1 um allows for the site and row grid
lassign $target(die) want_w want_h
verdict die [expr {abs($die_w - $want_w) <= 1.0 && abs($die_h - $want_h) <= 1.0}] \
    [format "die %.2f x %.2f um (target %.1f x %.1f)" $die_w $die_h $want_w $want_h]
if {$target(notch) ne ""} {
    set corners {}
    set points [[$block getDieAreaPolygon] getPoints]
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend corners [um [$point getX]] [um [$point getY]]
    }
    set notch_x [expr {$die_w}]
    set notch_y [expr {$die_h}]
    foreach {x y} $corners {
        if {$x > 0 && $x < $die_w} { set notch_x $x }
        if {$y > 0 && $y < $die_h} { set notch_y $y }
    }
    lassign $target(notch) want_nw want_nh
    set notch_w [expr {$die_w - $notch_x}]
    set notch_h [expr {$die_h - $notch_y}]
    verdict notch [expr {abs($notch_w - $want_nw) <= 1.0 && abs($notch_h - $want_nh) <= 1.0}] \
        [format "notch %.2f x %.2f um at (%.2f, %.2f) (target %.1f x %.1f)" $notch_w $notch_h $notch_x $notch_y $want_nw $want_nh]
}

set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match "*FILL*" [$master getType]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "ite_top"} {
    # The core is an L: its bounding box less the notch
    set notch_w [expr {[um [$core xMax]] - (0.6 * $die_w - 10.0)}]
    set notch_h [expr {[um [$core yMax]] - (0.55 * $die_h - 10.0)}]
    set core_area [expr {$core_area - $notch_w * $notch_h}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $target(utilization) low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of %.0f um2 (%d cells %.0f um2, macros %.0f um2; band %.0f to %.0f%%)" \
        $utilization $core_area $cells $cell_area $macro_area $low $high]

# ---------------------------------------------------------------------------
# Macros: placement, orientation, pin edge, keep-out
# ---------------------------------------------------------------------------

set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macro_insts $inst
    }
}

foreach {master orient side} $target(macros) {
    set found {}
    foreach inst $macro_insts {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        verdict macro/$master 0 "[llength $found] instances, expected 1"
        continue
    }
    set inst [lindex $found 0]
    set box  [$inst getBBox]

    # Pins must face the core's centre: their mean x lies on that side
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            incr count
        }
    }
    set pin_x [expr {$sum / $count}]
    set mid_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$side eq "west"} {
        set at_edge [expr {abs([$box xMin] - [$core xMin]) < 1000}]
        set facing  [expr {$pin_x > $mid_x}]
    } else {
        set at_edge [expr {[$core xMax] - [$box xMax] < 40000}]
        set facing  [expr {$pin_x < $mid_x}]
    }
    verdict macro/$master [expr {[$inst getOrient] eq $orient && $at_edge && $facing}] \
        "[$inst getOrient] (expected $orient) on the $side edge: [expr {$at_edge ? "yes" : "no"}], pins facing the logic: [expr {$facing ? "yes" : "no"}]"
}

set illegal {}
foreach inst $macro_insts {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend illegal "$name off the 5 nm grid"
    }
    foreach other $macro_insts {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
verdict macro_placement [expr {[llength $illegal] == 0}] \
    [expr {[llength $illegal] ? [join [lsort -unique $illegal] "; "] : "[llength $macro_insts] macros fixed, inside the core, on grid, apart"}]

if {$target(keepout) ne ""} {
    set closest 1e9
    set offender ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
        set c [$inst getBBox]
        foreach macro $macro_insts {
            set m [$macro getBBox]
            set dx [expr {max(0, max([$m xMin] - [$c xMax], [$c xMin] - [$m xMax]))}]
            set dy [expr {max(0, max([$m yMin] - [$c yMax], [$c yMin] - [$m yMax]))}]
            set gap [um [expr {max($dx, $dy)}]]
            if {$gap < $closest} {
                set closest $gap
                set offender [$inst getName]
            }
        }
    }
    verdict keepout [expr {$closest >= $target(keepout)}] \
        [format "nearest cell %.2f um from a macro (%s), keep-out %.1f um" $closest $offender $target(keepout)]
}

# ---------------------------------------------------------------------------
# Top: slice row, SRAM row, channels, switched supply
# ---------------------------------------------------------------------------

if {$level eq "ite_top"} {
    set slices {}
    foreach cell [get_cells -hierarchical -filter "ref_name == ite_slice"] {
        regexp {([0-9])[^0-9]*$} [get_full_name $cell] -> index
        lappend slices [list $index [sta::sta_to_db_inst $cell]]
    }
    set slices [lsort -integer -index 0 $slices]
    set faults {}
    set gaps {}
    set previous ""
    foreach slice $slices {
        lassign $slice index inst
        set box [$inst getBBox]
        if {[$inst getOrient] ne "R0"} {
            lappend faults "slice $index [$inst getOrient]"
        }
        if {[um [expr {[$box yMin] - [$core yMin]}]] < 39.9} {
            lappend faults "slice $index inside the 40 um south strip"
        }
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [$previous xMax]}]]
            lappend gaps [format %.1f $gap]
            if {[$box yMin] != [$previous yMin]} {
                lappend faults "slice $index out of the row"
            }
        }
        set previous $box
    }
    lassign $gaps gap_01 gap_12 gap_23
    if {[llength $slices] != 4 || $gap_01 > 25.0 || $gap_23 > 25.0 || $gap_12 <= 25.0} {
        lappend faults "channels $gaps um (25, wider, 25 expected)"
    }
    verdict slice_row [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? [join $faults "; "] : "four slices in phy order along the south strip, channels $gaps um"}]

    # One unturned row along the west arm's north edge, pin edges facing
    # south, tables in order from the west, with equal gaps at both ends of
    # the arm and between the macros
    set row_order {ctx_b sas ctx_a attr}
    set srams {}
    foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] {
        if {![regexp {u_(ctx_a|ctx_b|sas|attr)/} [get_full_name $cell] -> table]} {
            set table [get_full_name $cell]
        }
        lappend srams [list $table [sta::sta_to_db_inst $cell]]
    }
    set srams [lsort -command {apply {{a b} {expr {[[[lindex $a 1] getBBox] xMin] - [[[lindex $b 1] getBBox] xMin]}}}} $srams]
    set faults {}
    set arm_lx [um [$core xMin]]
    set arm_ux [expr {0.6 * $die_w - 10.0}]
    set row_h  3.78
    set order  [lmap sram $srams {lindex $sram 0}]
    if {$order ne $row_order} {
        lappend faults "order from the west $order ($row_order expected)"
    }
    set edges [list $arm_lx]
    set rows {}
    foreach sram $srams {
        lassign $sram table inst
        set box [$inst getBBox]
        set sum 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set pin_box [$iterm getBBox]
                set sum [expr {$sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
                incr count
            }
        }
        if {[$inst getOrient] ne "R0" || $sum / $count >= ([$box yMin] + [$box yMax]) / 2.0} {
            lappend faults "$table [$inst getOrient], pins not facing south"
        }
        if {[um [$box yMin]] < 0.55 * $die_h || [um [$box xMax]] > $arm_ux} {
            lappend faults "$table outside the west arm"
        }
        if {[um [expr {[$core yMax] - [$box yMax]}]] >= $row_h} {
            lappend faults [format "%s %.1f um below the core's north edge" $table [um [expr {[$core yMax] - [$box yMax]}]]]
        }
        lappend rows [$box yMin]
        lappend edges [um [$box xMin]] [um [$box xMax]]
    }
    lappend edges $arm_ux
    if {[llength [lsort -unique $rows]] > 1} {
        lappend faults "not in one row"
    }
    set gaps [lmap {from to} $edges {format %.1f [expr {$to - $from}]}]
    if {[llength $srams] == 4 && [tcl::mathfunc::max {*}$gaps] - [tcl::mathfunc::min {*}$gaps] > 1.0} {
        lappend faults "gaps $gaps um, not equal"
    }
    verdict sram_row [expr {[llength $srams] == 4 && [llength $faults] == 0}] \
        [expr {[llength $faults] ? "[llength $srams] SRAMs: [join $faults "; "]" : "[llength $srams] SRAMs unturned in one row along the west arm's north edge, in table order, gaps $gaps um"}]

    # The 25 um channels carry wires only
    set crowded {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
        set c [$inst getBBox]
        foreach pair {{0 1} {2 3}} {
            set west [[lindex $slices [lindex $pair 0] 1] getBBox]
            set east [[lindex $slices [lindex $pair 1] 1] getBBox]
            if {[$c xMax] > [$west xMax] && [$c xMin] < [$east xMin] && [$c yMax] > [$west yMin] && [$c yMin] < [$west yMax]} {
                lappend crowded [$inst getName]
            }
        }
    }
    verdict channels [expr {[llength $crowded] == 0}] \
        [expr {[llength $crowded] ? "[llength $crowded] cells in the 25 um channels, e.g. [lrange $crowded 0 3]" : "no cell in the 25 um channels"}]

    set faults {}
    foreach slice $slices {
        lassign $slice index inst
        set net [[$inst findITerm VDD] getNet]
        set want [expr {$index >= 2 ? "VDD_SW" : "VDD"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend faults "slice $index VDD pin on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
        }
    }
    foreach {net_name count} {VDD 5 VDD_SW 5 VSS 10} {
        set bterm [$block findBTerm $net_name]
        set taps [expr {$bterm eq "NULL" ? 0 : [llength [$bterm getBPins]]}]
        if {$taps != $count} {
            lappend faults "$net_name has $taps TopMetal2 taps, $count expected"
        }
    }
    verdict supplies [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? [join $faults "; "] : "slices 0 and 1 on VDD, 2 and 3 on VDD_SW; 5 VDD, 5 VDD_SW and 10 VSS taps"}]
}

# ---------------------------------------------------------------------------
# Pin sides and order
# ---------------------------------------------------------------------------

# Side of each signal pin: the die edge its box touches
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box yMax] >= [$die yMax]} { return north }
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
            # The top's notch: its south edge lies at 0.55 of the height
            set notch_y [expr {round(0.55 * [$die yMax])}]
            if {abs([$box yMax] - $notch_y) <= 5 && [$box xMin] >= round(0.6 * [$die xMax]) - 5} { return notch }
            return inside
        }
    }
    return none
}

proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    error "pin [$bterm getName] is not placed"
}

proc pin_x {bterm} {
    set box [pin_box $bterm]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc pin_y {bterm} {
    set box [pin_box $bterm]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {$level eq "ite_slice"} {
    set sides {phy_* south req_* north ret_* north clk north rst_n north ring_clk north ring_rst_n north
               ring_in_* north ring_out_* north test_mode north scan_* north mbist_* north}
} else {
    set sides {phy_* south ring_in_* west ring_out_* west test_mode west scan_* west mbist_* west
               ring_clk west ring_rst_n west host_* notch clk notch rst_n notch}
}
set wrong {}
set top_layer_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set seen [pin_side $bterm]
            if {$seen ne $side} {
                lappend wrong "$name $seen"
            }
            break
        }
    }
}
verdict pin_sides [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] on the wrong side, e.g. [lrange $wrong 0 4]" : "every pin on its edge"}]

# Phy pins in phy order from west to east; ring input west of ring output
proc phy_index {name phys} {
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        return -1
    }
    set width [llength [get_ports "${base}\[*\]"]]
    return [expr {$bit * $phys / $width}]
}
set phys [expr {$level eq "ite_slice" ? 2 : 8}]
set order_faults 0
set last_max -1e12
for {set phy 0} {$phy < $phys} {incr phy} {
    set xs {}
    foreach bterm [$block getBTerms] {
        if {[string match phy_* [$bterm getName]] && [phy_index [$bterm getName] $phys] == $phy} {
            lappend xs [pin_x $bterm]
        }
    }
    if {[llength $xs] == 0} {
        incr order_faults
        continue
    }
    set lo [tcl::mathfunc::min {*}$xs]
    if {$lo < $last_max} {
        incr order_faults
    }
    set last_max [tcl::mathfunc::max {*}$xs]
}
verdict phy_order [expr {$order_faults == 0}] "$phys phys, $order_faults out of order from west to east"

set ring_in  {}
set ring_out {}
foreach bterm [$block getBTerms] {
    set coordinate [expr {$level eq "ite_slice" ? [pin_x $bterm] : -[pin_y $bterm]}]
    if {[string match ring_in_* [$bterm getName]]}  { lappend ring_in  $coordinate }
    if {[string match ring_out_* [$bterm getName]]} { lappend ring_out $coordinate }
}
verdict ring_order [expr {[tcl::mathfunc::max {*}$ring_in] < [tcl::mathfunc::min {*}$ring_out]}] \
    "ring input pins [expr {$level eq "ite_slice" ? "west" : "north"}] of ring output pins"

# ---------------------------------------------------------------------------
# Routing layers and supply pins
# ---------------------------------------------------------------------------

set max_layer [dict get $settings MAX_ROUTING_LAYER]
set min_layer [dict get $settings MIN_ROUTING_LAYER]
verdict routing_settings [expr {$max_layer eq "Metal5" && $min_layer eq "Metal2"}] \
    "flow routes signals on $min_layer to $max_layer (Metal1 for cell pins)"

set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $allowed} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [odb::dbWire_getShapes $wire] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni $allowed} {
            lappend high [$net getName]
            break
        }
    }
}
verdict signal_layers [expr {[llength $high] == 0}] \
    [expr {[llength $high] ? "above Metal5: [lrange $high 0 4]" : "signal pins and wires on Metal1 to Metal5"}]

set supply_faults {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {[llength $layers] == 0 || [lsort -unique $layers] ne $target(supply_layer)} {
        lappend supply_faults "[$bterm getName] on [lsort -unique $layers]"
    }
}
verdict supply_pins [expr {[llength $supply_faults] == 0}] \
    [expr {[llength $supply_faults] ? [join $supply_faults "; "] : "supply pins on $target(supply_layer)"}]

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_connections [expr {[llength $floating] == 0}] \
    [expr {[llength $floating] ? "[llength $floating] supply pins on no net, e.g. [lrange $floating 0 3]" : "every supply pin on a net"}]

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    set ok [expr {![catch {check_power_grid -net $name} message]}]
    verdict grid/$name $ok [expr {$ok ? "connected from its pins" : $message}]
}

# ---------------------------------------------------------------------------
# Placement legality
# ---------------------------------------------------------------------------

set ok [expr {![catch {check_placement} message]}]
verdict placement $ok [expr {$ok ? "check_placement clean" : $message}]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

set registers [all_registers -cells]
set counted 0
set reached 0
set scan_pins [get_fanout -from [get_ports scan_en] -flat -endpoints_only -trace_arcs all]
set scan_cells {}
foreach pin $scan_pins {
    lappend scan_cells [get_full_name [get_cells -of_objects $pin]]
}
set scan_cells [lsort -unique $scan_cells]
foreach register $registers {
    set name [get_full_name $register]
    # Synchronizer first stages stay off the chains
    if {[string match *stage1* $name]} continue
    incr counted
    if {[lsearch -exact -sorted $scan_cells $name] >= 0} {
        incr reached
    }
}
set share [expr {$counted ? 100.0 * $reached / $counted : 0.0}]
verdict scan_enable [expr {$counted > 0 && $share >= 99.0}] \
    [format "scan_en reaches %d of %d registers (%.1f%%, synchronizer first stages aside)" $reached $counted $share]

set broken {}
foreach chain $target(chains) {
    set sinks [get_fanout -from [get_ports "scan_in\[$chain\]"] -flat -endpoints_only -trace_arcs all]
    set sources [get_fanin -to [get_ports "scan_out\[$chain\]"] -flat -startpoints_only -trace_arcs all]
    if {[llength $sinks] == 0 || [llength $sources] == 0} {
        lappend broken $chain
    }
}
verdict scan_chains [expr {[llength $broken] == 0}] \
    [expr {[llength $broken] ? "chains [join $broken {, }] open at scan_in or scan_out" : "[llength $target(chains)] chains enter and leave registers"}]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
