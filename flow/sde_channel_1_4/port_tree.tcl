# PORT REGISTER LEAVES
# The top's tree was balanced against the released partition's arrival at its port registers. Each
# group of port registers that shared a leaf in release 1.3 gets a leaf buffer of its own at that
# leaf's place, and the leaf is fed from the tree net, and given the drive, whose arrival at the
# group's registers comes nearest to release 1.3's at both corners. Arrivals are those of the wires
# estimated at this stage, against targets estimated so on the released partition's tree and moved
# by PORT_TREE_BIAS, the difference at each corner between the two partitions' shifts from these
# estimates to the routed and extracted arrivals.
source [file join [file dirname [info script]] port_targets_read.tcl]
set block [ord::get_db_block]
set targets [port_targets]
set candidate_count 10
set rounds 2
set sizes {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L}

proc mid_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

# worst miss of a group's registers from their targets over both corners, in ps; the wires are
# estimated again after a net changes, not after a change of drive
proc group_miss {members} {
  set targets [port_targets]
  set worst 0.0
  foreach name $members {
    set pin [get_pins $name/CLK]
    foreach scene {slow fast} {
      set time [mid_arrival $pin $scene]
      if {$time eq ""} { return 1e9 }
      set goal [expr {[dict get $targets $name $scene] + [dict get $::env(PORT_TREE_BIAS) $scene]}]
      set worst [expr {max($worst, abs($time - $goal))}]
    }
  }
  return $worst
}

# GROUPS
set groups [dict create]
dict for {name target} $targets {
  dict lappend groups [dict get $target leaf] $name
}

# TAPS
# Nets of the tree that reach the clock port through buffers alone, above the leaves or at them. A
# buffer input on a leaf adds about a tenth of its load.
proc ungated {net} {
  for {set level 0} {$level < 32} {incr level} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet* [$net getName]]} continue
  if {[ungated $net]} { lappend taps $net }
}
puts "port tree: [dict size $groups] groups, [llength $taps] tree nets to tap"

# LEAF BUFFERS
set index 0
set leaves [dict create]
dict for {leaf members} $groups {
  set first [lindex $members 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sizes 0]] "port_clock_leaf_$index"]
  set net [odb::dbNet_create $block "port_clock_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach name $members {
    [[$block findInst $name] findITerm CLK] connect $net
  }
  $buffer setLocation [dict get $targets $first leaf_x] [dict get $targets $first leaf_y]
  $buffer setPlacementStatus PLACED
  dict set leaves $leaf $buffer
  incr index
}
global_connect
detailed_placement

proc distance {buffer net} {
  lassign [$buffer getLocation] x y
  set best 1e18
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    set best [expr {min($best, abs($ix - $x) + abs($iy - $y))}]
  }
  return $best
}

# SEARCH
# Each group in turn: every drive on its ten nearest taps and on the six that its leaf's measured
# delay makes likeliest over the whole tree. Later rounds measure each group again with all leaves
# in place and try its own tap, three near and three likely ones, since a leaf's load moves the
# groups fed from the same net.
proc try_group {buffer members nets sizes} {
  set input [$buffer findITerm A]
  set old_net [$input getNet]
  set old_size [[$buffer getMaster] getName]
  if {$old_net ne "NULL"} { $input disconnect }
  set tried {}
  foreach net $nets {
    $input connect $net
    estimate_parasitics -placement
    foreach size $sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      lappend tried [list [group_miss $members] $net $size]
    }
    $input disconnect
  }
  lassign [lindex [lsort -real -index 0 $tried] 0] miss net size
  $buffer swapMaster [[ord::get_db] findMaster $size]
  $input connect $net
  detailed_placement
  estimate_parasitics -placement
  return [list $miss $net $size]
}

proc nearest {buffer taps count} {
  lmap entry [lrange [lsort -real -index 0 [lmap net $taps { list [distance $buffer $net] $net }]] 0 [expr {$count - 1}]] {
    lindex $entry 1
  }
}

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [mid_arrival $pin $scene]}] }
  expr {$sum / [llength $pins]}
}

# The taps most likely to serve a group, over the whole tree: each tap's arrival at its sink nearest
# to the group's leaf, plus the leaf's own delay at each drive as measured on its present tap, against
# the group's mean target at both corners.
proc likely_taps {buffer members taps sizes count} {
  set targets [port_targets]
  set pins [lmap name $members { get_pins $name/CLK }]
  set input [get_pins [$buffer getName]/A]
  set size [[$buffer getMaster] getName]
  foreach scene {slow fast} {
    set sum 0.0
    foreach name $members { set sum [expr {$sum + [dict get $targets $name $scene]}] }
    set goal($scene) [expr {$sum / [llength $members] + [dict get $::env(PORT_TREE_BIAS) $scene]}]
  }
  set delays {}
  foreach candidate $sizes {
    $buffer swapMaster [[ord::get_db] findMaster $candidate]
    lappend delays [list $candidate [expr {[mean_arrival $pins slow] - [mid_arrival $input slow]}] \
      [expr {[mean_arrival $pins fast] - [mid_arrival $input fast]}]]
  }
  $buffer swapMaster [[ord::get_db] findMaster $size]
  lassign [$buffer getLocation] x y
  set ranked {}
  foreach net $taps {
    set best 1e18
    set sink ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $buffer} continue
      lassign [[$iterm getInst] getLocation] ix iy
      set span [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$span < $best} {
        set best $span
        set sink [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$sink eq ""} continue
    set slow [mid_arrival $sink slow]
    set fast [mid_arrival $sink fast]
    if {$slow eq "" || $fast eq ""} continue
    foreach delay $delays {
      lassign $delay candidate slow_delay fast_delay
      lappend ranked [list [expr {max(abs($slow + $slow_delay - $goal(slow)), abs($fast + $fast_delay - $goal(fast)))}] $net]
    }
  }
  set chosen {}
  foreach entry [lsort -real -index 0 $ranked] {
    set net [lindex $entry 1]
    if {$net ni $chosen} { lappend chosen $net }
    if {[llength $chosen] >= $count} break
  }
  return $chosen
}

dict for {leaf members} $groups {
  set buffer [dict get $leaves $leaf]
  set near [nearest $buffer $taps $candidate_count]
  try_group $buffer $members [lrange $near 0 0] [lrange $sizes 0 0]
  set chosen [likely_taps $buffer $members $taps $sizes 6]
  lassign [try_group $buffer $members [lsort -unique [concat $near $chosen]] $sizes] miss net size
  puts [format "port tree: %s (%d registers) from %s, %s, %.2f ps" $leaf [llength $members] [$net getName] $size $miss]
}
for {set round 2} {$round <= $rounds} {incr round} {
  set worst 0.0
  dict for {leaf members} $groups {
    set buffer [dict get $leaves $leaf]
    set own [[$buffer findITerm A] getNet]
    set chosen [concat [nearest $buffer $taps 3] [likely_taps $buffer $members $taps $sizes 3]]
    lassign [try_group $buffer $members [lsort -unique [concat [list $own] $chosen]] $sizes] miss net size
    set worst [expr {max($worst, $miss)}]
  }
  puts [format "port tree: round %d, worst miss %.2f ps" $round $worst]
}
detailed_placement
set worst 0.0
estimate_parasitics -placement
dict for {leaf members} $groups {
  set miss [group_miss $members]
  set worst [expr {max($worst, $miss)}]
  puts [format "port tree: %s %d registers, %.2f ps at most from release 1.3" $leaf [llength $members] $miss]
}
puts [format "port tree: worst miss %.2f ps over %d registers" $worst [dict size $targets]]
