source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] interfaces.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)

set report [open $::env(FLAT_REPORT) w]
puts $report "mode $::env(FLAT_MODE)"
puts $report "corner $corner"
puts $report "sdc $::env(FLAT_SDC)"
puts $report "netlists $::env(FLAT_TOP_NETLIST) view $::channel_view"
puts $report "parasitics $::env(FLAT_TOP_SPEF)"
write_provenance $report
puts $report "channels [llength $channels]"
puts $report [format "hold %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# BOUNDARY HOLD BY PIN
# Paths into a partition end at its view's input pins, where the view's hold check stands.
boundary_pin_holds $report [lmap cell $channels { get_full_name $cell }] -to

puts $report "end"
close $report
puts "hold through the partition views, $::env(FLAT_MODE) $corner, written to $::env(FLAT_REPORT)"
