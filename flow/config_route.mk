# -----------------------------------------------------------------------------
# config_route.mk  ORFS settings from clock tree to GDS
# -----------------------------------------------------------------------------

# =============================================================================
# Clock tree
# =============================================================================

# The project's own builder (clock_tree.tcl) makes both trees in the
# PRE_CTS_TCL hook: a trunk of buf_16 from the port to a root at the sinks'
# centroid, then levels of at most 8 loads, the kit's fanout limit on
# clocks. Leaves take buf_2 or buf_4 and upper levels buf_8 or buf_16, each
# the smallest that carries ROS_CLOCK_DRIVE_FF for each unit of drive 2
# (about 0.11 ns of slew at the slow corner on the estimate, leaving room
# for the routed wire). The clock gate, a drive 1, carries
# ROS_CLOCK_GATE_LOAD_FF, or up to ROS_CLOCK_GATE_DIRECT_FF where it has at
# most ROS_CLOCK_GATE_DIRECT registers, which it then drives without a buffer level (sg13g2_slgcp_1
# reaches the 150 ps clock slew limit at typical near 34 fF). The output
# register's gates are split to that size, so that each is clocked one
# gate delay ahead of its registers. The trunk gains a repeater while its
# worst input slew on ROS_CLOCK_TRUNK_LAYER, at twice the width, is over
# ROS_CLOCK_TRUNK_SLEW.
# A gated subtree is compact, while the ungated levels above it span up to
# 1.7 mm among sparse registers, so a gate that joined the tree at its own
# level was clocked 0.2 to 0.3 ns ahead of the ungated leaves. Each gate
# therefore joins ROS_CLOCK_GATE_DROP levels lower, behind one more ungated
# buffer. On the 7.5 ns trial placement, before repair, the register
# arrivals spread over 0.90 ns with the gates at their own level, 0.60 ns
# one level lower and 1.07 ns two levels lower (run record R19).
# A leaf cluster whose box has a half perimeter over ROS_CLOCK_LEAF_SPAN
# (um) is cut at its widest gap, and part-full leaves are then joined while
# they stay within the span. The first routed trial, with clusters by count
# alone and 45 fF a unit, had 79 register clock pins over the 150 ps slew
# limit at the typical corner, at the ends of leaf nets up to 970 um long
# among sparse registers (run record R15). At 300 um the worst leaf reads
# about 0.17 ns at the slow corner on the global route's estimate.
# Each SRAM clock pin gets a tap buffer beside the macro, which joins the
# ungated tree at ROS_CLOCK_TAP_LEVEL. Beside the leaf buffers (level 1) the
# routed leads were -0.007 to +0.171 ns (R16), and one level higher 0.146 to
# 0.246 ns with delay-cell trims (R18). A 7.5 ns read needs 0.4 to 0.8 ns,
# so the tap joins two levels above the leaf buffers, and cts_post.tcl and
# the ECO stage trim it among tree nets and buffer masters only. Every net of
# the ungated tree above the leaves keeps ROS_CLOCK_SPARE loads free, so
# that a tap can move within the fanout limit.
export ROS_CLOCK_FANOUT       = 8
export ROS_CLOCK_SPARE        = 1
export ROS_CLOCK_LEAF_SPAN    = 300
export ROS_CLOCK_TAP_BUFFER   = sg13g2_buf_8
export ROS_CLOCK_TAP_LEVEL    = 3
export ROS_CLOCK_LEAF_BUFFERS = sg13g2_buf_2 sg13g2_buf_4
export ROS_CLOCK_TREE_BUFFERS = sg13g2_buf_8 sg13g2_buf_16
export ROS_CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export ROS_CLOCK_DRIVE_FF     = 30
export ROS_CLOCK_GATE_LOAD_FF = 22
export ROS_CLOCK_GATE_DROP    = 1
export ROS_CLOCK_GATE_DIRECT  = 7
export ROS_CLOCK_GATE_DIRECT_FF = 30
export ROS_CLOCK_TRUNK_LAYER  = Metal5
export ROS_CLOCK_NDR_SCALE    = 2
export ROS_CLOCK_TRUNK_SLEW   = 0.15

# The stock builder is given only the port nets, which drive nothing but
# the trunks' first buffers by then, so it adds no buffer of its own.
export CTS_ARGS = -clk_nets "clk_core clk_ddc" -dont_use_dummy_load

# The SRAM clocks lead their capture registers by this much (slow corner, ns)
export ROS_MACRO_CLOCK_LEAD = 0.6

# The ECO stage taps an SRAM clock pin again when its lead, measured on
# sign-off's parasitics, is off by more than the tolerance (retap.tcl). A new
# branch is counted at ROS_RETAP_NS_PER_UM. Its reach is short, because on
# the release 2.0 database branches of 510 to 890 um came out 0.25 to 0.3 ns
# a millimetre and delayed the other sinks of their net by about 0.12 ns a
# millimetre. The tap masters give steps finer than a tree level: on a
# routed trial database buf_4 and buf_16 moved a pin by +0.035 and +0.003
# ns against buf_8, and the delay cells by +0.13 and +0.22 ns (run record
# R17). In two further rounds on the R17c database, taps trimmed alone in
# place landed within 0.001 to 0.006 ns of the estimate, and one whose
# estimate was 0.045 ns off the plan landed 0.051 ns off (run record R18).
# A move is therefore taken only where its estimate lands within the
# tolerance less ROS_RETAP_MARGIN, or comes closer by that margin; buf_2
# gives one more step among the buffers. Delay cells are left out, because
# their delay tracks supply and temperature apart from the buffers beside
# them, which the flat 5% OCV does not cover.
export ROS_RETAP_TOLERANCE = 0.2
export ROS_RETAP_MARGIN    = 0.015
export ROS_RETAP_REACH     = 400
export ROS_RETAP_NS_PER_UM = 0.00025
export ROS_RETAP_MASTERS   = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_16

export PRE_CTS_TCL            = $(ROS_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(ROS_ROOT)/flow/scripts/cts_post.tcl
export ROS_FLOW_SDC           = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.05
export ROS_CHAIN_LENGTH       = 8

# =============================================================================
# Routing
# =============================================================================

export FASTROUTE_TCL         = $(ROS_ROOT)/flow/scripts/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(ROS_ROOT)/flow/scripts/grt_pre.tcl
export ROS_CLOCK_MIN_ROUTING_LAYER = Metal4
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
