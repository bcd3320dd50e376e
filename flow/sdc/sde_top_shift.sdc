# CLOCKS
set shift_period 10000

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_fabric -period $shift_period [get_ports clk_fabric]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views exist only at the typical corner, so their delays carry a wider 10% margin.
# Inside the hardened channel the SRAMs are loaded only in flat sessions, hence the guard.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x28}]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
}

# TEST CONTROLS
# Shift mode selects the scan inputs of every flop, opens every clock gate and drives the
# resets straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]
set port_budget [expr {ceil(0.40 * $shift_period)}]

# core-clock data ports
set core_in [get_ports {smp_data[*] smp_valid[*] smp_sos[*] trig_in}]
set core_out [get_ports {smp_ready[*] bs_data[*] bs_valid[*]}]
set_input_delay {*}$core_outside -max $port_budget $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max $port_budget $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# register port
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$fabric_outside -max $port_budget $ahb_in
set_input_delay {*}$fabric_outside -min 0 $ahb_in
set_output_delay {*}$fabric_outside -max $port_budget $ahb_out
set_output_delay {*}$fabric_outside -min 0 $ahb_out
set_input_delay {*}$fabric_outside -max $port_budget [get_ports rst_fabric_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports rst_fabric_n]

# scan chains
# Chains 0 to 63 run through the channels on clk_core. The top's own chains 64 to 71 may
# hold fabric flops, so their ports are timed against both clocks.
set scan_in_all [get_ports {scan_in[*]}]
set scan_out_all [get_ports {scan_out[*]}]
set top_chains {64 65 66 67 68 69 70 71}
set scan_in_top [get_ports [lmap chain $top_chains { format {scan_in[%d]} $chain }]]
set scan_out_top [get_ports [lmap chain $top_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core_outside -max $port_budget $scan_in_all
set_input_delay {*}$core_outside -min 0 $scan_in_all
set_output_delay {*}$core_outside -max $port_budget $scan_out_all
set_output_delay {*}$core_outside -min 0 $scan_out_all
set_input_delay {*}$fabric_outside -max $port_budget -add_delay $scan_in_top
set_input_delay {*}$fabric_outside -min 0 -add_delay $scan_in_top
set_output_delay {*}$fabric_outside -max $port_budget -add_delay $scan_out_top
set_output_delay {*}$fabric_outside -min 0 -add_delay $scan_out_top

# RESETS
# The core reset pin has no clock of its own. With its synchronizer bypassed it reaches the
# reset distribution directly, and it is held steady through every shift, so it is bounded to one
# shift period and carries no hold check. The fabric reset is a register port input here too.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# CLOCK CROSSINGS
# No chain mixes the two clocks, so the functional crossings carry no shift data. They keep the
# functional mode's bound at one period of the destination clock, and no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
