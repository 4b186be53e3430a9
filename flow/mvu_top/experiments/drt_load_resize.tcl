# Experiment, not used by the flow: the placement stage's design repair
# with the port buffers moved beside their ports first
# (runs/drt_load_r7_top.rst). Used as PRE_RESIZE_TCL in place of
# pre_resize.tcl.
source $::env(TOP_FLOW_DIR)/pre_resize.tcl
source $::env(TOP_FLOW_DIR)/port_buffers.tcl
