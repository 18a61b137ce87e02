# -----------------------------------------------------------------------------
# cts_pre.tcl  Clock trunks and trees of both clocks
# -----------------------------------------------------------------------------

source $::env(ROS_ROOT)/flow/scripts/clock_tree.tcl

# =============================================================================
# Macro clock pins
# =============================================================================

# The SRAM clock pins are taken off clk_core here and tapped from the
# ungated register tree once it is built (cts_post.tcl), so that each can
# lead its capture registers by a set amount.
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

# =============================================================================
# Trees
# =============================================================================

# Both trees are built here, gates placed and subtrees included, so the
# builder that ORFS calls next is pointed at the port nets alone (CTS_ARGS).
# By then each of them drives only its trunk's first buffer.
# Metal2 keeps its default width: at double width the router's jogs at the
# root buffer's pin left two trunk shapes apart, and extraction found the net
# in two parts.
create_ndr -name ros_clock_trunk -width {Metal3:Metal5 *2} -spacing {Metal2:Metal5 *2}
ros_clock_setup
foreach clock {clk_core clk_ddc} {
    ros_clock_tree $clock
}
