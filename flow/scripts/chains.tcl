# -----------------------------------------------------------------------------
# chains.tcl  Removal of long rebuffer chains left by repair
# -----------------------------------------------------------------------------

# repair_timing can string dozens of rebuffer cells in series on one path
# and then fail on that path (a 7.5 ns trial had 55 buf_2 in a row from a
# bank capture register). Runs of more than ROS_CHAIN_LENGTH single-load
# rebuffers are removed, so that the next repair starts again from the
# plain net.
proc ros_remove_chains {} {
    set block [ord::get_db_block]
    set next [dict create]
    set heads {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set input [[$inst findITerm A] getNet]
        set driver [$input getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]] && \
                [llength [$input getITerms]] == 2} {
            dict set next [[$driver getInst] getName] [$inst getName]
        } else {
            lappend heads [$inst getName]
        }
    }
    set names {}
    foreach head $heads {
        set chain [list $head]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] > $::env(ROS_CHAIN_LENGTH)} {
            lappend names {*}$chain
        }
    }
    puts "chains: [llength $names] rebuffers in runs of more than $::env(ROS_CHAIN_LENGTH) removed"
    # An empty list would strip every buffer, the clock tree's too
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    return [llength $names]
}
