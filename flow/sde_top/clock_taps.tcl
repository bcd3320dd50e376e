set block [ord::get_db_block]

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the
# constraints are read again with propagated clocks before the taps are trimmed and timing repaired.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin in ps, midway between early and late, at one corner.
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return {}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc partition_arrivals {corner} {
    set arrivals {}
    for {set channel 0} {$channel < 8} {incr channel} {
        lappend arrivals [clock_arrival [get_pins u_ch$channel/clk_core] $corner]
    }
    return $arrivals
}

proc column_arrivals {column corner} {
    set arrivals {}
    foreach name [dict get $::top_column_registers $column] {
        set arrival [clock_arrival [get_pins $name/CLK] $corner]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    return $arrivals
}

proc place_near {inst other dx} {
    lassign [$other getLocation] x y
    $inst setLocation [expr {$x + round($dx * $::top_dbu)}] $y
    $inst setPlacementStatus PLACED
}

# One more delay buffer in front of the column's tap buffer.
proc add_pad {column} {
    set chain [dict get $::top_tap_chains $column]
    set tap_buffer [lindex $chain end]
    set input [[$tap_buffer findITerm A] getNet]
    set index [llength $chain]
    set net [odb::dbNet_create [ord::get_db_block] clk_core_pad_${column}_t$index]
    $net setSigType CLOCK
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set inst [odb::dbInst_create [ord::get_db_block] $master clk_core_pad_buf_${column}_t$index]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    [$tap_buffer findITerm A] disconnect
    [$tap_buffer findITerm A] connect $net
    place_near $inst $tap_buffer -1.5
    assign_ndr -ndr clock_double -net [$net getName]
    dict set ::top_tap_chains $column [linsert $chain end-1 $inst]
}

# The last delay buffer of the column's chain leaves it.
proc remove_pad {column} {
    set chain [dict get $::top_tap_chains $column]
    if {[llength $chain] < 2} { return 0 }
    set tap_buffer [lindex $chain end]
    set pad [lindex $chain end-1]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    [$tap_buffer findITerm A] disconnect
    [$pad findITerm A] disconnect
    [$pad findITerm Y] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    [$tap_buffer findITerm A] connect $input
    dict set ::top_tap_chains $column [lreplace $chain end-1 end-1]
    return 1
}

# TAP TRIM
# Each column's registers are brought to the mean partition pin latency plus the partition's own
# latency to its port registers, one delay buffer at a time. The match is made at the fast corner,
# where hold between stations and port registers is decided. Setup at the slow corner has the
# margin of the port budgets.
# The latencies are read with a trial global route, which prices the trees' wires by their layers
# and lengths. From placement alone the east tap came out 19 ps early and the first 9 ps late
# against extraction.
set trim_corner fast
set pad_delay 12.0
global_route -congestion_iterations 30
estimate_parasitics -global_routing
for {set round 0} {$round < 3} {incr round} {
    set pin_latency [mean [partition_arrivals $trim_corner]]
    set target [expr {$pin_latency + $::top_partition_latency($trim_corner)}]
    set changed 0
    foreach column [dict keys $::top_tap_chains] {
        set chain [dict get $::top_tap_chains $column]
        set arrival [mean [column_arrivals $column $trim_corner]]
        if {[llength $chain] > 1} {
            set first [clock_arrival [get_pins [[lindex $chain 0] getName]/A] $trim_corner]
            set last [clock_arrival [get_pins [[lindex $chain end] getName]/A] $trim_corner]
            set pad_delay [expr {max(5.0, ($last - $first) / ([llength $chain] - 1))}]
        }
        set steps [expr {min(24, int(round(($target - $arrival) / $pad_delay)))}]
        puts [format "trim %d tap %d: registers at %.1f ps, target %.1f ps, %d buffers of %.1f ps, step %d" \
            $round $column $arrival $target [expr {[llength $chain] - 1}] $pad_delay $steps]
        for {set k 0} {$k < $steps} {incr k} { add_pad $column; set changed 1 }
        for {set k 0} {$k < -$steps} {incr k} { if {[remove_pad $column]} { set changed 1 } }
    }
    if {!$changed} break
    detailed_placement
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
}

# CLOCK WIRES
# The trees that the builder added under the taps and on clk_fabric get the same rule.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr clock_double -net [$net getName]
    }
}

# CLOCK REPORT
proc clock_report {file} {
    set out [open $file w]
    foreach corner {slow fast} {
        set pins [partition_arrivals $corner]
        puts $out [format "%s partition pins: %s ps, spread %.1f ps" $corner \
            [join [lmap value $pins { format %.1f $value }] " "] \
            [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
        foreach column [dict keys $::top_tap_chains] {
            set arrivals [column_arrivals $column $corner]
            puts $out [format "%s tap %d registers: %d, mean %.1f, min %.1f, max %.1f ps" $corner $column \
                [llength $arrivals] [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        }
    }
    puts $out [format "partition port latency (views) %.1f ps slow, %.1f ps fast" $::top_partition_latency(slow) $::top_partition_latency(fast)]
    close $out
}
clock_report $::env(TOP_CLOCK_REPORT)
report_clock_latency -digits 1
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
clock_report $::env(TOP_CLOCK_REPORT).repaired
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
