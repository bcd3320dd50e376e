source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] interfaces.tcl]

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
write_provenance $report
if {$::clock_tree_built} {
  puts $report "clocks propagated"
} else {
  puts $report "clocks ideal, sinks without a tree of their level: $untreed"
}
puts $report "channels [llength $channels]"
foreach clock {clk_core clk_fabric} {
  puts $report [format "mean_arrival %s %.2f" $clock [mean_clock_arrival $clock]]
}

# SLACK
puts $report [format "setup %.2f %.2f" [slack_ps max] [tns_ps max]]
puts $report [format "hold %.2f %.2f" [slack_ps min] [tns_ps min]]

# PATH GROUPS
# Worst slack, total negative slack and failing endpoints of each group, one path an endpoint.
foreach path_delay {max min} {
  foreach group [sta::path_group_names] {
    set worst [find_timing_paths -path_delay $path_delay -path_group [list $group] -group_path_count 1]
    if {![llength $worst]} {
      puts $report "group $path_delay {$group} none"
      continue
    }
    set failing [find_timing_paths -path_delay $path_delay -path_group [list $group] -slack_max 0.0 \
      -group_path_count 1000000 -endpoint_path_count 1]
    set total 0.0
    foreach end $failing {
      set total [expr {$total + [get_property $end slack]}]
    }
    puts $report [format "group %s {%s} %.2f %.2f %d" $path_delay $group [get_property [lindex $worst 0] slack] \
      $total [llength $failing]]
  }
}

# REGISTER SETS
set channel_names [lmap cell $channels { get_full_name $cell }]
set top_registers {}
set channel_registers {}
foreach cell [all_registers -cells] {
  if {[string match u_ch* [get_full_name $cell]]} {
    lappend channel_registers $cell
  } else {
    lappend top_registers $cell
  }
}
foreach {interface directions} $::partition_interfaces {
  lassign $directions inputs outputs
  set into($interface) {}
  set outof($interface) {}
  foreach channel $channel_names {
    lappend into($interface) {*}[inside [registers_from [partition_pins $channel $inputs]] $channel]
    lappend outof($interface) {*}[inside [registers_to [partition_pins $channel $outputs]] $channel]
  }
}
set partition_inputs [concat {*}[lmap {interface directions} $::partition_interfaces { set into($interface) }]]
set partition_outputs [concat {*}[lmap {interface directions} $::partition_interfaces { set outof($interface) }]]
set trigger_names [trigger_registers]

# INTERFACE CLASSES
# Each class is a start set and an end set; an empty one leaves that side open. Clocks stand for
# the crossings.
proc cells_named {names} {
  if {![llength $names]} { return {} }
  get_cells $names
}
# Paths end at the data pins, because scan chains also join these registers through SI.
proc data_pins {names} {
  if {![llength $names]} { return {} }
  get_pins [lmap name $names { string cat $name /D }]
}
set classes [list \
  west_inputs            [top_ports {smp_data[*] smp_valid[*] smp_sos[*]}] {} \
  west_ready             {} [top_ports {smp_ready[*]}] \
  stations_to_partitions $top_registers [data_pins $partition_inputs] \
  partitions_to_stations [cells_named $partition_outputs] $top_registers \
  partitions_to_east     [cells_named $outof(bitstream)] $top_registers \
  east_outputs           {} [top_ports {bs_data[*] bs_valid[*]}] \
  trigger_input          [top_ports trig_in] {} \
  trigger_path           [cells_named $trigger_names] [data_pins [concat $trigger_names $into(trigger)]] \
  register_bus_into      $top_registers [data_pins $into(register_bus)] \
  register_bus_outof     [cells_named $outof(register_bus)] $top_registers \
  register_port_inputs   [top_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}] {} \
  register_port_outputs  {} [top_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}] \
  fabric_to_core         [get_clocks clk_fabric] [get_clocks clk_core] \
  core_to_fabric         [get_clocks clk_core] [get_clocks clk_fabric] \
  scan_inputs            [top_ports {scan_in[*]}] {} \
  scan_outputs           {} [top_ports {scan_out[*]}] \
]
set worst_ends [dict create]
foreach {class from to} $classes {
  set options {}
  if {[llength $from]} { lappend options -from $from }
  if {[llength $to]} { lappend options -to $to }
  foreach path_delay {max min} {
    set ends [find_timing_paths -path_delay $path_delay {*}$options -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts $report "class $class $path_delay none"
      continue
    }
    set end [lindex $ends 0]
    foreach other $ends {
      if {[get_property $other slack] < [get_property $end slack]} { set end $other }
    }
    dict set worst_ends $class $path_delay $end
    puts $report [format "class %s %s %.2f %s %s" $class $path_delay [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# TOP STATIONS AND PARTITION PORT REGISTERS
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
boundary_pin_holds $report $channel_names -through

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
foreach {class from to} $classes {
  foreach path_delay {max min} {
    if {![dict exists $worst_ends $class $path_delay]} continue
    set end [dict get $worst_ends $class $path_delay]
    set options [list -to [get_property $end endpoint]]
    if {[llength $from]} { lappend options -from $from }
    with_output_to_variable text {
      report_checks -path_delay $path_delay {*}$options -format full_clock_expanded -digits 1
    }
    set handle [open $details a]
    puts $handle "==== $class $path_delay"
    puts $handle $text
    close $handle
  }
}
puts "flat timing $::env(FLAT_MODE) $corner written to $::env(FLAT_REPORT)"
