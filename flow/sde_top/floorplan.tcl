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
# above the east strip, the core clock and reset on the south edge beside the keep-out, and the
# test ports on the south edge west of them.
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
set test_ports [port_names {scan_en test_mode scan_in[*] scan_out[*]}]

set test_x0 [expr {$strip_x0 - 80}]
set test_x1 [expr {$pll_x0 - 12}]
set clock_x0 [expr {$pll_x0 - 10}]
set clock_x1 [expr {$pll_x0 - 2}]

set_io_pin_constraint -pin_names $sample_ports -region left:$spine_y0-$spine_y1
set_io_pin_constraint -pin_names $bitstream_ports -region right:$spine_y0-$spine_y1
set_io_pin_constraint -pin_names $north_ports -region top:$strip_x0-[expr {$strip_x1 - 2}]
set_io_pin_constraint -pin_names $clock_ports -region bottom:$clock_x0-$clock_x1
set_io_pin_constraint -pin_names $test_ports -region bottom:$test_x0-$test_x1

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
