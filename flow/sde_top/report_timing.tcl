set corner $::env(TOP_TIMING_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $::env(TOP_VIEWS)/sde_channel_$corner.lib

read_db $::env(TOP_STAGE_DB)

# A database with a clock tree is timed with propagated clocks and the budgets behind the tree.
set ::clock_tree_built [expr {[llength [get_cells -quiet clk_core_trunk_*]] > 0}]
read_sdc $::env(TOP_TIMING_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
check_setup -verbose

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1
