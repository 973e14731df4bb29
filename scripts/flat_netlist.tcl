# ---------------------------------------------------------------------------
# flat_netlist.tcl : final netlist with antenna diodes for flat timing
# ---------------------------------------------------------------------------

# Run with OpenROAD:
#   NETLIST_ODB=... NETLIST_OUT=... openroad -no_init -exit scripts/flat_netlist.tcl
# The flow's final netlist leaves out every physical-only master, antenna
# diodes included, while the SPEF routes nets through the diodes' pins. This
# netlist keeps every cell with a signal pin, so the SPEF reader finds them.
read_db $::env(NETLIST_ODB)

# Masters without signal pins (fill)
set removed {}
set kept_physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            lappend removed [$master getName]
        } elseif {[string match CORE_* [$master getType]] && [$master getType] ne "CORE"} {
            lappend kept_physical [$master getName]
        }
    }
}

# Instance counts by master
set counts [dict create]
foreach instance [[ord::get_db_block] getInsts] {
    dict incr counts [[$instance getMaster] getName]
}
foreach name [lsort $removed] {
    if {[dict exists $counts $name]} {
        puts "removed [dict get $counts $name] instances of $name"
    }
}
foreach name [lsort $kept_physical] {
    if {[dict exists $counts $name]} {
        puts "kept [dict get $counts $name] instances of $name"
    }
}

# NETLIST_SUPPLIES=1 adds each cell's supply pins, for the hand-off
if {[info exists ::env(NETLIST_SUPPLIES)] && $::env(NETLIST_SUPPLIES)} {
    write_verilog -include_pwr_gnd -remove_cells $removed $::env(NETLIST_OUT)
} else {
    write_verilog -remove_cells $removed $::env(NETLIST_OUT)
}
