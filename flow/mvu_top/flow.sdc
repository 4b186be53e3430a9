# Top flow constraints

source $::env(PROJECT_ROOT)/flow/mvu_top/func.sdc

# Free scan_en, which func.sdc holds at 0, and time it as the shift mode
# does (shift.sdc), so that its net is buffered and its hold and the shift
# paths' hold are repaired.
unset_case_analysis [get_ports scan_en]

# Keep scan_mode at 0. With it free, the reset pins reach the logic through
# the synchronizers' bypass, and timing repair would hold those shift-mode
# paths to the functional bounds of func.sdc. Design repair alone sees it
# free (pre_resize.tcl and post_cts.tcl), so that the nets scan_mode drives
# meet the slew and capacitance limits that sign-off's shift mode judges.

# Scan enable, against both clocks
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]

# Scan enable bounds
# Bound scan_en to the shift period, in place of the 1111 ps crossing bounds
# of func.sdc, as shift.sdc does. Each clock times it from its own input
# delay, and those bounds would take the copy that the other clock launches
# for a register crossing.
set_max_delay 10000 -from [get_ports scan_en]
# Bound scan_en at the tile pins to the tile's shift budget, 6 ns after the
# mean clock arrival at the slow corner, as shift.sdc does.
set_max_delay [expr {6000 + [mean_clock_arrival core_clk slow]}] -from [get_ports scan_en] -to [get_pins u_tile_*/scan_en]
