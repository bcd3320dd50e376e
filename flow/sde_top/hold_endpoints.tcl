# LIBRARIES
# The fast corner alone, with the cell files that sign-off reads.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz
                   SIMPLE_%s_FF_nldm_211120.lib.gz SEQ_%s_FF_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $::env(TOP_VIEWS)/sde_channel_fast.lib

# ROUTED LAYOUT
read_db $::env(HOLD_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

# WORST ENDPOINTS
set out [open $::env(HOLD_REPORT) w]
foreach path [sta::find_timing_paths -path_delay min -group_path_count $::env(HOLD_COUNT) -endpoint_path_count 1 -sort_by_slack] {
    puts $out [format "%s\t%.6f" [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
}
close $out
