# STAGE TIMING
# One corner a session (slow unless named) with the SDC's derates and uncertainty; wires estimated from
# placement, or the extracted parasitics of the routed layout where a SPEF is given.
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_db $::env(STAGE_DB)

# Behind the tree the clocks are propagated and the port budgets count from the registers' mean arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

set report $::env(TIMING_REPORT)
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  report_clock_skew -digits 1 >> $report
  report_clock_latency -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
