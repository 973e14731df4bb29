# ---------------------------------------------------------------------------
# views.tcl : slice abstract and one corner's timing view
# ---------------------------------------------------------------------------

# Database, corner and output folder come from VIEW_ODB, VIEW_CORNER and
# VIEW_DIR. One corner is loaded a session: with several loaded, the fast
# view gets the slow corner's clock-to-output and hides hold at the top.
set odb    $::env(VIEW_ODB)
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)

set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_names {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_names $corner]} {
    error "views.tcl: unknown corner $corner"
}
lassign [dict get $corner_names $corner] cell_lib sram_suffix

# ---------------------------------------------------------------------------
# Design and Liberty
# ---------------------------------------------------------------------------

read_db $odb
set block [ord::get_db_block]

read_liberty $cell_libs/$cell_lib.lib
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend masters [[$inst getMaster] getName]
    }
}
foreach master [lsort -unique $masters] {
    read_liberty $sram_libs/${master}_$sram_suffix.lib
}

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------

# The stage number leads the database's name (3_place, 4_cts, 6_final).
# From the tree on, the SDC is read as after clock tree synthesis.
regexp {^(\d)} [file tail $odb] -> stage
if {$stage >= 4} {
    set ::clock_tree_built 1
}

# ITE_VIEW makes the SDC leave out its input drivers: write_timing_model
# would count the clock port's driver into every arc of the view
set ::env(ITE_VIEW) 1
read_sdc $::env(VIEW_SDC)

# The routed slice is timed on its extracted parasitics, earlier stages on
# placement estimates
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set spef [file rootname $odb].spef
if {$stage == 6} {
    if {![file exists $spef]} {
        error "views.tcl: no parasitics beside the routed database ($spef)"
    }
    read_spef $spef
} else {
    estimate_parasitics -placement
}
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}

# The top supplies the source latency, so the view carries none
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

file mkdir $out
write_timing_model $out/ite_slice_$corner.lib

# The abstract covers each occupied layer with its shapes' bounding box,
# which routing widens toward the die edge (run r28), so an early view would
# differ from the routed one. An obstruction over the whole die on every
# layer up to TopMetal1, in this session only, gives both the same cover.
set die  [$block getDieArea]
set tech [ord::get_db_tech]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $out/ite_slice.lef

set gds [file rootname $odb].gds
if {$stage == 6 && [file exists $gds]} {
    file copy -force $gds $out/ite_slice.gds
}
