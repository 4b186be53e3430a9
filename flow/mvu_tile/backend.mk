# Tile settings from the clock tree on
#
# Kept apart from config.mk so that a change here reruns only the stages
# from the clock tree on.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree. The memories are taken off the clock before the tree is built
# and hung on it afterwards. Timing is repaired only after the constraints
# are read again against the built tree.
export PRE_CTS_TCL = $(TILE_DIR)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_DIR)/post_cts.tcl
export TILE_FLOW_SDC = $(TILE_DIR)/flow.sdc

# Hold margin of the repairs after the tree and after global routing. The
# routed tile reads about 7 ps less hold at FF than global routing
# estimates (15 ps asked, +8.3 ps at sign-off in route_r12_top), and the
# top and flat timing need +10 ps.
export HOLD_SLACK_MARGIN = 22

# Reports: the project's own scripts and sign-off read the results
export SKIP_REPORT_METRICS = 1
