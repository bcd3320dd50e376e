# CORNER
# Each timing view is written in a session with only its own corner loaded, so that no view carries
# another corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib

# ROUTED PARTITION
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(VIEW_SPEF)

# VIEWS
write_timing_model -library_name sde_channel_$corner -cell_name sde_channel $::env(VIEW_DIR)/sde_channel_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $::env(VIEW_DIR)/sde_channel.lef
}
