source $::env(TOP_FLOORPLAN_NUMBERS)

set block [ord::get_db_block]
lassign $floorplan_spine spine_x0 spine_y0 spine_x1 spine_y1
lassign $floorplan_strip strip_x0 strip_y0 strip_x1 strip_y1
set spine_mid [expr {($spine_y0 + $spine_y1) / 2}]

# SCAN FLOPS BY CLOCK
# A flop's domain is the clock port behind its clock pin.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "scan stitch: no clock port behind [$inst getName]"
}

# Each flop gets a place along the top's logic area and across it. Along runs north up the east
# strip from the south edge, where the scan ports are, and then west along the spine. Across is the
# position over the width of the strip or the height of the spine.
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x >= $strip_x0} {
    set along $y
    set across [expr {($x - $strip_x0) / ($strip_x1 - $strip_x0)}]
  } else {
    set along [expr {$spine_mid + $strip_x0 - $x}]
    set across [expr {($y - $spine_y0) / ($spine_y1 - $spine_y0)}]
  }
  dict lappend domains [clock_port $inst] [list $along $across [$inst getName] $inst]
}

# A chain takes its flops in order along the area on the even places and comes back on the odd
# ones, so both of its ends lie at the end nearest the scan ports.
proc fold {flops} {
  set flops [lsort -real -index 0 [lsort -index 2 $flops]]
  set out {}
  set back {}
  set index 0
  foreach flop $flops {
    if {$index % 2 == 0} {
      lappend out [lindex $flop 3]
    } else {
      set back [linsert $back 0 [lindex $flop 3]]
    }
    incr index
  }
  concat $out $back
}

# CHAINS
# clk_core takes chains 64 to 70, each a band across the area, and clk_fabric has chain 71 alone.
if {[lsort [dict keys $domains]] ne {clk_core clk_fabric}} {
  error "scan stitch: clock domains [dict keys $domains]"
}
set core_chains 7
set chains [dict create]
set core [lsort -real -index 1 [lsort -index 2 [dict get $domains clk_core]]]
set total [llength $core]
for {set band 0} {$band < $core_chains} {incr band} {
  set first [expr {$band * $total / $core_chains}]
  set last [expr {($band + 1) * $total / $core_chains - 1}]
  dict set chains [expr {64 + $band}] [fold [lrange $core $first $last]]
}
dict set chains 71 [fold [dict get $domains clk_fabric]]

# A synchronizer's second stage follows its first stage on the chain, so that no chain ends on a
# first stage and the first stage drives nothing but its own second stage.
set moved 0
dict for {chain flops} $chains {
  foreach inst $flops {
    if {![regexp {^(.*stage_q\\?\[)0(\\?\].*)$} [$inst getName] -> head tail]} continue
    set second [$block findInst "${head}1${tail}"]
    if {$second eq "NULL"} {
      error "scan stitch: no second stage for [$inst getName]"
    }
    dict for {other members} $chains {
      set index [lsearch -exact $members $second]
      if {$index >= 0} {
        dict set chains $other [lreplace $members $index $index]
      }
    }
    set members [dict get $chains $chain]
    set index [lsearch -exact $members $inst]
    dict set chains $chain [linsert $members [expr {$index + 1}] $second]
    incr moved
  }
}
puts "scan stitch: $moved synchronizer first stages followed by their second stage"

# STITCHING
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

dict for {chain flops} $chains {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low through a buffer, which now takes the last flop instead.
  set out_net [port_net $block "scan_out\[$chain\]"]
  set buffer NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[$driver findITerm A] ne "NULL" && [llength [$driver getITerms]] <= 4} {
        set buffer $driver
      } else {
        $iterm disconnect
      }
    }
  }
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $out_net
  }
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  set last [lindex $flops end]
  puts "scan chain $chain: [llength $flops] flops, ends on [$last getName]"
}

# Buffers that only the placeholder tie fed now drive nothing, and go first.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
    }
  }
}

# Tie cells that no longer drive anything go, the placeholder of the swap step among them.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set readers 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      incr readers [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$readers == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop through two levels of buffers, each level cut from the placed loads
# by halving the longer side until a group is small enough. The partition pins stay on the port net.
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [split_groups [lrange $sorted $half end] $limit]
}

proc drive_groups {groups master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set drivers {}
  set index 0
  foreach group $groups {
    set net [odb::dbNet_create $block ${prefix}_$index]
    set buffer [odb::dbInst_create $block $master ${prefix}_buf_$index]
    set xs [lmap item $group { lindex $item 0 }]
    set ys [lmap item $group { lindex $item 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $drivers
}

# Timing-driven placement may already have buffered the net. Its buffers give way to the tree, and
# any other load behind them returns to the port net.
set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
set others {}
set old_buffers {}
set pending [list $enable_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SE"} {
      lassign [$inst getLocation] x y
      lappend loads [list $x $y $iterm]
    } elseif {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {$net ne $enable_net} {
      if {[string match INV* [[$inst getMaster] getName]]} {
        error "scan stitch: inverter [$inst getName] on scan_en"
      }
      lappend others $iterm
    }
  }
}
foreach iterm $others {
  $iterm disconnect
  $iterm connect $enable_net
}
foreach item $loads {
  [lindex $item 2] disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set leaves [drive_groups [split_groups $loads 32] BUFx4_ASAP7_75t_L scan_en_leaf]
set branches [drive_groups [split_groups $leaves 12] BUFx8_ASAP7_75t_L scan_en_branch]
foreach branch $branches {
  [lindex $branch 2] connect $enable_net
}
puts "scan enable: [llength $old_buffers] placement buffers removed, [llength $loads] flops, [llength $leaves] leaf buffers, [llength $branches] branch buffers"
