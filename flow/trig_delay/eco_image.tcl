set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(ECO_IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_IMAGE_DEF)

# NEW CELLS
# Only the patch's gates and registers stay among the standard cells, so that the picture shows
# where they went among the partitions. It spans their box with a margin.
set block [ord::get_db_block]
set patterns {eco_td_* u_trig_delay.* u_reg.trig_delay*}
set x0 1e18
set y0 1e18
set x1 -1e18
set y1 -1e18
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} continue
  set new 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set new 1
    }
  }
  if {!$new} {
    odb::dbInst_destroy $inst
    continue
  }
  incr count
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
if {$count == 0} {
  error "eco image: no new cell in $::env(ECO_IMAGE_DEF)"
}
puts "eco image: $count new cells"
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set area [list [ord::dbu_to_microns [expr {$x0 - $margin}]] [ord::dbu_to_microns [expr {$y0 - $margin}]] \
  [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]]
puts "eco image: area $area um"
save_image -area $area -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(ECO_IMAGE_PNG)
