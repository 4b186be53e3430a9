# Top constraints, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1111 [get_ports core_clk]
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
        error "func.sdc: no Liberty view of $memory is loaded"
    }
    lappend memories {*}$cells
}
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Mode
# Tie scan_en low because functional operation holds it at 0.
set_case_analysis 0 [get_ports scan_en]
# Tie scan_mode low because functional operation holds it at 0.
set_case_analysis 0 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Input stream
set_input_delay {*}$core_outside -max 500 [get_ports {in_valid in_data[*] in_last}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data[*] in_last}]
set_output_delay {*}$core_outside -max 555 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Output stream
set_output_delay {*}$core_outside -max 555 [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_data[*] out_last}]
set_input_delay {*}$core_outside -max 500 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan pins, idle here: chain 7 (bit 39) is clocked by reg_clk, the rest by
# core_clk, and each side gets its interface's budget.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 39} {incr bit} {
    lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max 500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 555 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$reg_outside -max 4000 [get_ports {scan_in[39]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {scan_out[39]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[39]}]

# Resets
# Time the reset pins through the clear arcs of their synchronizers, which
# OpenSTA leaves out by default. Those arcs are the only way from a pin to
# the registers that it resets and to the outputs that it forces low.
set ::sta_preset_clear_arcs_enabled 1
# Bound core_rst_n to one core_clk period. If it falls at a core_clk edge,
# the logic behind the stream ports takes the reset at the next edge, and in_ready,
# out_valid, out_data and out_last are low by then at the receiving
# registers, since their 555 ps output delay counts against the bound.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
# Bound core_rst_n to 4.0 ns into the register port's reg_clk side, which it
# reaches asynchronously: its reg_clk synchronizer, and from there the
# port's launch decision, the port's second synchronizer and the reset gate
# latch. The bound is below the shortest core reset (4 core_clk cycles,
# 4.44 ns), so the second synchronizer takes a fall before the reg_clk
# synchronizer can release the gate again, and the launch decision sees it
# before the core_clk side is out of reset. The latch passes a fall to
# reg_ack and reg_rdata only while reg_clk is high, so no path from the pin
# reaches those outputs at other phases. Flat timing checks that a fall
# which reaches the latch as it closes still settles before the receiving
# registers capture.
set_max_delay 4000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks reg_clk]
# Drop setup from reg_clk into the register port's reset gate latch. The
# release of the reg_clk synchronizer reaches the open latch after the
# rising edge, so the latch always borrows and reads 0 slack, but the gate's
# other input holds the outputs low for that cycle: the port's logic stays in
# reset until two edges later, as an assertion in the register port checks.
# The latch's own launch at the rising edge is timed to the outputs, and flat
# timing times a reset that reaches it as it closes.
set_false_path -setup -from [get_clocks reg_clk] -to [get_pins u_regport.u_core_reset_gate.u_latch/D]
# Drop hold on core_rst_n because it has no clock to hold against.
set_false_path -hold -from [get_ports core_rst_n]
# Bound reg_rst_n to one reg_clk period. If it falls at a reg_clk edge, the
# register port's reg_clk side takes the reset at the next edge, and reg_ack
# and reg_rdata are low by then at the receiving registers.
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
# Drop hold on reg_rst_n because it has no clock to hold against.
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossing
# Bound reg_clk to core_clk paths to one core_clk period: the held address
# and data then settle before the synchronized request is seen.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Drop hold from reg_clk to core_clk because the clocks are asynchronous.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Bound core_clk to reg_clk paths to one core_clk period: the held read
# data then settles before the synchronized acknowledge is seen.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Drop hold from core_clk to reg_clk because the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
