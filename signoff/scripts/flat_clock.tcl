source [file join [file dirname [info script]] flat_load.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
# The SDC's port loads come after the first read, so the top's parasitics are read again.
read_spef $::env(FLAT_TOP_SPEF)

# SINKS OF CLK_CORE
set report [open $::env(FLAT_REPORT) w]
puts $report "corner $corner"
puts $report "sdc $::env(FLAT_SDC)"
puts $report "parasitics $::env(FLAT_PARASITICS)"
puts $report "netlists $::env(FLAT_TOP_NETLIST) $::env(FLAT_CHANNEL_NETLIST)"
set count 0
foreach sink [clock_sinks] {
  lassign $sink pin level buffers
  if {[lsearch -exact [lmap found [get_property $pin clocks] { get_name $found }] clk_core] < 0} continue
  set cell [get_cells -of_objects $pin]
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
  set kind [expr {[string match *_ASAP7_75t_* [get_property $cell ref_name]] ? "flop" : "macro"}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $report [format "sink %s %s %.2f %.2f %d %s" $level $kind $early $late $buffers [get_full_name $pin]]
  incr count
}
puts $report "end"
close $report
puts "clock sinks of clk_core: $count, written to $::env(FLAT_REPORT)"
