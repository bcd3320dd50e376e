# PORT REGISTER TARGETS
# The released partition's port registers behind its clock tree, one corner a session: place,
# orientation, leaf net and clock arrival (midway between early and late), with the tree's wires
# estimated as at the clock tree stage. The 1.4 partition places its port registers there and
# builds their leaves to these arrivals.
set corner $::env(TARGET_CORNER)
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_db $::env(TARGET_DB)
set ::clock_tree_built 1
read_sdc $::env(TARGET_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source [file join [file dirname [info script]] port_registers.tcl]

proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "port targets: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

set block [ord::get_db_block]
set out [open $::env(TARGET_FILE) w]
puts $out "# register leaf_net x_dbu y_dbu orient arrival_ps leaf_x_dbu leaf_y_dbu, $corner corner, from $::env(TARGET_DB)"
foreach name [port_register_names] {
  set inst [$block findInst $name]
  set net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
  set leaf_x 0
  set leaf_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] leaf_x leaf_y }
  }
  puts $out [list $name [$net getName] $x $y [$inst getOrient] [format %.3f [arrival $pin]] $leaf_x $leaf_y]
}
close $out
puts "PORT TARGETS [llength [port_register_names]]"
