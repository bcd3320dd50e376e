# LIBRARIES
set corner $::env(FLAT_CORNER)
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
# The bank and playlist views exist at the typical corner only; the SDC widens their derates.
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib

# NETLISTS
# The partition's netlist gives the module that every channel instance of the top refers to. With
# FLAT_CHANNEL_VIEW the partition is its timing view instead, as in the top's own timing.
set ::channel_view [expr {[info exists ::env(FLAT_CHANNEL_VIEW)] ? $::env(FLAT_CHANNEL_VIEW) : ""}]
if {$::channel_view ne ""} {
  read_liberty $::channel_view
} else {
  read_verilog $::env(FLAT_CHANNEL_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier sde_top
set channels [get_cells -filter "ref_name == sde_channel" *]
puts "flat netlist: top $::env(FLAT_TOP_NETLIST), channel [expr {$::channel_view ne "" ? "view $::channel_view" : $::env(FLAT_CHANNEL_NETLIST)}]"
puts "flat channels: [llength $channels] ([join [lmap cell $channels { get_full_name $cell }]])"

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
if {$::channel_view eq ""} {
  foreach cell $channels {
    read_spef -path [get_full_name $cell] $::env(FLAT_CHANNEL_SPEF)
  }
  puts "parasitics: $::env(FLAT_PARASITICS), top $::env(FLAT_TOP_SPEF), channel $::env(FLAT_CHANNEL_SPEF) at every channel"
}

# CLOCK PATHS
# A clock sink counts as behind a built tree when a buffer or inverter of its own level lies on its
# clock path. Sinks share their leaf nets, so each net is walked back once.
proc clock_sinks {} {
  set path_buffers {}
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set level top
    regexp {^(u_ch[0-9]+)/} $name -> level
    set net [get_nets -of_objects $pin]
    set key "$level [get_full_name $net]"
    if {![dict exists $path_buffers $key]} {
      set buffers 0
      foreach cell [get_fanin -to $net -only_cells] {
        set cell_level top
        regexp {^(u_ch[0-9]+)/} [get_full_name $cell] -> cell_level
        if {$cell_level eq $level && [regexp {^(BUF|INV|CKINV|CLKBUF)} [get_property $cell ref_name]]} {
          incr buffers
        }
      }
      dict set path_buffers $key $buffers
    }
    lappend sinks [list $pin $level [dict get $path_buffers $key]]
  }
  return $sinks
}

proc unbuffered_levels {sinks} {
  set missing {}
  foreach sink $sinks {
    lassign $sink pin level buffers
    if {$buffers == 0} {
      dict incr missing $level
    }
  }
  return $missing
}

# PROVENANCE
# The checkout that ran the session, and the copied layout files with their sources.
proc write_provenance {report} {
  puts $report "commit [expr {[info exists ::env(FLAT_COMMIT)] ? $::env(FLAT_COMMIT) : "-"}]"
  if {[info exists ::env(FLAT_SOURCES)]} {
    set handle [open $::env(FLAT_SOURCES)]
    foreach line [split [read $handle] "\n"] {
      if {[string match "source *" $line]} { puts $report $line }
    }
    close $handle
  }
}
