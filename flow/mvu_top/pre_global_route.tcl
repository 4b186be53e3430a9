# Clock routing layers

# Set the clock layers again from the settings, because the database keeps
# the ones of the floorplan it was made from.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Let global routing end with overflow at the tile pin bands and at a few
# clock roots, and leave them to the detailed router. The cells at a tile's
# edge hold little capacity beside its obstruction, and the clock nets may
# use only the upper layers, so about 300 cells there stayed over capacity through
# 30 extra iterations (about 15 minutes) without converging.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion"

# Capacity by layer: see GRT_LAYER_ADJUSTMENTS in config.mk
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair timing by path class after global routing too. The stock stage
# calls repair_timing_helper once, so that name is given the two passes.
source $::env(TOP_FLOW_DIR)/repair.tcl
if { [llength [info commands ::stock_repair_timing_helper]] == 0 } {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    repair_timing_by_class
  }
}
