source $::env(TOP_FLOORPLAN_NUMBERS)

set block [ord::get_db_block]
set ::top_dbu [$block getDbUnitsPerMicron]
lassign $floorplan_die die_x0 die_y0 die_x1 die_y1
lassign $floorplan_spine spine_x0 spine_y0 spine_x1 spine_y1
lassign $floorplan_strip strip_x0 strip_y0 strip_x1 strip_y1
lassign $floorplan_keepout pll_x0 pll_y0 pll_x1 pll_y1
set spine_mid [expr {($spine_y0 + $spine_y1) / 2}]

# Rows stop 5 um short of the partitions and 10 um beside them (MACRO_ROWS_HALO_X and _Y).
set row_y0 [expr {$spine_y0 + 5.5}]
set row_y1 [expr {$spine_y1 - 5.5}]
set strip_row_x0 [expr {$strip_x0 + 11}]
set strip_row_x1 [expr {$strip_x1 - 3}]

# REGISTER GROUPS
# Registers keep their hierarchical names in the netlist (with escaped brackets in the database),
# so each station and unit is found by its instance path. Their logic gates carry no such name and follow them in placement.
set stations [dict create]
set units [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^g_lane\\?\[(\d)\\?\]\.(?:g_far\.)?(u_[a-z_]+)\.} $name -> lane station]} {
        dict lappend stations "$lane $station" $inst
    } elseif {[regexp {^(u_ahb|u_cdc)\.} $name]} {
        dict lappend units fabric $inst
    } elseif {[regexp {^(u_reg|u_timebase|u_seq|u_rst_core)\.} $name]} {
        dict lappend units core $inst
    }
}

proc micron_box {box} {
    lmap value $box { expr {round($value * $::top_dbu)} }
}

proc fence {name box instances} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[micron_box $box]
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances { $group addInst $inst }
}

# Mean position of a partition's pins of one bus, in um.
proc pin_centre {partition prefix} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[ord::get_db_block] findInst $partition] getITerms] {
        if {![string match $prefix* [[$iterm getMTerm] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    list [expr {$sum_x / $count / $::top_dbu}] [expr {$sum_y / $count / $::top_dbu}]
}

proc between {from to share} {
    lassign $from x0 y0
    lassign $to x1 y1
    list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]
}

# EAST STRIP UNITS
# The register port and its crossing sit at the north end of the strip, next to the AHB pins.
# The core-side registers, timebase, trigger sequencer and core reset sit south of the spine,
# between it and the PLL keep-out, near the core clock and reset pins.
set fabric_box [list $strip_row_x0 [expr {$spine_y1 + 2}] $strip_row_x1 [expr {$die_y1 - 8}]]
set core_box [list $strip_row_x0 [expr {$pll_y1 + 4}] $strip_row_x1 [expr {$spine_y0 - 2}]]
fence fabric_units $fabric_box [dict get $units fabric]
fence core_units $core_box [dict get $units core]
set core_unit [list [expr {($strip_row_x0 + $strip_row_x1) / 2}] [expr {$spine_y0 - 20}]]

# STATION SLOTS
# Stations share the path from source to sink in equal hops. Each lane keeps to the half of the
# spine next to its partition. A slot that would overlap one already taken moves across the half,
# then along the spine.

proc overlaps {box} {
    lassign $box x0 y0 x1 y1
    foreach other $::top_taken {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 + 0.5 && $a0 < $x1 + 0.5 && $y0 < $b1 + 0.5 && $b0 < $y1 + 0.5} { return 1 }
    }
    return 0
}

proc slot {centre count half_y0 half_y1 x_min x_max} {
    set area [expr {$count * 0.35 / 0.30}]
    set height [expr {max(2.16, min(10.8, sqrt($area / 3.0)))}]
    set width [expr {max(3.0, $area / $height)}]
    lassign $centre x y
    set x [expr {min(max($x, $x_min + $width / 2), $x_max - $width / 2)}]
    set y [expr {min(max($y, $half_y0 + $height / 2), $half_y1 - $height / 2)}]
    for {set shift 0} {$shift < 40} {incr shift} {
        set sx [expr {$x + ($shift % 2 ? 1 : -1) * (($shift + 1) / 2) * ($width + 1)}]
        if {$sx - $width / 2 < $x_min || $sx + $width / 2 > $x_max} continue
        foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
            set sy [expr {$y + $step * ($height + 0.6)}]
            if {$sy - $height / 2 < $half_y0 || $sy + $height / 2 > $half_y1} continue
            set box [list [expr {$sx - $width / 2}] [expr {$sy - $height / 2}] [expr {$sx + $width / 2}] [expr {$sy + $height / 2}]]
            if {![overlaps $box]} {
                lappend ::top_taken $box
                return $box
            }
        }
    }
    error "no room for a station of $count registers near $centre"
}

set ::top_taken [list $fabric_box $core_box]
set spine_x_min [expr {$spine_x0 + 1}]
set spine_x_max $strip_row_x1
foreach slot_name [lsort [dict keys $stations]] {
    lassign $slot_name lane station
    set partition u_ch$lane
    set column [expr {$lane % 4}]
    if {$lane < 4} {
        set half [list [expr {$spine_mid + 0.5}] $row_y1]
        set outer [expr {$row_y1 - 6}]
    } else {
        set half [list $row_y0 [expr {$spine_mid - 0.5}]]
        set outer [expr {$row_y0 + 6}]
    }
    set east_port [list [expr {$strip_row_x1 - 4}] [expr {$lane < 4 ? $spine_mid + 4 : $spine_mid - 4}]]
    set west_port [list [expr {$spine_x0 + 16 + 32 * $column}] $outer]
    set samples [lreplace [pin_centre $partition smp_] 1 1 $outer]
    switch $station {
        u_smp_port      { set centre $west_port }
        u_smp_station   { set centre [between $west_port $samples 0.5] }
        u_bs_station_a  { set centre [between [pin_centre $partition bs_] $east_port [expr {1 / 3.0}]] }
        u_bs_station_b  { set centre [between [pin_centre $partition bs_] $east_port [expr {2 / 3.0}]] }
        u_bs_port       { set centre $east_port }
        u_trig_station_a { set centre [between $core_unit [pin_centre $partition trig] [expr {1 / 3.0}]] }
        u_trig_station_b { set centre [between $core_unit [pin_centre $partition trig] [expr {2 / 3.0}]] }
        u_cfg_station_a { set centre [between $core_unit [pin_centre $partition cfg_] [expr {1 / 3.0}]] }
        u_cfg_station_b { set centre [between $core_unit [pin_centre $partition cfg_] [expr {2 / 3.0}]] }
        u_ret_station_a { set centre [between [pin_centre $partition cfg_] $core_unit [expr {1 / 3.0}]] }
        u_ret_station_b { set centre [between [pin_centre $partition cfg_] $core_unit [expr {2 / 3.0}]] }
        u_rst_station_a { set centre [between $core_unit [pin_centre $partition rst_core_n] [expr {1 / 3.0}]] }
        u_rst_station_b { set centre [between $core_unit [pin_centre $partition rst_core_n] [expr {2 / 3.0}]] }
        default { error "no slot planned for $station of lane $lane" }
    }
    set instances [dict get $stations $slot_name]
    set box [slot $centre [llength $instances] {*}$half $spine_x_min $spine_x_max]
    fence "lane${lane}_$station" $box $instances
    puts [format "fence lane%d %-17s %4d registers at %s" $lane $station [llength $instances] [lmap value $box { format %.1f $value }]]
}
