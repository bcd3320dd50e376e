source $::env(TOP_FLOORPLAN_NUMBERS)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::top_dbu [$block getDbUnitsPerMicron]
lassign $floorplan_die die_x0 die_y0 die_x1 die_y1
lassign $floorplan_spine spine_x0 spine_y0 spine_x1 spine_y1
lassign $floorplan_strip strip_x0 strip_y0 strip_x1 strip_y1
lassign $floorplan_keepout pll_x0 pll_y0 pll_x1 pll_y1

proc to_dbu {microns} {
    return [expr {round($microns * $::top_dbu)}]
}

# PLL KEEP-OUT
# No cell and no wire of any layer may enter the PLL and its loop filter.
odb::dbBlockage_create $block [to_dbu $pll_x0] [to_dbu $pll_y0] [to_dbu $pll_x1] [to_dbu $pll_y1]
foreach level {1 2 3 4 5 6 7 8 9} {
    set layer [$tech findLayer M$level]
    odb::dbObstruction_create $block $layer [to_dbu $pll_x0] [to_dbu $pll_y0] [to_dbu $pll_x1] [to_dbu $pll_y1]
}

# Rows that run into the keep-out are cut back to its west edge, so that no tap or filler
# lands inside it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [to_dbu $pll_y1] || [$box xMax] <= [to_dbu $pll_x0]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set sites [expr {([to_dbu $pll_x0] - [$box xMin]) / $site_width}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
}

# PINS
# Samples enter on the west edge and bitstreams leave on the east edge, both across the span of
# the spine, on M4 and M6. The register port, trigger and fabric clock enter on the north edge
# above the east strip, the core clock and reset on the south edge beside the keep-out.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

set sample_ports [port_names {smp_data[*] smp_valid[*] smp_sos[*] smp_ready[*]}]
set bitstream_ports [port_names {bs_data[*] bs_valid[*]}]
set north_ports [port_names {ahb_* trig_in clk_fabric rst_fabric_n}]
set clock_ports [port_names {clk_core rst_core_n}]

set_io_pin_constraint -pin_names $sample_ports -region left:$spine_y0-$spine_y1
set_io_pin_constraint -pin_names $bitstream_ports -region right:$spine_y0-$spine_y1
set_io_pin_constraint -pin_names $north_ports -region top:$strip_x0-[expr {$strip_x1 - 2}]
set_io_pin_constraint -pin_names $clock_ports -region bottom:[expr {$pll_x0 - 10}]-[expr {$pll_x0 - 2}]

# SCAN PINS
# The chains of a column's two channels leave the south edge right below the partitions' scan
# pins, so each chain end is one straight M7 run over the south partition and, for the north one,
# across the spine (about 150 and 215 um). That keeps every scan port within one core cycle in
# functional mode. The scan controls and the top's own chains sit between the last column and the
# core clock pins.
set scan_half_width 15.0
foreach slot [lrange $floorplan_partitions 0 3] {
    lassign $slot name x y orient
    set north [string range $name 4 end]
    set south [expr {$north + 4}]
    set chains {}
    foreach channel [list $north $south] {
        for {set k 0} {$k < 8} {incr k} {
            set chain [expr {8 * $channel + $k}]
            lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
        }
    }
    set centre [expr {$x + $floorplan_scan_offset}]
    set_io_pin_constraint -pin_names [port_names $chains] \
        -region bottom:[expr {$centre - $scan_half_width}]-[expr {$centre + $scan_half_width}]
}
lassign [lindex $floorplan_partitions 3] name last_x
set test_x0 [expr {$last_x + $floorplan_scan_offset + $scan_half_width + 4}]
set test_ports [port_names {scan_en test_mode}]
for {set chain 64} {$chain < 72} {incr chain} {
    lappend test_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set test_ports [port_names $test_ports]
set_io_pin_constraint -pin_names $test_ports -region bottom:$test_x0-[expr {$pll_x0 - 12}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# PINS OF THE RELEASED TOP
# A later layout of the top keeps the released top's pins, with their layers and boxes, where
# TOP_PIN_PLACEMENT names them.
proc released_pin {name layer x0 y0 x1 y1} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
}
if {[info exists ::env(TOP_PIN_PLACEMENT)] && $::env(TOP_PIN_PLACEMENT) ne ""} {
    source $::env(TOP_PIN_PLACEMENT)
}
