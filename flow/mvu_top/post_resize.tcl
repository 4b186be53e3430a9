# Setup repair after placement

# Hold scan_mode at 0 again (pre_resize.tcl freed it for design repair)
set_case_analysis 0 [get_ports scan_mode]

# Repair setup on the placed netlist, before detailed placement legalizes
# the new and resized cells. The stock place stage repairs only slew and
# capacitance, and hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
