# The port register targets of both corners, as port_targets.tcl wrote them: a dict of register
# name to place, orientation, release 1.3 leaf net and arrival at each corner.
proc port_targets {} {
  if {[info exists ::port_targets]} { return $::port_targets }
  set ::port_targets [dict create]
  foreach corner {slow fast} {
    set handle [open [file join $::env(PORT_TARGETS_DIR) targets_$corner.txt]]
    foreach line [split [read $handle] \n] {
      if {$line eq "" || [string index $line 0] eq "#"} continue
      lassign $line name leaf x y orient arrival leaf_x leaf_y
      dict set ::port_targets $name leaf_x $leaf_x
      dict set ::port_targets $name leaf_y $leaf_y
      dict set ::port_targets $name leaf $leaf
      dict set ::port_targets $name x $x
      dict set ::port_targets $name y $y
      dict set ::port_targets $name orient $orient
      dict set ::port_targets $name $corner $arrival
    }
    close $handle
  }
  if {[dict size $::port_targets] == 0} {
    error "port targets: none read from $::env(PORT_TARGETS_DIR)"
  }
  return $::port_targets
}
