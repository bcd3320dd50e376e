source [file join [file dirname [info script]] flat_load.tcl]

# CONSTRAINTS
# The top's SDC names only ports, so it is read unchanged over the flat design. Once both levels have
# their trees the clocks are propagated and the port budgets count from the mean arrival over every
# flat register. Before that the clocks stay ideal.
set untreed [unbuffered_levels [clock_sinks]]
set ::clock_tree_built [expr {[dict size $untreed] == 0}]
puts "flat sdc begin: $::env(FLAT_SDC)"
read_sdc $::env(FLAT_SDC)
puts "flat sdc end"
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# The SDC's port loads come after the first read, so the top's parasitics are read again.
read_spef $::env(FLAT_TOP_SPEF)

proc slack_ps {path_delay} {
  sta::time_sta_ui [sta::worst_slack_cmd $path_delay]
}
proc tns_ps {path_delay} {
  sta::time_sta_ui [sta::total_negative_slack_cmd $path_delay]
}

set report [open $::env(FLAT_REPORT) w]
puts $report "mode $::env(FLAT_MODE)"
puts $report "corner $corner"
puts $report "sdc $::env(FLAT_SDC)"
puts $report "netlists $::env(FLAT_TOP_NETLIST) $::env(FLAT_CHANNEL_NETLIST)"
puts $report "parasitics $::env(FLAT_PARASITICS) $::env(FLAT_TOP_SPEF) $::env(FLAT_CHANNEL_SPEF)"
if {$::clock_tree_built} {
  puts $report "clocks propagated"
} else {
  puts $report "clocks ideal, sinks without a tree of their level: $untreed"
}
puts $report "channels [llength $channels]"

# SLACK
puts $report [format "setup %.2f %.2f" [slack_ps max] [tns_ps max]]
puts $report [format "hold %.2f %.2f" [slack_ps min] [tns_ps min]]

# TOP STATIONS AND PARTITION PORT REGISTERS
set top_registers {}
set channel_registers {}
foreach cell [all_registers -cells] {
  if {[string match u_ch* [get_full_name $cell]]} {
    lappend channel_registers $cell
  } else {
    lappend top_registers $cell
  }
}
foreach {direction from to} [list into $top_registers $channel_registers outof $channel_registers $top_registers] {
  set worst [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1 -sort_by_slack]
  if {[llength $worst]} {
    set path [lindex $worst 0]
    puts $report [format "boundary_hold %s %.2f %s %s" $direction [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  } else {
    puts $report "boundary_hold $direction none"
  }
}

# ANNOTATION AND CONSTRAINT COVERAGE
# Tie cells hold constants, so their nets need no parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded_unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded_unannotated
    puts $report "unannotated $name"
  }
}
puts $report "unannotated_loaded $loaded_unannotated"
with_output_to_variable coverage { check_setup -verbose }
foreach line [split $coverage "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    puts $report "check_setup $text"
  } elseif {[regexp {^\s+(\S.*)$} $line -> text]} {
    puts $report "check_setup_item $text"
  }
}

puts $report "end"
close $report

# WORST PATHS
set details [file rootname $::env(FLAT_REPORT)].paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $details
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $details
report_checks -path_delay min -from $top_registers -to $channel_registers -format full_clock_expanded -digits 1 >> $details
report_checks -path_delay min -from $channel_registers -to $top_registers -format full_clock_expanded -digits 1 >> $details
puts "flat timing $::env(FLAT_MODE) $corner written to $::env(FLAT_REPORT)"
