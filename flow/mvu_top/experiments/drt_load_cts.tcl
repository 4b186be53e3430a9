# Experiment, not used by the flow: the tree builder without its own
# non-default rule (runs/drt_load_r7_top.rst).
#
# The tree builder gives the root net of every tree it builds double
# spacing on ASAP7 (86 rules on 172 nets in run route_r6_top), and the last
# passes of route_r6_top's detailed routing worked on those nets over the
# register file. Here the tree builder draws its nets at the default rule;
# the trunk and branches keep the rule of clock_tree.tcl. Used as
# PRE_CTS_TCL in place of clock_tree.tcl.
source $::env(TOP_FLOW_DIR)/clock_tree.tcl
lappend ::env(CTS_ARGS) -apply_ndr none
utl::info FLW 9390 "experiment: tree builder arguments $::env(CTS_ARGS)"
