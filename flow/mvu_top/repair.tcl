# Timing repair by path class

# Repair setup and the functional paths' hold with scan_en at 0, where the
# scan links are not timed, then repair with scan_en free at the scan links'
# own hold margin. A link between two flip-flops on one clock leaf meets
# hold by about 20 ps without a buffer (run route_r9_top), so at the
# functional margin of 20 ps such links took three quarters of the hold
# buffers. Holding scan_en at 1 instead would stop the clock at every clock
# gate, whose test enable it drives, and leave their registers untimed.
proc repair_timing_by_class {} {
  set repair repair_timing_helper
  if { [llength [info commands ::stock_repair_timing_helper]] } {
    set repair ::stock_repair_timing_helper
  }
  set functional_margin $::env(HOLD_SLACK_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  $repair
  unset_case_analysis [get_ports scan_en]
  set ::env(HOLD_SLACK_MARGIN) $::env(SCAN_HOLD_SLACK_MARGIN)
  $repair
  set ::env(HOLD_SLACK_MARGIN) $functional_margin
}
