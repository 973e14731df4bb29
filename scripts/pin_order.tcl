# ---------------------------------------------------------------------------
# pin_order.tcl : pin order of a routed level
# ---------------------------------------------------------------------------

# Run with OpenROAD:
#   PINS_ODB=... PINS_LIBS="..." PINS_SDC=... PINS_OUT=... openroad -no_init -exit scripts/pin_order.tcl
# Each signal pin's clock is the one that times it in func mode, found from
# its worst path with ideal clocks, since only the clock's name is wanted.
read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

foreach lib $::env(PINS_LIBS) {
    read_liberty $lib
}
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PINS_SDC)

# ---------------------------------------------------------------------------
# Clock of each signal pin
# ---------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] [get_name $clock]
    }
}

proc pin_clock {name direction} {
    if {[dict exists $::clock_ports $name]} {
        return "clock [dict get $::clock_ports $name]"
    }
    set side [expr {$direction eq "OUTPUT" ? "-to" : "-from"}]
    set clocks {}
    foreach end [find_timing_paths $side [get_ports $name] -group_path_count 4 -unique_paths_to_endpoint] {
        set clock [$end target_clk]
        if {$clock ne "NULL"} {
            lappend clocks [get_name $clock]
        }
    }
    if {![llength $clocks]} {
        return "untimed in func"
    }
    return [join [lsort -unique $clocks] " "]
}

# ---------------------------------------------------------------------------
# Edge and place of each pin
# ---------------------------------------------------------------------------

# A signal pin off the bounding box lies on the notch of an L-shaped die,
# and a supply pin off it is a shape of the grid over the area
proc pin_edge {box supply} {
    global die
    set tolerance 1000
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y - [$die yMin] < $tolerance} { return S }
    if {[$die yMax] - $y < $tolerance} { return N }
    if {$x - [$die xMin] < $tolerance} { return W }
    if {[$die xMax] - $x < $tolerance} { return E }
    return [expr {$supply ? "area" : "notch"}]
}

set rows {}
foreach bterm [$block getBTerms] {
    set name      [$bterm getName]
    set direction [$bterm getIoType]
    set supply    [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {$supply} {
        set clock "supply [[$bterm getNet] getName]"
    } else {
        set clock [pin_clock $name $direction]
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            lappend rows [list [pin_edge $box $supply] $x $y $name $direction [[$box getTechLayer] getName] $clock]
        }
    }
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

# Horizontal edges are counted west to east, vertical edges south to north
set out [open $::env(PINS_OUT) w]
puts $out "# [$block getName] pin order, written by scripts/pin_order.tcl from [file tail $::env(PINS_ODB)]"
puts $out "# order counts west to east on S and N and the notch edge and over the area"
puts $out "# and south to north on W and E. A supply pin has a row for each of its shapes."
puts $out "# x and y give the shape's centre in um. The clock is the one that times the pin in func mode."
puts $out "name,direction,edge,order,layer,x_um,y_um,clock_or_domain"
foreach edge {S W N E notch area} {
    set along [expr {$edge in {W E} ? 2 : 1}]
    set order 0
    foreach row [lsort -real -index $along [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge x y name direction layer clock
        incr order
        puts $out [join [list $name [string tolower $direction] $edge $order $layer [format %.3f $x] [format %.3f $y] $clock] ,]
    }
}
close $out
