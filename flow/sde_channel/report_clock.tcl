# CLOCK TREE FIGURES
# One corner a session, clocks propagated: latency of every register and RAM clock pin (midway between
# early and late), skew over the registers, and the spread of the port registers about their mean.
set corner $::env(CLOCK_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 2 $pin}
  set at [string first "(clk_core ^) r " $text]
  if {$at < 0} { return "" }
  scan [string range $text [expr {$at + 15}] end] %f:%f early late
  list $early $late
}

# register and RAM clock pins
set registers {}
set macros {}
set late_max 0.0
foreach pin [all_registers -clock_pins] {
  set times [arrival $pin]
  if {$times eq ""} continue
  lassign $times early late
  set late_max [expr {max($late_max, $late)}]
  set middle [expr {($early + $late) / 2}]
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    dict set macros [get_full_name $pin] $middle
  } elseif {[string match ICG* [get_property [$pin instance] ref_name]]} {
    continue
  } else {
    dict set registers [get_full_name $pin] $middle
  }
}
set values [dict values $registers]
set low [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]

# port registers: first and last registers on every port path
set port_registers {}
foreach port [all_inputs] {
  if {[get_name $port] eq "clk_core"} continue
  foreach pin [get_fanout -from $port -endpoints_only] {
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {$clock_pin ne "" && [dict exists $registers [get_full_name $clock_pin]]} {
      dict set port_registers [get_full_name $clock_pin] 1
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only] {
    if {[dict exists $registers [get_full_name $pin]]} {
      dict set port_registers [get_full_name $pin] 1
    }
  }
}
set port_times [lmap name [dict keys $port_registers] { dict get $registers $name }]
set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
set port_spread [tcl::mathfunc::max {*}[lmap time $port_times { expr {abs($time - $port_mean)} }]]

set report [open $::env(CLOCK_REPORT) w]
puts $report [format "corner %s" $corner]
puts $report [format "registers %d: latency %.1f to %.1f ps, skew %.1f ps, latest late arrival %.1f ps" \
  [dict size $registers] $low $high [expr {$high - $low}] $late_max]
dict for {name time} $macros {
  puts $report [format "macro %s: %.1f ps" $name $time]
}
puts $report [format "port registers %d: mean %.1f ps, farthest %.1f ps from it" [llength $port_times] $port_mean $port_spread]
close $report
