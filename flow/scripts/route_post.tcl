# -----------------------------------------------------------------------------
# route_post.tcl  Antenna repair after detailed routing
# -----------------------------------------------------------------------------

# Diodes need free sites, so the fill comes out for each round and goes back
# in once the antennas are clean or the rounds are spent.
set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    remove_fillers
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
    incr round
}
if {$round} {
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
}
