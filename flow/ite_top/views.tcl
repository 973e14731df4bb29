# ---------------------------------------------------------------------------
# views.tcl : top abstract and one corner's timing view
# ---------------------------------------------------------------------------

# Database, corner, Liberty files, parasitics and output folder come from
# VIEW_ODB, VIEW_CORNER, VIEW_LIBS, VIEW_SPEF and VIEW_DIR. One corner is
# loaded a session, as for the slice's views. VIEW_ABSTRACT=1 also writes
# the LEF.
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------

# The func mode's constraints without input drivers (ITE_VIEW), read as
# after clock tree synthesis
set ::clock_tree_built 1
set ::env(ITE_VIEW)     1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(VIEW_SDC)

read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The chip supplies the source latency, so the view carries none
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

file mkdir $out
write_timing_model $out/ite_top_$corner.lib

# The notch stays free for the chip. The database marks it with system
# obstructions on every layer, which cannot be removed and which the
# abstract merges with the shapes beside it, so the abstract's obstructions
# are written again: the two arms of the L on Metal1 to Metal5, and the
# grid's shapes on TopMetal1 and TopMetal2 clipped to the arms. The notch's
# inner corner is the die outline's one point off its bounding box.
proc clip {box arm} {
    lassign $box x1 y1 x2 y2
    lassign $arm a1 b1 a2 b2
    set x1 [expr {max($x1, $a1)}]
    set y1 [expr {max($y1, $b1)}]
    set x2 [expr {min($x2, $a2)}]
    set y2 [expr {min($y2, $b2)}]
    if {$x1 < $x2 && $y1 < $y2} {
        return [list "     RECT  $x1 $y1 $x2 $y2 ;"]
    }
    return {}
}

if {[info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT)} {
    write_abstract_lef $out/ite_top.lef

    set dbu    [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] &&
            [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
            set notch_x [expr {[$point getX] / double($dbu)}]
            set notch_y [expr {[$point getY] / double($dbu)}]
        }
    }
    set arms [list [list 0 0 [expr {[$die xMax] / double($dbu)}] $notch_y] \
                   [list 0 $notch_y $notch_x [expr {[$die yMax] / double($dbu)}]]]

    set file [open $out/ite_top.lef]
    set lines [split [read $file] \n]
    close $file
    set start [lsearch -exact $lines "  OBS"]
    set end   [lsearch -exact -start $start $lines "  END"]
    set obstructions {"  OBS"}
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        lappend obstructions "    LAYER $name ;"
        foreach arm $arms {
            lappend obstructions {*}[clip $arm $arm]
        }
    }
    set layer ""
    foreach line [lrange $lines $start+1 $end-1] {
        if {[regexp {LAYER (\S+)} $line -> layer] && $layer in {TopMetal1 TopMetal2}} {
            lappend obstructions $line
        } elseif {$layer in {TopMetal1 TopMetal2} && [regexp {RECT\s+(.*) ;} $line -> box]} {
            foreach arm $arms {
                lappend obstructions {*}[clip $box $arm]
            }
        }
    }
    set file [open $out/ite_top.lef w]
    puts -nonewline $file [join [concat [lrange $lines 0 $start-1] $obstructions [lrange $lines $end end]] \n]
    close $file
}
