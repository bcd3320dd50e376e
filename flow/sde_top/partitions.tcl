source $::env(TOP_FLOORPLAN_NUMBERS)

# CHANNEL PARTITIONS
# Every instance of the channel master is placed at its slot, found by name. The placer moves each
# by at most a track, so that the partition's M5 pins lie on the top's M5 tracks.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sde_channel]
set instances [lmap inst [$block getInsts] { expr {[$inst getMaster] eq $master ? [$inst getName] : [continue]} }]
if {[llength $instances] != [llength $floorplan_partitions]} {
    error "found [llength $instances] channel partitions, the floorplan has [llength $floorplan_partitions]"
}

foreach slot $floorplan_partitions {
    lassign $slot name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
}
