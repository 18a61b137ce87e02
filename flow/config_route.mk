# -----------------------------------------------------------------------------
# config_route.mk  ORFS settings from clock tree to GDS
# -----------------------------------------------------------------------------

# =============================================================================
# Clock tree
# =============================================================================

# Liberty's fanout limit of 8 binds the tree, so leaves hold 8 sinks at most.
export CTS_BUF_LIST         = sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 100

# The SRAM clocks lead their capture registers by this much (slow corner, ns)
export ROS_MACRO_CLOCK_LEAD = 0.2

export PRE_CTS_TCL            = $(ROS_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(ROS_ROOT)/flow/scripts/cts_post.tcl
export ROS_FLOW_SDC           = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.05

# =============================================================================
# Routing
# =============================================================================

export FASTROUTE_TCL         = $(ROS_ROOT)/flow/scripts/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(ROS_ROOT)/flow/scripts/grt_post.tcl
export PRE_DETAIL_ROUTE_TCL  = $(ROS_ROOT)/flow/scripts/route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(ROS_ROOT)/flow/scripts/route_post.tcl
export PRE_FILLCELL_TCL      = $(ROS_ROOT)/flow/scripts/route_eco.tcl

# Antennas left after detailed routing are repaired in route_post.tcl, which
# first removes the fill cells that route_pre.tcl placed.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# =============================================================================
# Finish
# =============================================================================

# Decap cells take every gap of four sites or more, and plain fill the rest.
# The fill goes in ahead of detailed routing, so the router keeps its Via1
# pads clear of the decap Metal1. Refills after routing were measured clean
# of M1.b on this block (run record R06).
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
