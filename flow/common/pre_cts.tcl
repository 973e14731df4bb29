# ---------------------------------------------------------------------------
# pre_cts.tcl : partition clock pins held out of the tree builder
# ---------------------------------------------------------------------------

# The tree builder balanced the top's registers against each slice's clock
# pin plus the insertion delay of its timing view, at the end of the macro
# tree, and padded the rest with chains of up to 36 delay buffers (run r16).
# The partitions' clock pins are disconnected here and given their own
# trunks from the clock pin in clock_tree.tcl.
set ::ite_partition_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock] || [[$inst getMaster] getName] ni $::env(ITE_CLOCK_PARTITIONS)} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $::env(ITE_CLOCK_PORTS)} continue
        lappend ::ite_partition_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "pre_cts.tcl: [llength $::ite_partition_clocks] partition clock pins held out of the tree"
