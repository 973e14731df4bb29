# ---------------------------------------------------------------------------
# pdn.tcl : top grid, VDD and VDD_SW straps on TopMetal2
# ---------------------------------------------------------------------------

# Exact-name patterns: the grid and connection commands match regular
# expressions, and generate scopes put brackets and dots into the names
proc exact_pattern {inst} {
    return "^[regsub -all {[].[\\]} [$inst getName] {\\&}]\$"
}

# Slices by index: 0 and 1 always on, 2 and 3 switched
set always_on {}
set switched  {}
foreach cell [get_cells -hierarchical -filter "ref_name == ite_slice"] {
    regexp {([0-9])[^0-9]*$} [get_full_name $cell] -> index
    if {$index >= 2} {
        lappend switched [sta::sta_to_db_inst $cell]
    } else {
        lappend always_on [sta::sta_to_db_inst $cell]
    }
}

# ---------------------------------------------------------------------------
# Global connections
# ---------------------------------------------------------------------------

# The first rule that matches a pin wins, so the switched slices come first
foreach inst $switched {
    add_global_connection -net VDD_SW -inst_pattern [exact_pattern $inst] -pin_pattern {^VDD$} -power
}
add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# ---------------------------------------------------------------------------
# Domains
# ---------------------------------------------------------------------------

# VDD_SW reaches only the pins of slices 2 and 3, so it is a secondary
# supply of the one domain, strapped over those slices alone
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# ---------------------------------------------------------------------------
# Always-on grid
# ---------------------------------------------------------------------------

# Rails, TopMetal1 straps over the cells and SRAMs, TopMetal2 straps that
# join the slices' TopMetal1 pins. Signals stay on Metal1 to Metal5.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe  -grid core -layer Metal1    -width 0.44  -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 4.00  -pitch 100.0 -offset 20.0 -spacing 46.0 -nets {VDD VSS}
add_pdn_stripe  -grid core -layer TopMetal2 -width 10.00 -pitch 100.0 -offset 20.0 -spacing 40.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# Slices: their TopMetal1 supply pins meet the TopMetal2 straps overhead,
# VDD over slices 0 and 1, VDD_SW over slices 2 and 3
set patterns {}
foreach inst $always_on {
    lappend patterns [exact_pattern $inst]
}
define_pdn_grid -macro -name slices_on -instances $patterns -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid slices_on -layers {TopMetal1 TopMetal2}

# A macro grid with straps clears the core grid's straps on that layer over
# its area, so slices 2 and 3 carry VDD_SW and VSS straps of their own, in
# line with the core grid's VDD and VSS straps. pdngen leaves them apart from
# each other and from the core grid; joins.tcl bridges them on TopMetal2.
# The macro grid's offset counts from the slice's edge less its halo, the
# core grid's from the core's edge
set dbu         [[ord::get_db_block] getDbUnitsPerMicron]
set core_ly     [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]
set switched_ly [expr {[[[lindex $switched 0] getBBox] yMin] / double($dbu) - 2.0}]
set switched_offset [expr {fmod($core_ly + 20.0 - $switched_ly + 1000.0, 100.0)}]

set patterns {}
foreach inst $switched {
    lappend patterns [exact_pattern $inst]
}
define_pdn_grid -macro -name slices_switched -instances $patterns -halo 2.0 -voltage_domains CORE
add_pdn_stripe  -grid slices_switched -layer TopMetal2 -width 10.00 -pitch 100.0 -offset $switched_offset -spacing 40.0 \
    -nets {VDD_SW VSS}
add_pdn_connect -grid slices_switched -layers {TopMetal1 TopMetal2}

# SRAMs: unturned, their Metal4 supply bars run north-south, parallel to
# TopMetal1, so Metal5 stripes cross them and meet the TopMetal1 straps.
# VDD! bars fill the lower third of the macro (to 38.8 um) and VDDARRAY!
# bars the rest (from 45.5 um), so a pitch of 30 um from 3 um above the
# macro's edge puts two VDD stripes across each kind and a VSS stripe
# between each pair. The TopMetal1 straps stay 30 um apart, since the core
# grid's 100 um pitch left bars between straps of their net (run r16).
define_pdn_grid -macro -name srams -cells RM_IHPSG13_1P_256x64_c2_bm_bist -halo 2.0 -voltage_domains CORE
add_pdn_stripe  -grid srams -layer Metal5    -width 4.00 -pitch 30.0 -offset 5.0 -spacing 11.0 -nets {VDD VSS}
add_pdn_stripe  -grid srams -layer TopMetal1 -width 4.00 -pitch 30.0 -offset 5.0 -spacing 11.0 -nets {VDD VSS}
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
add_pdn_connect -grid srams -layers {TopMetal1 TopMetal2}
