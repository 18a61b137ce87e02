# -----------------------------------------------------------------------------
# route_pre.tcl  Fill cells ahead of detailed routing
# -----------------------------------------------------------------------------

# Fill placed before detailed routing is routed around and stays clean.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
