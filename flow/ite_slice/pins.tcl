# ---------------------------------------------------------------------------
# pins.tcl : slice pin sides and order
# ---------------------------------------------------------------------------

set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set half      [expr {$die_width / 2.0}]

# South edge: local phy 0 on the west half, phy 1 on the east half
foreach phy {0 1} lo [list 0 $half] hi [list $half $die_width] {
    set names {}
    foreach port [get_ports {phy_*}] {
        set name [get_name $port]
        if {[regexp {\[(\d+)\]$} $name -> bit] == 0} {
            continue
        }
        set width [llength [get_ports [regsub {\[\d+\]$} $name {[*]}]]]
        if {$bit * 2 / $width == $phy} {
            lappend names $name
        }
    }
    set_io_pin_constraint -region bottom:[format %.2f $lo]-[format %.2f $hi] -pin_names $names
}

# North edge, west to east: ring input, test, requests, clocks and resets,
# returns, ring output
proc north_band {patterns lo hi} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    set_io_pin_constraint -region top:[format %.2f $lo]-[format %.2f $hi] -pin_names $names
}

north_band {ring_in_*}                                              [expr {0.00 * $die_width}] [expr {0.07 * $die_width}]
north_band {test_mode scan_en scan_in* scan_out* mbist_*}           [expr {0.07 * $die_width}] [expr {0.12 * $die_width}]
north_band {req_*}                                                  [expr {0.12 * $die_width}] [expr {0.48 * $die_width}]
north_band {clk rst_n ring_clk ring_rst_n}                          [expr {0.48 * $die_width}] [expr {0.52 * $die_width}]
north_band {ret_*}                                                  [expr {0.52 * $die_width}] [expr {0.93 * $die_width}]
north_band {ring_out_*}                                             [expr {0.93 * $die_width}] [expr {1.00 * $die_width}]
