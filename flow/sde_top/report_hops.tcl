read_db $::env(TOP_STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of the flops of one station, or of a partition's pins of one bus, in um.
proc centre {pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [get_cells $pattern] {
        lassign [[[ord::get_db_block] findInst [get_full_name $inst]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} { return {} }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

proc pin_centre {inst_name prefix} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match $prefix* [[$iterm getMTerm] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

proc port_centre {pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        lassign [$bterm getFirstPinLocation] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# STATION CHAINS
# Each bus of each channel is listed from its source to its sink, with the Manhattan length of
# every hop between the centres of its stations.
set worst 0.0
for {set channel 0} {$channel < 8} {incr channel} {
    set lane "g_lane\\\[$channel\\\]"
    set partition u_ch$channel
    set chains [list \
        sample [list [port_centre "smp_data*"] [centre "$lane.u_smp_port.*"] [centre "$lane.g_far.u_smp_station.*"] [pin_centre $partition smp_]] \
        bitstream [list [pin_centre $partition bs_] [centre "$lane.u_bs_station_a.*"] [centre "$lane.u_bs_station_b.*"] [centre "$lane.u_bs_port.*"] [port_centre "bs_data*"]] \
        trigger [list [centre "u_seq.issue*"] [centre "$lane.u_trig_station_a.*"] [centre "$lane.u_trig_station_b.*"] [pin_centre $partition trig]] \
        register [list [centre "u_reg.cfg_*"] [centre "$lane.u_cfg_station_a.*"] [centre "$lane.u_cfg_station_b.*"] [pin_centre $partition cfg_]] \
        return [list [pin_centre $partition cfg_] [centre "$lane.u_ret_station_a.*"] [centre "$lane.u_ret_station_b.*"] [centre "u_reg.cfg_*"]]]
    foreach {bus points} $chains {
        set points [lsearch -all -inline -not -exact $points {}]
        set hops {}
        for {set k 1} {$k < [llength $points]} {incr k} {
            lassign [lindex $points [expr {$k - 1}]] x0 y0
            lassign [lindex $points $k] x1 y1
            set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            lappend hops [format %.0f $hop]
            set worst [expr {max($worst, $hop)}]
        }
        puts [format "%-6s %-10s hops %s um" $partition $bus [join $hops " "]]
    }
}
puts [format "longest hop %.0f um" $worst]
