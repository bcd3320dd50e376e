# CORNER
# Each timing view is written in a session with only its own corner loaded, so that no view
# carries another corner's clock-to-output.
set corner $::env(TOP_VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib

# PARTITION
read_db $::env(TOP_VIEW_DB)
read_sdc $::env(TOP_VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# A floorplanned database has no placed cells yet, so its view carries no wire delay.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]] && [$inst isPlaced]} {
        set placed 1
        break
    }
}
if {$placed} {
    estimate_parasitics -placement
}

write_timing_model -library_name sde_channel_$corner -cell_name sde_channel $::env(TOP_VIEW_DIR)/sde_channel_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEW_DIR)/sde_channel.lef
}
