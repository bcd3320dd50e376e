# M8 AND M9 MESH
# Straps at the widest that the kit allows (2 um) and at its wide-metal spacing (1 um), so each
# net covers a third of both layers. Offsets are the centre line of a VDD strap, from the die
# origin, and keep the outermost straps whole inside the core.
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 6.0
set mesh_vdd_x 3.5
set mesh_vdd_y 3.5

# BUMP ARRAY
# Micro-bumps on a 40 um grid over the whole die, VDD and VSS alternating in a checkerboard, with
# VDD at the first column and row. No bump sits over the PLL keep-out in the south-east corner.
set bump_pitch 40.0
set bump_origin_x 20.0
set bump_origin_y 17.5
set bump_columns 18
set bump_rows 9
set bump_landing 20.0
set bump_keepout_x 650.0
set bump_keepout_y 45.0

# M7 JOINTS
# In the spine and the east strip, a VDD and VSS pair every 10 um. Over each partition, eight pairs
# 9.5 um apart on either side of its centre line, the outermost 3.5 um inside its edge, and a bundle
# of four pairs on the centre line, where the sign-off drop check draws the partition's current.
# Offsets over a partition count from its lower-left corner.
set joint_width 0.544
set joint_spacing 0.072
set joint_pitch 10.0
set joint_first_vdd_x 84.714
set partition_pairs 8
set partition_pitch 9.5
set partition_west_vdd_x 3.192
set partition_east_vdd_x 79.692
set bundle_pairs 4
set bundle_first_vdd_x 72.844
