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
set block [ord::get_db_block]

# A database with a clock tree gives views with the partition's own clock latency in every arc,
# which the top's tree is matched to. The budgets then count from the mean arrival, as at sign-off.
set tree_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match *clkbuf* [$inst getName]]} {
        set tree_built 1
        break
    }
}
set ::clock_tree_built $tree_built
read_sdc $::env(TOP_VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
# A routed database is extracted, a placed one estimated, and a floorplan has no wire delay yet.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]] && [$inst isPlaced]} {
        set placed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} elseif {$placed} {
    estimate_parasitics -placement
}

write_timing_model -library_name sde_channel_$corner -cell_name sde_channel $::env(TOP_VIEW_DIR)/sde_channel_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEW_DIR)/sde_channel.lef
}

# PORT REGISTER LATENCY
# Mean clock arrival at the registers behind the data ports, midway between early and late. The
# top taps its own registers at the partition pin's latency plus this figure.
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return {}
}

set port_registers {}
foreach port [get_ports {smp_* trig cfg_*}] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
}
foreach port [get_ports {smp_ready bs_* cfg_ack cfg_rdata*}] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
}
set arrivals {}
foreach inst [dict keys $port_registers] {
    set clock_pin [get_pins -quiet $inst/CLK]
    if {![llength $clock_pin]} continue
    set arrival [clock_arrival $clock_pin]
    if {$arrival ne ""} { lappend arrivals $arrival }
}
set count [llength $arrivals]
set latency [expr {$count ? [tcl::mathop::+ {*}$arrivals] / $count : 0.0}]
set spread [expr {$count ? [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] : 0.0}]
set file [open $::env(TOP_VIEW_DIR)/sde_channel_latency_$corner.tcl w]
puts $file [format "set partition_port_latency(%s) %.1f" $corner $latency]
close $file
puts [format "port registers %d, mean clock latency %.1f ps, spread %.1f ps (%s)" $count $latency $spread $corner]
