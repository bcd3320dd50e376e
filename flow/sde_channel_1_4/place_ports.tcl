# PORT REGISTER PLACES
# Before global placement, each port register takes its place and orientation in the released
# partition and is fixed there, so that its leaf wires are those of release 1.3.
source [file join [file dirname [info script]] port_targets_read.tcl]
set block [ord::get_db_block]
set placed 0
dict for {name target} [port_targets] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "place ports: no register $name in the 1.4 netlist"
  }
  $inst setOrient [dict get $target orient]
  $inst setLocation [dict get $target x] [dict get $target y]
  $inst setPlacementStatus FIRM
  incr placed
}
puts "port registers fixed at their release 1.3 places: $placed"
