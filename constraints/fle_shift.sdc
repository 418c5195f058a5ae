# CLOCKS
# Both clock ports carry the one 100 MHz scan clock in shift.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock ports may arrive up to 15 ps apart at the chip, so crossings carry that on top of the uncertainty.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 40
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 23
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 40
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 23

# MODE
# Test mode bypasses the reset synchronizers, so the reset pins drive the registers directly.
set_case_analysis 1 [get_ports test_mode]
# Shift selects the scan input of every register and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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

# Core ports, with the test ports and the core reset
set core_inputs [get_ports {rst_n test_mode scan_en scan_in[*] req_* fid_valid fid_data[*] ntf_credit}]
set core_outputs [get_ports {scan_out[*] res_* fid_credit ntf_valid ntf_data[*]}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# AXI4-Lite ports and the AXI reset
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_clock -max 2000 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 2000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs
