# GLOBAL ROUTE CAPACITY
# M5 and M6 carry no cell pins, and global routing already counts their straps as blockage, so their
# tracks are given in full where the platform holds back a quarter on every layer. The crossbar's
# wires over the banks have only these two layers, and overflowed the stock figure beside the bank
# block while the detailed router placed them without a violation.
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M6 0.0

# BANK ROW GAP
# The two rows of banks stand 1.08 um apart so that pins at their facing edges keep M4 spacing. The
# gap is no routing channel: its gcells are mostly bank, and wires drawn into it from the east and
# west overflowed there. It is closed to global routing below M5, with the gcell row on either side
# (0.57 um), which lies over the banks.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [$inst getBBox]
  }
}
set gap_low 1e18
set gap_high -1e18
set gap_left 1e18
set gap_right -1e18
foreach lower $banks {
  foreach upper $banks {
    if {[$upper yMin] > [$lower yMax] && [$upper xMin] == [$lower xMin]} {
      set gap_low [expr {min($gap_low, [$lower yMax])}]
      set gap_high [expr {max($gap_high, [$upper yMin])}]
      set gap_left [expr {min($gap_left, [$lower xMin])}]
      set gap_right [expr {max($gap_right, [$lower xMax])}]
    }
  }
}
if {$gap_high > $gap_low} {
  set gcell [ord::microns_to_dbu 0.57]
  set region [lmap value [list $gap_left [expr {$gap_low - $gcell}] $gap_right [expr {$gap_high + $gcell}]] {
    ord::dbu_to_microns $value
  }]
  foreach layer {M2 M3 M4} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
  puts "bank row gap closed below M5: $region"
}
