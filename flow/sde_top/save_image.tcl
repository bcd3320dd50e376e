set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(TOP_IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_IMAGE_DEF)

# Power straps and the signal routing layers hide the partitions and stations, so only the
# cells, the partition outlines, the pins and the keep-out are drawn.
set area {}
if {[info exists ::env(TOP_IMAGE_AREA)]} {
    set area [list -area $::env(TOP_IMAGE_AREA)]
}
save_image {*}$area -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} $::env(TOP_IMAGE_PNG)
