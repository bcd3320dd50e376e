# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so neighbours on a chain often sit on
# different branches, and each such shift path needs hold buffers. Behind the tree the flops are chained
# leaf by leaf instead: the leaves in bands of 10.8 um from south to north, walked east and west by
# turns, and the flops of one leaf in the same order. Chain k still runs from scan_in[k] to scan_out[k].
set chain_count 8
set band_height 10.8
set block [ord::get_db_block]

proc serpentine_key {x y band_height} {
  set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
  list $band [expr {$band % 2 == 0 ? $x : -$x}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaves [$net getName] $inst
}

set ordered_leaves {}
dict for {net_name flops} $leaves {
  set driver NULL
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  lassign [expr {$driver ne "NULL" ? [$driver getLocation] : [[lindex $flops 0] getLocation]}] x y
  lassign [serpentine_key $x $y $band_height] band key
  lappend ordered_leaves [list $band $key $net_name]
}
set ordered_leaves [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $ordered_leaves]]]

set flops {}
foreach entry $ordered_leaves {
  set members {}
  foreach inst [dict get $leaves [lindex $entry 2]] {
    lassign [$inst getLocation] x y
    lassign [serpentine_key $x $y 1.35] band key
    lappend members [list $band $key [$inst getName] $inst]
  }
  foreach member [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $members]]] {
    lappend flops [lindex $member 3]
  }
}
set total [llength $flops]

# A chain starts on the net behind the input's buffers that reaches the first SI pin, and ends at the
# scan output's buffer.
proc chain_ends {block chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 0} {$step < 8} {incr step} {
    set next NULL
    foreach iterm [$head getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name eq "SI"} { set next NULL; break }
      if {$name eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} break
    set head $next
  }
  set tail NULL
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set tail [$iterm getInst]
    }
  }
  if {$tail eq "NULL"} {
    error "scan restitch: scan_out\[$chain\] has no buffer"
  }
  list $head $tail
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [chain_ends $block $chain] previous tail
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  foreach inst [lrange $flops $first $last] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }
  [$tail findITerm A] disconnect
  [$tail findITerm A] connect $previous
  puts "scan chain $chain: [expr {$last - $first + 1}] flops over the leaves"
}

# Nets that only the old chain order used now have no loads.
foreach net [$block getNets] {
  if {[string match *_scan_q [$net getName]] && [llength [$net getITerms]] <= 1} {
    odb::dbNet_destroy $net
  }
}

# Buffers that drove only the old chain order now drive nothing.
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}
