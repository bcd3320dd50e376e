# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive. Both have only QN, so the function keeps its polarity;
# the chains through SI invert at every stage. SE goes to scan_en at once, SI is tied low until the
# chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set scan_tie_net [odb::dbNet_create $block scan_si_unstitched]
set scan_tie [odb::dbInst_create $block $tie_master scan_si_tie]
[$scan_tie findITerm L] connect $scan_tie_net

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} $master_name -> drive]} continue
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

# CLOCK GATES
# The clock gate wrapper instantiates the RVT gate; it is part of the tree, so it takes the LVT twin.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_R$} $master_name -> cell]} {
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_L]
  }
}
