set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(TOP_IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_IMAGE_DEF)

# Power straps and fill hide the partitions and stations, so they stay off the picture.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1600 $::env(TOP_IMAGE_PNG)
