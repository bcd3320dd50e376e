# ENGINE REGIONS
# Each engine closes its two-cycle loop locally, so its cells are held in a region of their own in the
# band between the bank block and the pins, two rows of four. A region is sized from the engine's cell
# area at a local density of 0.70; other cells may still use its free sites.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set region_density 0.70
set columns 4

# The band ends 2 um below the lowest bank.
set band_top [ord::dbu_to_microns [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set band_top [expr {min($band_top, [ord::dbu_to_microns [[$inst getBBox] yMin]] - 2.0)}]
  }
}
set band_bottom [expr {$core_ly + 3.0}]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set engines {}
set area {}
foreach inst [$block getInsts] {
  if {[regexp {^g_engine\\?\[([0-9]+)\\?\]\.u_engine\.} [$inst getName] -> engine]} {
    dict lappend engines $engine $inst
    set master [$inst getMaster]
    if {![dict exists $area $engine]} { dict set area $engine 0.0 }
    dict set area $engine [expr {[dict get $area $engine] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set count [dict size $engines]
if {$count == 0} {
  error "no engine instances (g_engine\[*\].u_engine.*) found"
}
set rows [expr {($count + $columns - 1) / $columns}]
set largest [tcl::mathfunc::max {*}[dict values $area]]
set row_height [expr {($band_top - $band_bottom) / $rows}]
set column_width [expr {$largest / $region_density / $row_height}]
set band_left [expr {($core_lx + $core_ux - $columns * $column_width) / 2.0}]

foreach engine [lsort -integer [dict keys $engines]] {
  set column [expr {$engine % $columns}]
  set row [expr {$engine / $columns}]
  set lx [expr {$band_left + $column * $column_width}]
  set ly [expr {$band_top - ($row + 1) * $row_height}]
  set name "engine_$engine"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $lx] [ord::microns_to_dbu $ly] \
    [ord::microns_to_dbu [expr {$lx + $column_width}]] [ord::microns_to_dbu [expr {$ly + $row_height}]]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $engines $engine] {
    $group addInst $inst
  }
  puts [format "region %s: %d cells, %.1f x %.1f um at (%.1f, %.1f)" $name \
    [llength [dict get $engines $engine]] $column_width $row_height $lx $ly]
}
