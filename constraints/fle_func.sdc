# CLOCKS
# The chip divides axi_clk from clk by two and delivers both with matched arrival. Both waveforms start at 0, so
# every axi_clk rising edge is a clk rising edge and each crossing is timed as one core period.
create_clock -name clk -period 833.3 -waveform {0 416.65} [get_ports clk]
create_clock -name axi_clk -period 1666.6 -waveform {0 833.3} [get_ports axi_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock ports may arrive up to 15 ps apart at the chip, so crossings carry that on top of the uncertainty.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 40
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 23
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 40
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 23

# MODE
# Functional mode keeps the reset synchronizers in the path, so the bypass stays off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode never shifts, and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM model has only a typical view, so its delays take 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
# The mean-arrival procedures ship with the sign-off command, two levels above its executable.
source [file join [file dirname [file dirname [exec readlink -f [auto_execok signoff]]]] sdc.tcl]
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# Lookup request and result, south
set_input_delay {*}$core_clock -max 300 [get_ports req_*]
set_input_delay {*}$core_clock -min 0 [get_ports req_*]
set_output_delay {*}$core_clock -max 350 [get_ports res_*]
set_output_delay {*}$core_clock -min 0 [get_ports res_*]

# Free-ID supply and learn notify, east
set link_inputs [get_ports {fid_valid fid_data[*] ntf_credit}]
set link_outputs [get_ports {fid_credit ntf_valid ntf_data[*]}]
set_input_delay {*}$core_clock -max 400 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max 400 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# AXI4-Lite, north
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_clock -max 750 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 750 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Scan data, west
# Test ports carry no functional data. A nominal 100 ps keeps their paths timed against clk.
set_input_delay {*}$core_clock -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# RESETS
# rst_n is asynchronous and, with test_mode low, reaches only the first flop of its synchronizer. Bound the wire
# to one core period and leave hold out, since the second flop absorbs a late or early change.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# Hold has no meaning on an asynchronous input that is resynchronized.
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n is asynchronous in the same way and enters the synchronizer of the AXI domain.
set_max_delay 833 -ignore_clock_latency -from [get_ports axi_rst_n]
# Hold has no meaning on an asynchronous input that is resynchronized.
set_false_path -hold -from [get_ports axi_rst_n]
