# The partition's own clock tree set-up, then the port registers are taken off the clock net: the
# tree is built without them, and port_tree.tcl gives them leaves at their release 1.3 arrivals.
source [file join [file dirname [info script]] ../sde_channel/cts_setup.tcl]
source [file join [file dirname [info script]] port_targets_read.tcl]

set block [ord::get_db_block]
set ::port_tree_registers {}
dict for {name target} [port_targets] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "port tree: no register $name"
  }
  set pin [$inst findITerm CLK]
  if {[$pin getNet] eq "NULL"} {
    error "port tree: $name has no clock"
  }
  lappend ::port_tree_registers $name
  $pin disconnect
}
puts "port registers taken off the tree: [llength $::port_tree_registers]"
