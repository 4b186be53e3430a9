# Timing repair by path class

# Repair setup and hold with the scan inputs' hold checks left out, then
# repair hold again with them in, at the scan links' own margin. A link
# between two flip-flops on one clock leaf meets hold by about 20 ps without
# a buffer (run route_r9_top), so at the functional margin of 20 ps such
# links took three quarters of the hold buffers. The library checks SI hold
# whatever SE is, so holding scan_en at 0 would not leave them out.
proc repair_timing_by_class {} {
  set repair repair_timing_helper
  if { [llength [info commands ::stock_repair_timing_helper]] } {
    set repair ::stock_repair_timing_helper
  }
  set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*"] -filter "name==SI"]
  utl::info FLW 9330 "repair: [llength $scan_inputs] scan inputs at a hold margin of $::env(SCAN_HOLD_SLACK_MARGIN) ps"

  # Repair every path but the scan links
  set_false_path -hold -to $scan_inputs
  $repair
  unset_path_exceptions -hold -to $scan_inputs

  # Repair the scan links' hold at their margin
  set functional_margin $::env(HOLD_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::env(SCAN_HOLD_SLACK_MARGIN)
  $repair
  set ::env(HOLD_SLACK_MARGIN) $functional_margin
}
