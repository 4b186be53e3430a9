# Experiment, not used by the flow: global routing that leaves more room
# on M2 and M3 (runs/drt_load_r7_top.rst).
#
# In run route_r6_top the first pass of detailed routing found 20,151
# violations, 11,440 of them on M2 and 4,955 on M3, while global routing
# had used 28% of M2, 30% of M3, 17% of M4, 18% of M5 and 6% of M6 and M7.
# Here global routing sees less of M2 and M3 and more of M6 and M7, so
# that its guides leave the detailed router room beside the cells' pins.
# Used as PRE_GLOBAL_ROUTE_TCL in place of pre_global_route.tcl, with the
# adjustments in GRT_LAYER_ADJUSTMENTS ("M2 0.5 M3 0.4 ...").
source $::env(TOP_FLOW_DIR)/pre_global_route.tcl
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::info FLW 9391 "experiment: layer adjustments $::env(GRT_LAYER_ADJUSTMENTS)"
