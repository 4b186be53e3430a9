# Top constraints, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the derate.
set memories {}
foreach memory {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64} {
    set cells [get_lib_cells -quiet */$memory]
    if {[llength $cells] == 0} {
        error "shift.sdc: no Liberty view of $memory is loaded"
    }
    lappend memories {*}$cells
}
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Mode
# Hold scan_mode high because the chains shift in this mode.
set_case_analysis 1 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Streams and core scan chains
set core_inputs [get_ports {in_valid in_data[*] in_last out_ready}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_last}]
for {set bit 0} {$bit < 39} {incr bit} {
    lappend core_inputs [get_ports "scan_in\[$bit\]"]
    lappend core_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register port and its scan chain (bit 39)
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[39]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[39]}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan enable, against both clocks, since it reaches flops and clock gates
# of each
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]

# Resets
# Bound core_rst_n to the 6 ns that a 4 ns port budget leaves: it is
# asynchronous, and with scan_mode at 1 it drives the core's reset logic
# directly, bypassing its synchronizer.
set_max_delay 6000 -ignore_clock_latency -from [get_ports core_rst_n]
# Drop hold on core_rst_n because it has no clock to hold against.
set_false_path -hold -from [get_ports core_rst_n]
# Bound reg_rst_n to the 6 ns that a 4 ns port budget leaves: it is
# asynchronous, and with scan_mode at 1 it drives the register port's reset
# logic directly, bypassing its synchronizer.
set_max_delay 6000 -ignore_clock_latency -from [get_ports reg_rst_n]
# Drop hold on reg_rst_n because it has no clock to hold against.
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossing
# Bound reg_clk to core_clk paths to one functional core_clk period, as in
# functional mode: the clocks stay asynchronous while the chains shift.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Drop hold from reg_clk to core_clk because the clocks are asynchronous.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Bound core_clk to reg_clk paths to one functional core_clk period, as in
# functional mode: the clocks stay asynchronous while the chains shift.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Drop hold from core_clk to reg_clk because the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Scan enable bounds
# Bound scan_en to the shift period, in place of the two bounds above. Each
# clock times it from its own input delay, and the 1111 ps bounds would take
# the copy that the other clock launches for a register crossing.
set_max_delay 10000 -from [get_ports scan_en]
# Bound scan_en at the tile pins to the tile's shift budget, 6 ns after the
# mean clock arrival. The tile's views carry no check on the pin, because
# they are written in functional mode. The flow loads two corners and reads
# the slow one's mean; a session of one corner reads its own. OpenSTA warns
# that the pins are not valid endpoints (STA-1551) and times them as path
# ends all the same.
set_max_delay [expr {6000 + [mean_clock_arrival core_clk slow]}] -from [get_ports scan_en] -to [get_pins u_tile_*/scan_en]
