source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] interfaces.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
# The SDC's port loads come after the first read, so the top's parasitics are read again.
read_spef $::env(FLAT_TOP_SPEF)

# Arrivals are of the rising edge, and the slew is the worse of the two edges.
proc timing {pin} {
  format "%.2f %.2f %.2f" [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max]
}

set report [open $::env(FLAT_REPORT) w]
puts $report "corner $corner"
puts $report "sdc $::env(FLAT_SDC)"
puts $report "parasitics $::env(FLAT_PARASITICS)"
puts $report "netlists $::env(FLAT_TOP_NETLIST) $::env(FLAT_CHANNEL_NETLIST)"
write_provenance $report
puts $report "channels [llength $channels]"

# TOP TREES
# Each tree is walked from its port through the top's buffers and inverters down to the
# partition pins and the top's own registers.
foreach clock {clk_core clk_fabric} {
  set port [get_ports $clock]
  puts $report "root $clock $clock [timing $port]"
  set nets [list [get_nets -of_objects $port]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {$master eq "sde_channel"} {
        puts $report "partition_pin $clock [get_full_name $pin] [timing $pin]"
      } elseif {[regexp {^(BUF|INV|CKINV|CLKBUF|HB)} $master] && ![dict exists $seen $name]} {
        dict set seen $name 1
        set output [get_pins -of_objects $cell -filter "direction == output"]
        puts $report "buffer $clock $name $master [timing $pin] [timing $output]"
        lappend nets [get_nets -of_objects $output]
      }
    }
  }
}

# SINK GROUPS
# Top registers are grouped by the ports they serve, then by name. Partition sinks are grouped by
# cell: flops, the bank RAMs and the playlist RAM.
set interfaces [interface_registers [lmap cell $channels { get_full_name $cell }]]
set top_groups [dict create]
foreach {group key} {west_port top:samples east_port top:bitstream register_port top:register_port} {
  foreach name [dict get $interfaces $key] {
    if {![dict exists $top_groups $name]} { dict set top_groups $name $group }
  }
}
foreach name [trigger_registers] {
  if {![dict exists $top_groups $name]} { dict set top_groups $name trigger }
}

set clock_pin_of [dict create]
set unclocked 0
foreach sink [clock_sinks] {
  lassign $sink pin level buffers
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  dict set clock_pin_of $name [get_full_name $pin]
  set clocks [lmap found [get_property $pin clocks] { get_name $found }]
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  if {$master eq "fakeram_256x64"} {
    set group bank_ram
  } elseif {$master eq "fakeram7_64x28"} {
    set group playlist_ram
  } elseif {$level ne "top"} {
    set group flop
  } elseif {[dict exists $top_groups $name]} {
    set group [dict get $top_groups $name]
  } elseif {[string match *station* $name] || [regexp {\.u_(smp|bs)_port\.} $name]} {
    set group station
  } elseif {"clk_fabric" in $clocks} {
    set group fabric_other
  } else {
    set group top_other
  }
  foreach clock $clocks {
    puts $report "sink $clock $group $level [timing $pin] $buffers [get_full_name $pin]"
  }
}
puts $report "unclocked $unclocked"

# CLOCK GATES
# The gates are no registers, so they are found by cell. Their clock pins count for insertion
# only, and the tree check passes over them.
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $cell]
  set level top
  regexp {^(u_ch[0-9]+)/} $name -> level
  set pin [get_pins $name/CLK]
  foreach clock [lmap found [get_property $pin clocks] { get_name $found }] {
    puts $report "sink $clock clock_gate $level [timing $pin] 0 [get_full_name $pin]"
  }
}

# PORT REGISTERS
foreach {key names} $interfaces {
  puts $report "interface $key [llength $names]"
  foreach name $names {
    if {[dict exists $clock_pin_of $name]} {
      puts $report "port_register $key [dict get $clock_pin_of $name]"
    }
  }
}

puts $report "end"
close $report
puts "flat clock report at $corner written to $::env(FLAT_REPORT)"
