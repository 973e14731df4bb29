# ---------------------------------------------------------------------------
# pdn.tcl : slice grid on Metal5 and TopMetal1, SRAM connections
# ---------------------------------------------------------------------------

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, Metal5 straps, TopMetal1 straps as the slice's pins.
# The rails and Metal5 both run east-west, so the rails drop from TopMetal1.
# The TopMetal1 pitch and offset match macros.tcl: every SRAM has VDD straps
# centred 12 um and 50 um in from its west edge, one over each of its supply
# bands (periphery and array), and VSS straps at 31 um and 69 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer Metal5    -width 2.20 -pitch 37.80 -offset 9.45 -spacing 16.70
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.60 -pitch 38.00 -offset 12.00 -spacing 16.40 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM connections: rotated, the macros' Metal4 supply bars run east-west,
# parallel to Metal5, so they are joined to the TopMetal1 straps overhead
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    define_pdn_grid -macro -name $master -cells $master -halo 2.0 -voltage_domains CORE
    add_pdn_connect -grid $master -layers {Metal4 TopMetal1}
}
