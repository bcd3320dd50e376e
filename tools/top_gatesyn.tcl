# gatesyn script for the top level, with the channel partitions as black boxes
# gatesyn tools/top_gatesyn.tcl NETLIST REPORT_DIR SDC THREADS PARTITION_LIB RTL_FILES..
# PARTITION_LIB is the channel's slow timing view, or "none" before it exists.
lassign $argv netlist report_dir sdc threads partition_lib
set rtl_files [lrange $argv 5 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# LVT comes first and sets the time unit (ps); the partition's timing view comes last.
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]
}
if {$partition_lib ne "none"} {
  read_liberty $partition_lib
}

# Same cell choice as the channel: no weak or low-drive cells, no DFFHQx4 (no scan twin), and LVT
# flops only. The reset synchronizers need the asynchronous-reset flop, so DFFASR stays free.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DHL* DLL* *DFF*_R *DFF*_SL}
set_thread_count $threads

# DESIGN RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The reset synchronizers' test bypass stays one module, so that func mode's case analysis on
# test_mode cuts the raw reset pin from the distributed reset.
set_keep_hierarchy -ports sde_reset_bypass

read_rtl -top sde_top -blackbox sde_channel {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize

# RESULTS
write_netlist -flat -paths $netlist
report_cell_usage > $report_dir/synth_cells.txt
report_design_area > $report_dir/synth_area.txt
report_checks -path_count 5 -digits 1 > $report_dir/synth_paths.txt
report_wns -digits 1 > $report_dir/synth_wns.txt
report_tns -digits 1 >> $report_dir/synth_wns.txt
report_estimate > $report_dir/synth_estimate.txt
