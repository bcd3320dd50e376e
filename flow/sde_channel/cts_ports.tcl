# MACRO CLOCK PINS
# Each RAM gets a clock buffer of its own, driven by the net that feeds the nearest leaf buffer of the
# ungated register tree, so that the RAM is clocked with the flops. The pin channels have no rows. A
# north bank's buffer takes the legal site nearest to its pin, beside the bank block, and its wire runs
# over the bank on M6. A south bank is flipped, so its pin lies at the foot of its channel and its buffer
# stands 2 um below it, in an engine region. The buffer is the strongest of the tree's, since a RAM clock pin loads
# as much as 40 flops.
set block [ord::get_db_block]

# A leaf buffer drives register clock pins, and the path up from it reaches the clock port without a gate.
proc ungated_leaf {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return 0 }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0} { return 0 }
  set current $inst
  for {set level 0} {$level < 32} {incr level} {
    set input [[$current findITerm A] getNet]
    if {[llength [$input getBTerms]] > 0} { return 1 }
    set driver NULL
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set current $driver
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {[ungated_leaf $inst]} {
    lappend leaves $inst
  }
}
puts "ungated leaf buffers: [llength $leaves]"

set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set buffers {}
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry macro_name net_name
  set macro [$block findInst $macro_name]
  set pin [$macro findITerm clk]
  set box [$pin getBBox]
  set location [list [$box xMin] [expr {[$box yMin] - [$master getHeight]}]]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[[$other getMaster] isBlock] && [$other_box xMin] == [[$macro getBBox] xMin] &&
        [$other_box yMin] > [[$macro getBBox] yMax]} {
      set location [list [$box xMin] [expr {[[$macro getBBox] yMin] - [ord::microns_to_dbu 2.0] - [$master getHeight]}]]
    }
  }
  set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
  set clock_net [odb::dbNet_create $block "macro_clock_net_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED

  # A south bank's site lies in the top row of an engine region, which admits only that engine's
  # cells, so the buffer joins the engine's group there and is not pushed out of the region.
  lassign $location site_x site_y
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$site_x >= [$boundary xMin] && $site_x < [$boundary xMax] &&
          $site_y >= [$boundary yMin] && $site_y < [$boundary yMax]} {
        [$block findGroup [$region getName]] addInst $buffer
        puts "$macro_name clock buffer joins region [$region getName]"
      }
    }
  }
  lappend buffers [list $buffer $macro_name]
  incr index
}
detailed_placement

foreach entry $buffers {
  lassign $entry buffer macro_name
  lassign [$buffer getLocation] buffer_x buffer_y
  set nearest NULL
  set best 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $buffer_x) + abs($leaf_y - $buffer_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  [$buffer findITerm A] connect $feed
  puts [format "%s clock from %s (%s), buffer at (%.2f, %.2f)" $macro_name [$nearest getName] [$feed getName] \
    [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]]
}

# CLOCK GATE NETS
# The tree builder drives the engine and slot clock gates from the level above their own trees, and
# one such net came to feed seven gates across four engine regions, 61.9 ps at a gate pin at the
# slow corner. Where a net's gates spread over more than 30 um, the east half of its gates moves to a
# copy of its driver on the same input. The net's buffers stay, so the register tree is not touched.
set split_span [ord::microns_to_dbu 30.0]
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lassign [[$iterm getInst] getLocation] gate_x gate_y
      lappend gates [list $gate_x $gate_y $iterm]
    }
  }
  if {$driver eq "NULL" || [llength $gates] < 2} continue
  set xs [lmap gate $gates {lindex $gate 0}]
  set ys [lmap gate $gates {lindex $gate 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $split_span} continue
  lappend split_nets [list $net $driver [lsort -integer -index 0 $gates] $span]
}
foreach entry $split_nets {
  lassign $entry net driver gates span
  set original [$driver getInst]
  set copy [odb::dbInst_create $block [$original getMaster] "[$original getName]_east"]
  set east_net [odb::dbNet_create $block "[$net getName]_east"]
  $east_net setSigType CLOCK
  [$copy findITerm A] connect [[$original findITerm A] getNet]
  [$copy findITerm Y] connect $east_net
  set east [lrange $gates [expr {[llength $gates] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach gate $east {
    lassign $gate gate_x gate_y iterm
    $iterm disconnect
    $iterm connect $east_net
    incr sum_x $gate_x
    incr sum_y $gate_y
  }
  $copy setLocation [expr {$sum_x / [llength $east]}] [expr {$sum_y / [llength $east]}]
  $copy setPlacementStatus PLACED
  puts [format "clock gate net %s split: %d of %d gates over %.1f um to %s" [$net getName] [llength $east] \
    [llength $gates] [ord::dbu_to_microns $span] [$copy getName]]
}
global_connect
detailed_placement

source [file join [file dirname [info script]] scan_restitch.tcl]

# CLOCK WIRES
# The clock nets above the leaves, and the RAM clock nets that run over the banks, take twice the width
# and spacing on M5 and M6, where the tree is routed. The leaf nets keep the default rule: with it
# they too, some 300 nets to the flops, filled M6 past its tracks.
create_ndr -name clock_double -width {M1:M4 *1 M5:M6 *2} -spacing {M1:M4 *1 M5:M6 *2}
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_double -net [$net getName]
    incr ruled
  }
}
puts "clock nets with the double rule: $ruled"

# PORT BUDGETS BEHIND THE TREE
# The budgets count from the registers' mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* SDFH*_R SDFH*_SL ICG*_R ICG*_SL}
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_wns
report_tns
report_worst_slack -min
