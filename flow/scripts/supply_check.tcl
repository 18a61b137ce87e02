# -----------------------------------------------------------------------------
# supply_check.tcl  Supply connectivity after detailed placement
# -----------------------------------------------------------------------------

# Every placed cell and every macro supply pin must reach the grid. An
# unconnected pin stops the stage here (PSM-0069).
foreach net {VDD VSS} {
    check_power_grid -net $net
}
