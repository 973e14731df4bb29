# ---------------------------------------------------------------------------
# pins.tcl : top pin sides and order
# ---------------------------------------------------------------------------

# Every pin is placed here, one by one on the routing tracks. The pin placer
# fails with region constraints on a polygon die (a vector range error in
# place_pins), and the notch edge is no side that it knows.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_w [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_h [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Pins of a list from a start point along one edge, a fixed pitch apart;
# vertical tracks (Metal4) lie on a 0.48 um grid, horizontal (Metal3) on 0.42
proc place_along {names edge start pitch} {
    set position $start
    foreach name $names {
        switch $edge {
            south {
                set x [expr {round($position / 0.48) * 0.48}]
                place_pin -pin_name $name -layer Metal4 -location [list $x 0.30] -pin_size {0.30 0.60}
            }
            notch {
                set x [expr {round($position / 0.48) * 0.48}]
                place_pin -pin_name $name -layer Metal4 -location [list $x [expr {$::notch_y - 0.30}]] -pin_size {0.30 0.60}
            }
            west {
                set y [expr {round($position / 0.42) * 0.42}]
                place_pin -pin_name $name -layer Metal3 -location [list 0.30 $y] -pin_size {0.60 0.30}
            }
        }
        set position [expr {$position + $pitch}]
    }
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return [lsort -dictionary $names]
}

# ---------------------------------------------------------------------------
# South edge: phys in order, each under its half of its slice
# ---------------------------------------------------------------------------

# Slice geometry as macros.tcl places it
set west_margin    10.0
set channel        25.0
set domain_channel 60.0
set slice_w [expr {[[[ord::get_db] findMaster ite_slice] getWidth] / double($dbu)}]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]

set x [expr {$core_lx + $west_margin}]
for {set slice 0} {$slice < 4} {incr slice} {
    foreach local {0 1} {
        set phy   [expr {2 * $slice + $local}]
        set names {}
        foreach port [get_ports {phy_*}] {
            set name [get_name $port]
            regexp {^(.*)\[(\d+)\]$} $name -> base bit
            set width [llength [get_ports "${base}\[*\]"]]
            if {$bit * 8 / $width == $phy} {
                lappend names $name
            }
        }
        set names [lsort -dictionary $names]
        set pitch 3.84
        set half  [expr {$slice_w / 2.0}]
        set start [expr {$x + $local * $half + ($half - [llength $names] * $pitch) / 2.0}]
        place_along $names south $start $pitch
    }
    set x [expr {$x + $slice_w + ($slice == 1 ? $domain_channel : $channel)}]
}

# ---------------------------------------------------------------------------
# West edge: ring and test, in the west arm
# ---------------------------------------------------------------------------

# From north to south: ring clock and reset, ring input, ring output, test
set arm_y [expr {0.55 * $die_h}]
set step  [expr {(0.95 * $die_h - $arm_y) / 4.0}]
place_along [port_names {ring_clk ring_rst_n}]              west [expr {$arm_y + 3.5 * $step}] 3.36
place_along [port_names {ring_in_*}]                        west [expr {$arm_y + 2.5 * $step}] 3.36
place_along [port_names {ring_out_*}]                       west [expr {$arm_y + 1.5 * $step}] 3.36
place_along [port_names {test_mode scan_en scan_* mbist_*}] west [expr {$arm_y + 0.3 * $step}] 3.36

# ---------------------------------------------------------------------------
# Notch edge: host ports and clk at its west end
# ---------------------------------------------------------------------------

set ::notch_y [expr {0.55 * $die_h}]
set notch_x   [expr {0.6 * $die_w}]
# On every fourth track (1.92 um) the host pins' wires crowded the edge next
# to the notch's corner (run r10); every eighth spreads them over 0.77 mm
place_along [concat {clk rst_n} [port_names {host_*}]] notch [expr {$notch_x + 10.0}] 3.84
