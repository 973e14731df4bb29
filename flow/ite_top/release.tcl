# ---------------------------------------------------------------------------
# release.tcl : cells of preplace.tcl freed after global placement
# ---------------------------------------------------------------------------

# Legalization and repair may then move and resize them like any other cell
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "release.tcl: $released cells freed"

# Bus strip open again for repair buffers
if {[info exists ::strip_blockage]} {
    odb::dbBlockage_destroy $::strip_blockage
    unset ::strip_blockage
    puts "release.tcl: bus strip blockage removed"
} else {
    error "release.tcl: no bus strip blockage from preplace.tcl"
}
