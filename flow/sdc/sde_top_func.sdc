# CLOCKS
set core_period 909
set fabric_period 2500

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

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
# Functional mode runs with scan shifting off and the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# sample stream, west edge
set sample_in [get_ports {smp_data[*] smp_valid[*] smp_sos[*]}]
set sample_out [get_ports {smp_ready[*]}]
set sample_budget [expr {ceil(0.40 * $core_period)}]
set_input_delay {*}$core_outside -max $sample_budget $sample_in
set_input_delay {*}$core_outside -min 0 $sample_in
set_output_delay {*}$core_outside -max $sample_budget $sample_out
set_output_delay {*}$core_outside -min 0 $sample_out

# bitstream, east edge
set bitstream_out [get_ports {bs_data[*] bs_valid[*]}]
set bitstream_budget [expr {ceil(0.50 * $core_period)}]
set_output_delay {*}$core_outside -max $bitstream_budget $bitstream_out
set_output_delay {*}$core_outside -min 0 $bitstream_out

# trigger, north edge
set trigger_budget [expr {ceil(0.35 * $core_period)}]
set_input_delay {*}$core_outside -max $trigger_budget [get_ports trig_in]
set_input_delay {*}$core_outside -min 0 [get_ports trig_in]

# register port, north edge
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set ahb_budget [expr {ceil(0.45 * $fabric_period)}]
set_input_delay {*}$fabric_outside -max $ahb_budget $ahb_in
set_input_delay {*}$fabric_outside -min 0 $ahb_in
set_output_delay {*}$fabric_outside -max $ahb_budget $ahb_out
set_output_delay {*}$fabric_outside -min 0 $ahb_out

# The fabric reset is the bus reset, released on a clk_fabric edge with the master's logic, so
# it is timed as a register port input.
set_input_delay {*}$fabric_outside -max $ahb_budget [get_ports rst_fabric_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports rst_fabric_n]

# scan chains, south edge below each column
set core_chain_numbers {}
for {set chain 0} {$chain < 71} {incr chain} {
    lappend core_chain_numbers $chain
}
set scan_in [get_ports [lmap chain $core_chain_numbers { format {scan_in[%d]} $chain }]]
set scan_out [get_ports [lmap chain $core_chain_numbers { format {scan_out[%d]} $chain }]]
set scan_budget [expr {ceil(0.40 * $core_period)}]
set_input_delay {*}$core_outside -max $scan_budget $scan_in
set_input_delay {*}$core_outside -min 0 $scan_in
set_output_delay {*}$core_outside -max $scan_budget $scan_out
set_output_delay {*}$core_outside -min 0 $scan_out

# the top's fabric chain
set fabric_scan_budget [expr {ceil(0.40 * $fabric_period)}]
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[71]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[71]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[71]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[71]}]

# RESETS
# The core reset pin asserts asynchronously and is released through a two-stage synchronizer, so
# it has no clock of its own. The bound keeps the assertion within one core cycle of the
# synchronizer stages, and a hold check has no meaning for a level that the synchronizer retimes.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# CLOCK CROSSINGS
# Fabric-to-core accesses hold their address and data stable while the request passes a
# two-stage synchronizer, so these paths need only arrive within one core period, and hold
# cannot fail at a capture register that samples only settled data.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Core-to-fabric status and interrupt levels pass two-stage synchronizers, and the response
# data stays stable while its acknowledge crosses, so the same one-core-period bound applies
# and hold is not checked at the synchronizer inputs.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
