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
set ::clock_tree_built 1
read_sdc $::env(TOP_TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(TOP_ROOT)/flow/sde_top/layer_rc.tcl
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Early and late clock arrival of the rising edge at a pin, in ps.
proc arrival {pin} {
    with_output_to_variable text { report_arrival -digits 1 $pin }
    if {[regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

proc summary {label values} {
    set mids [lmap pair $values { expr {([lindex $pair 0] + [lindex $pair 1]) / 2} }]
    set lates [lmap pair $values { lindex $pair 1 }]
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    puts [format "%-28s %5d  mean %6.1f  min %6.1f  max %6.1f  latest %6.1f ps" $label [llength $values] \
        $mean [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] [tcl::mathfunc::max {*}$lates]]
    return $mids
}

# PARTITION PINS
set pins {}
for {set channel 0} {$channel < 8} {incr channel} {
    set value [arrival [get_pins u_ch$channel/clk_core]]
    lappend pins $value
    puts [format "u_ch%d/clk_core early %.1f late %.1f ps" $channel {*}$value]
}
set pin_mids [summary "partition pins" $pins]

# TOP REGISTERS
# Registers are grouped by tap, which the tree builder's net names carry.
set groups [dict create]
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] eq "sde_channel"} continue
    set value [arrival $pin]
    if {$value eq ""} continue
    set group other
    regexp {clk_core_tap_(\d)} [get_full_name [get_nets -of_objects $pin]] -> group
    dict lappend groups $group $value
}
set all {}
foreach group [lsort [dict keys $groups]] {
    summary "top registers, tap $group" [dict get $groups $group]
    lappend all {*}[dict get $groups $group]
}
set register_mids [summary "top registers, all" $all]

set partition_latency $::env(TOP_PARTITION_LATENCY)
puts [format "partition port registers (pin + %.1f ps) mean %.1f ps" $partition_latency \
    [expr {[tcl::mathop::+ {*}$pin_mids] / [llength $pin_mids] + $partition_latency}]]
puts [format "skew of top registers %.1f ps, of partition pins %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$register_mids] - [tcl::mathfunc::min {*}$register_mids]}] \
    [expr {[tcl::mathfunc::max {*}$pin_mids] - [tcl::mathfunc::min {*}$pin_mids]}]]
