# PIN PLACEMENT
# Every port sits on the south edge on M5, which faces the spine once the partition is placed.
# West half: samples. Centre: clk_core. Between: scan, reset, trigger and register bus. East half: bitstream.
# Pins stand four M5 tracks apart (0.192 um), the bitstream eight.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set centre [expr {$die_width / 2.0}]

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

proc place_pin_row {names start pitch} {
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

set samples [ports_in_order {smp_data[*] smp_valid smp_sos smp_ready}]
set test [ports_in_order {scan_in[*] scan_out[*] scan_en test_mode}]
set control [ports_in_order {rst_core_n trig cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}]
set bitstream [ports_in_order {bs_valid bs_data[*]}]

set pitch 0.192
place_pin_row $samples 4.0 $pitch
place_pin_row $test [expr {$centre - 1.0 - $pitch * [llength $test]}] $pitch
place_pin -pin_name clk_core -layer M5 -location [list $centre 0] -force_to_die_boundary
set next [place_pin_row $control [expr {$centre + 1.0}] $pitch]
place_pin_row $bitstream [expr {$next + 1.0}] [expr {2 * $pitch}]
