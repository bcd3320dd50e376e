set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(CLOCK_IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(CLOCK_IMAGE_DEF)

# CLOCK NETS
# Only the designed part of the core clock is drawn: the trunk from the port, the H-tree, the
# leaves to the partition pins and the tap chains. The trees that the builder made under the taps
# and on clk_fabric lose their wires here, so that the designed part stands out.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[regexp {^clk_core(_trunk_[0-9]+|_htree|_branch_[0-9]|_leaf_[0-9]|_pad_.*|_tap_[0-9])?$} [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Instances/Physical/* false} \
    -display_option {Instances/StdCells/* false} \
    $::env(CLOCK_IMAGE_PNG)
