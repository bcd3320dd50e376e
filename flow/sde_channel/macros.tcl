# MACRO PLACEMENT
# The eight banks form a 2 x 2 block of mirrored pairs against the north edge of the core. In a pair the
# west bank is flipped (MY), so both pin edges face a shared 8 um channel that opens to the logic below.
# The playlist sits in the south-east corner beside the bitstream pins, its pins facing west.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set banks [instances_of fakeram_256x64]
set playlist [instances_of fakeram7_64x28]
if {[llength $banks] != 8 || [llength $playlist] != 1} {
  error "expected 8 banks and 1 playlist, found [llength $banks] and [llength $playlist]"
}

set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set pin_channel 8.0
set pair_width [expr {2 * $bank_width + $pin_channel}]
set block_width [expr {2 * $pair_width}]

# Snap the block to the placement site so that the rows cut cleanly around it.
set site_width 0.054
set row_height 0.270
set block_lx [expr {$site_width * round((($core_lx + $core_ux - $block_width) / 2.0) / $site_width)}]
set top_row_ly [expr {$row_height * floor(($core_uy - $bank_height) / $row_height)}]

# banks 0-3 in the north row, 4-7 below; each pair holds an even and an odd bank. The two rows stand
# 1.08 um apart, since wires into the pins at the top of a south bank and at the foot of the bank
# above broke M4 spacing where the banks abutted.
# The south row is also flipped north to south (MX), so that its clock pins, at the top corner of an
# upright bank, face the logic below. Upright, a south bank's clock wire ran the 42 um of the channel
# and the pin's slew came to 100 ps at the slow corner.
set stack_gap 1.08
set index 0
foreach name $banks {
  set row [expr {$index / 4}]
  set pair [expr {($index % 4) / 2}]
  set side [expr {$index % 2}]
  set x [expr {$block_lx + $pair * $pair_width + $side * ($bank_width + $pin_channel)}]
  set y [expr {$top_row_ly - $row * ($bank_height + $stack_gap)}]
  set orientation [lindex {{MY R0} {R180 MX}} $row $side]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  incr index
}

set playlist_master [[ord::get_db] findMaster fakeram7_64x28]
set playlist_width [ord::dbu_to_microns [$playlist_master getWidth]]
set playlist_x [expr {$site_width * floor(($core_ux - $playlist_width) / $site_width)}]
set playlist_y [expr {$row_height * ceil($core_ly / $row_height)}]
place_macro -macro_name [lindex $playlist 0] -location [list $playlist_x $playlist_y] -orientation R0
