# gatesyn script for the channel partition
# gatesyn tools/gatesyn_channel.tcl NETLIST REPORT_DIR SDC THREADS RTL_FILES..
lassign $argv netlist report_dir sdc threads
set rtl_files [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# LVT comes first and sets the time unit (ps); the macros' Liberty is in ns and must come last.
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib

# The platform's weak and low-drive cells, DFFHQx4 (no scan twin), falling-edge, set/reset and
# latch cells, and flops other than LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DFFASR* DHL* DLL* *DFF*_R *DFF*_SL}
set_thread_count $threads

# DESIGN RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy sde_engine

read_rtl -top sde_channel {*}$rtl_files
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
