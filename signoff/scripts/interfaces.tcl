# PORT GROUPS
# Each interface lists its inputs and outputs. Scan, test_mode and the clocks are left out, because
# their paths reach every chain or tree and no budget counts from them.
set ::partition_interfaces {
  samples      {{smp_data[*] smp_valid smp_sos} {smp_ready}}
  bitstream    {{} {bs_data[*] bs_valid}}
  trigger      {{trig} {}}
  register_bus {{cfg_req cfg_write cfg_addr[*] cfg_wdata[*]} {cfg_ack cfg_rdata[*]}}
  reset        {{rst_core_n} {}}
}
set ::top_interfaces {
  samples       {{smp_data[*] smp_valid[*] smp_sos[*]} {smp_ready[*]}}
  bitstream     {{} {bs_data[*] bs_valid[*]}}
  trigger       {{trig_in} {}}
  register_port {{ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
                 {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}}
}

proc register_names {} {
  if {![info exists ::register_names]} {
    set ::register_names [dict create]
    foreach cell [all_registers -cells] {
      dict set ::register_names [get_full_name $cell] 1
    }
  }
  return $::register_names
}

# REGISTERS BEHIND PINS
# The walks start at ports or at the partitions' own pins, because a walk from a top cell does not
# enter a partition. Scan enables and scan data pins of the flops are not data paths.
proc registers_from {pins} {
  set found [dict create]
  if {![llength $pins]} { return {} }
  foreach pin [get_fanout -from $pins -endpoints_only] {
    if {[get_property $pin name] in {SI SE}} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists [register_names] $name]} { dict set found $name 1 }
  }
  return [dict keys $found]
}

proc registers_to {pins} {
  set found [dict create]
  if {![llength $pins]} { return {} }
  foreach pin [get_fanin -to $pins -startpoints_only] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists [register_names] $name]} { dict set found $name 1 }
  }
  return [dict keys $found]
}

proc partition_pins {channel patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet $channel/$pattern]
  }
  return $pins
}

proc top_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[get_ports -quiet $pattern]
  }
  return $ports
}

proc inside {names channel} {
  lmap name $names { if {[string match $channel/* $name]} { set name } else continue }
}

proc outside {names} {
  lmap name $names { if {[string match u_ch*/* $name]} continue else { set name } }
}

# PORT REGISTERS OF EVERY INTERFACE
# Keys are top:INTERFACE for the top's ports, CHANNEL:INTERFACE for a partition's own port registers
# and CHANNEL:INTERFACE:top for the top registers that drive and take that partition's pins.
proc interface_registers {channels} {
  set groups [dict create]
  foreach {interface directions} $::top_interfaces {
    lassign $directions inputs outputs
    set names [concat [registers_from [top_ports $inputs]] [registers_to [top_ports $outputs]]]
    dict set groups top:$interface [lsort -unique [outside $names]]
  }
  foreach channel $channels {
    foreach {interface directions} $::partition_interfaces {
      lassign $directions inputs outputs
      set into [partition_pins $channel $inputs]
      set outof [partition_pins $channel $outputs]
      set own [concat [registers_from $into] [registers_to $outof]]
      set facing [concat [registers_to $into] [registers_from $outof]]
      dict set groups $channel:$interface [lsort -unique [inside $own $channel]]
      dict set groups $channel:$interface:top [lsort -unique [outside $facing]]
    }
  }
  return $groups
}

# TRIGGER PATH
# From the register that takes trig_in, one register stage at a time, until the partitions' trig
# registers are reached: sequencer issue, then the two trigger stations.
proc trigger_registers {} {
  set stage [registers_from [top_ports trig_in]]
  set found $stage
  for {set step 0} {$step < 8 && [llength $stage]} {incr step} {
    set outputs {}
    foreach name $stage {
      lappend outputs {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
    }
    set next {}
    foreach name [outside [registers_from $outputs]] {
      if {$name ni $found} { lappend next $name }
    }
    lappend found {*}$next
    set stage $next
  }
  return $found
}

# BOUNDARY HOLD BY PIN
# The worst hold path through each partition pin of the interfaces above, as "pin_hold" lines. The
# pin is passed through in a flat session; a timing view's input pin is where the path ends.
proc boundary_pin_holds {report channels input_option} {
  foreach channel $channels {
    foreach {interface directions} $::partition_interfaces {
      lassign $directions inputs outputs
      foreach {direction option pins} [list into $input_option [partition_pins $channel $inputs] \
                                            outof -through [partition_pins $channel $outputs]] {
        foreach pin $pins {
          set ends [find_timing_paths -path_delay min $option $pin -group_path_count 1 -endpoint_path_count 1]
          if {![llength $ends]} continue
          set end [lindex $ends 0]
          puts $report [format "pin_hold %s %s %s %.2f %s %s" $direction $interface [get_full_name $pin] \
            [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
        }
      }
    }
  }
}
