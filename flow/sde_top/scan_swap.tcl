# SCAN FLOP SWAP
# Each DFFHQN becomes the LVT SDFH of the same drive. Both have only QN, so the function keeps its
# polarity and the chains invert at every stage. SE goes to scan_en at once, SI is tied low until the
# chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set scan_tie_net [odb::dbNet_create $block scan_si_unstitched]
set scan_tie [odb::dbInst_create $block $tie_master scan_si_tie]
[$scan_tie findITerm L] connect $scan_tie_net

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_[LRS]L?$} $master_name -> drive]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_tie_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "scan swap: $swapped flops now scan flops"

# The reset synchronizers assert asynchronously, and no scan flop has an asynchronous reset, so
# they stay plain flops outside the chains. test_mode bypasses them in shift mode.
puts "scan swap: [llength $kept] flops with asynchronous reset left out"
foreach name [lsort $kept] {
  puts "  $name"
}
