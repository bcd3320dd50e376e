# CLOCK
set period 909
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank and playlist macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# TEST CONTROLS
# Functional mode: scan shift off and every clock gate under its own enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Half of the core period lies outside the partition on every registered port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {0.5 * $period}]

# samples
set_input_delay {*}$outside -max $budget [get_ports {smp_data[*] smp_valid smp_sos}]
set_input_delay {*}$outside -min 0 [get_ports {smp_data[*] smp_valid smp_sos}]
set_output_delay {*}$outside -max $budget [get_ports smp_ready]
set_output_delay {*}$outside -min 0 [get_ports smp_ready]

# bitstream
set_output_delay {*}$outside -max $budget [get_ports {bs_data[*] bs_valid}]
set_output_delay {*}$outside -min 0 [get_ports {bs_data[*] bs_valid}]

# trigger, register bus and reset
set_input_delay {*}$outside -max $budget [get_ports {trig cfg_req cfg_write cfg_addr[*] cfg_wdata[*] rst_core_n}]
set_input_delay {*}$outside -min 0 [get_ports {trig cfg_req cfg_write cfg_addr[*] cfg_wdata[*] rst_core_n}]
set_output_delay {*}$outside -max $budget [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# scan
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
