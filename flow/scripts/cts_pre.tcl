# -----------------------------------------------------------------------------
# cts_pre.tcl  Macro clock pins held off the tree
# -----------------------------------------------------------------------------

# The tree builder would put the SRAM clock pins on a macro tree of their own,
# balanced coarsely against the clock gates, which left some banks 0.3 ns
# late against their capture registers. The pins are taken off clk_core here
# and tapped from the register tree once it is built (cts_post.tcl).
set block [ord::get_db_block]
set ::ros_macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "clk_core"} continue
        lappend ::ros_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts "cts_pre: [llength $::ros_macro_clock_pins] macro clock pins taken off clk_core"
