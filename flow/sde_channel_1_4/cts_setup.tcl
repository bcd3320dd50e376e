# The partition's own clock tree set-up, then every clock gate that placement left away from its
# registers moves to their centre. A crossbar bank input gate sat 70 um from its registers, next to
# its enable's logic, and its branch came out 172 ps of slew at its pin and 110 ps of skew in the
# partition (run ch14-route-2).
source [file join [file dirname [info script]] ../sde_channel/cts_setup.tcl]

set block [ord::get_db_block]
set limit [ord::microns_to_dbu 10.0]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} continue
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  lassign [$inst getLocation] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) <= $limit} continue
  $inst setLocation $centre_x $centre_y
  incr moved
  puts [format "clock gate %s moved %.1f um to its %d registers" [$inst getName] \
    [ord::dbu_to_microns [expr {abs($x - $centre_x) + abs($y - $centre_y)}]] $count]
}
puts "clock gates moved to their registers: $moved"
detailed_placement
