# SCAN STITCHING
# Eight chains, cut from one serpentine through the placed scan flops: bands of 5.4 um from south to
# north, walked east and west by turns. Chain k runs from scan_in[k] to scan_out[k].
set chain_count 8
set band_height 5.4
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set band [expr {int($y / $band_height)}]
  set key [expr {$band % 2 == 0 ? $x : -$x}]
  lappend flops [list $band $key [$inst getName] $inst]
}
set flops [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $flops]]]
set total [llength $flops]
if {$total < $chain_count} {
  error "scan stitch: only $total scan flops"
}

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

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry [lrange $flops $first $last] {
    set inst [lindex $entry 3]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low through a port buffer; the buffer now takes the last flop instead.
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
    set anchor [[lindex [lindex $flops $last] 3] getLocation]
    $buffer setLocation [lindex $anchor 0] [lindex $anchor 1]
    $buffer setPlacementStatus PLACED
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  puts "scan chain $chain: [expr {$last - $first + 1}] flops"
}

# PORT BUFFERS
# The flow buffers ports before the chains exist and skips inputs under case analysis, so the scan
# inputs get their buffers here, each placed at its pin.
proc buffer_input {block name index} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set inner [odb::dbNet_create $block "scan_port_net_$index"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_port_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set pin_box [lindex [$bterm getBPins] 0]
  set box [$pin_box getBBox]
  $buffer setLocation [$box xMin] [[[ord::get_db_block] getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}

set ports {scan_en test_mode}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend ports "scan_in\[$chain\]"
}
set index 0
foreach name $ports {
  buffer_input $block $name $index
  incr index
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
global_connect
