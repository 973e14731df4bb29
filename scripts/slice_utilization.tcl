# ---------------------------------------------------------------------------
# slice_utilization.tcl : routed slice utilization against its band
# ---------------------------------------------------------------------------

# Run from the repository root:
#   UTIL_BAND="52 54" openroad -no_init -exit scripts/slice_utilization.tcl
# UTIL_ODB names another database, UTIL_DEF a DEF read with the kit's LEFs
set results  build/flow_slice/results/ihp-sg13g2/ite_slice/base
set database [expr {[info exists ::env(UTIL_ODB)] ? $::env(UTIL_ODB) : "$results/6_final.odb"}]
set summary  [expr {[info exists ::env(UTIL_SUMMARY)] ? $::env(UTIL_SUMMARY) : "build/own/slice_utilization.txt"}]
set aspect   1.3
file delete $summary

set failed {}

proc fail {message} {
    global failed
    lappend failed $message
    puts "FAIL $message"
}

if {![info exists ::env(UTIL_BAND)] || [llength $::env(UTIL_BAND)] != 2 \
        || ![string is double -strict [lindex $::env(UTIL_BAND) 0]] \
        || ![string is double -strict [lindex $::env(UTIL_BAND) 1]]} {
    puts "FAIL UTIL_BAND must hold the lowest and highest utilization in percent, e.g. \"52 54\""
    exit 2
}
lassign $::env(UTIL_BAND) low high

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------

if {[info exists ::env(UTIL_DEF)]} {
    set database $::env(UTIL_DEF)
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    read_lef $platform/sg13g2_tech.lef
    read_lef $platform/sg13g2_stdcell.lef
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
    if {![file exists $database] || [catch {read_def $database} message]} {
        puts "FAIL cannot read $database"
        exit 1
    }
} elseif {![file exists $database] || [catch {read_db $database} message]} {
    puts "FAIL cannot read $database: the routed slice is required"
    exit 1
}

set block [ord::get_db_block]
if {[$block getName] ne "ite_slice"} {
    fail "$database holds [$block getName], not ite_slice"
}
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------

# Every standard cell counts (logic, tree, repair, antenna diodes and any
# decap) except the fill cells; IHP rows carry no tap cells
set count(cell)  0
set count(fill)  0
set count(macro) 0
set count(decap) 0
set area(cell)   0.0
set area(fill)   0.0
set area(macro)  0.0
set area(decap)  0.0
set unplaced     0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / ($micron * $micron)}]
    if {[$master getType] eq "BLOCK"} {
        set group macro
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
        set group fill
    } else {
        set group cell
        if {[string match sg13g2_decap_* [$master getName]]} {
            incr count(decap)
            set area(decap) [expr {$area(decap) + $size}]
        }
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    incr count($group)
    set area($group) [expr {$area($group) + $size}]
}

if {$unplaced > 0} {
    fail "$unplaced instances are not placed"
}

set core [$block getCoreArea]
set core_w [expr {[$core dx] / $micron}]
set core_h [expr {[$core dy] / $micron}]
set core_area [expr {$core_w * $core_h}]
if {$core_area <= 0.0} {
    puts "FAIL $database has no core area"
    exit 1
}
set utilization [expr {100.0 * ($area(cell) + $area(macro)) / $core_area}]

# ---------------------------------------------------------------------------
# Routed
# ---------------------------------------------------------------------------

# The figure is defined on the routed slice: every signal net with two or
# more pins must carry wires
set open_nets 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        incr open_nets
    }
}
if {$signal_nets == 0 || $open_nets > 0} {
    fail "$open_nets of $signal_nets signal nets have no routed wires: not a routed slice"
}

# ---------------------------------------------------------------------------
# Outline at 53%
# ---------------------------------------------------------------------------

# Die of 1:1.3 whose core, inside the flow's margins (4.8 um at the sides,
# 3.78 um at top and bottom), holds the same cells and macros at 53%:
# (W - 9.6) (1.3 W - 7.56) = area / 0.53
set needed [expr {($area(cell) + $area(macro)) / 0.53}]
set b [expr {9.6 * $aspect + 7.56}]
set outline_w [expr {($b + sqrt($b * $b - 4.0 * $aspect * (9.6 * 7.56 - $needed))) / (2.0 * $aspect)}]
set outline_h [expr {$outline_w * $aspect}]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set lines {}
lappend lines "database         $database"
lappend lines [format "core             %.2f x %.2f um, %.0f um2" $core_w $core_h $core_area]
lappend lines [format "standard cells   %d, %.0f um2 (of which decap %d, %.0f um2)" $count(cell) $area(cell) $count(decap) $area(decap)]
lappend lines [format "macros           %d, %.0f um2" $count(macro) $area(macro)]
lappend lines [format "fill (excluded)  %d, %.0f um2" $count(fill) $area(fill)]
lappend lines [format "utilization      %.2f %% (band %.1f to %.1f %%)" $utilization $low $high]
lappend lines [format "53%% outline      die %.1f x %.1f um, core %.1f x %.1f um" \
    $outline_w $outline_h [expr {$outline_w - 9.6}] [expr {$outline_h - 7.56}]]
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.2f %% outside %.1f to %.1f %%" $utilization $low $high]
}
lappend lines "verdict          [expr {[llength $failed] ? "FAIL: [join $failed {; }]" : "PASS"}]"

file mkdir [file dirname $summary]
set stream [open $summary w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
exit [expr {[llength $failed] ? 1 : 0}]
