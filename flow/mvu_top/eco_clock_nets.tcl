# Leaf clock nets for the top ECO (eco.tcl) to split
#
# Run with the typical corner alone, where sign-off judges clock slew: with
# one corner loaded, a pin's slew_max is that corner's. Writes the name of
# every net that drives a register clock pin slower than ECO_CLOCK_SLEW_PS,
# one a line, to eco_clock_nets.txt in the results folder.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 9430 "eco clock nets: load one corner only, not $::env(CORNERS)"
}
log_cmd read_db $::env(ECO_BASE_DIR)/6_final.odb
log_cmd read_sdc $::env(ECO_BASE_DIR)/6_final.sdc
log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
log_cmd read_spef $::env(ECO_BASE_DIR)/6_final.spef

set nets [dict create]
set pins 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if { $slew ne "" && $slew > $::env(ECO_CLOCK_SLEW_PS) } {
    incr pins
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    utl::info FLW 9431 [format "eco clock nets: %s at %.1f ps" [get_full_name $pin] $slew]
  }
}
set out [open $::env(RESULTS_DIR)/eco_clock_nets.txt w]
foreach name [dict keys $nets] {
  puts $out $name
}
close $out
utl::info FLW 9432 "eco clock nets: $pins clock pins over $::env(ECO_CLOCK_SLEW_PS) ps on [dict size $nets] nets"
