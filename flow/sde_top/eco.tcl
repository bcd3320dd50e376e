# LIBRARIES
# Hold is repaired at FF and setup guarded at SS, each corner with its own cells, the partition's
# view of that corner and the extracted parasitics read for it. Hold buffers at the west port
# registers sit on paths that SS setup binds too, so a repair at FF alone broke setup there.
define_corners slow fast
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {corner process view} {slow SS sde_channel_slow fast FF sde_channel_fast} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $process]
        }
    }
    read_liberty -corner $corner $::env(TOP_VIEWS)/$view.lib
}

# ROUTED LAYOUT
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(ECO_LAYER_RC)
set ::clock_tree_built 1

proc hold_summary {label} {
    foreach sdc $::env(ECO_SDCS) {
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        puts [format "%s %s: worst hold %.1f ps at FF, hold TNS %.1f ps, worst setup %.1f ps at SS" $label \
            [file rootname [file tail $sdc]] [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] \
            [worst_slack -max -corner slow]]
    }
}

read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
hold_summary before

# REPAIR
# Each mode's misses are repaired in turn, the later mode's repair timed with the earlier's
# buffers. The margin covers the gap between this session's hold and sign-off's (runs/ records it).
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
remove_fillers
global_route -start_incremental
foreach sdc $::env(ECO_SDCS) {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
}
detailed_placement

# Nets of the new cells lose their wires, so that the router takes them again from the pins.
set added {}
set touched [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "eco: %d cells added, %d nets rerouted" [llength $added] [dict size $touched]]
global_route -end_incremental

# DETAILED ROUTE
set_thread_count $::env(ECO_THREADS)
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 0
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_DB_OUT)
write_def $::env(ECO_DEF_OUT)

