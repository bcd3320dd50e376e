source $::env(TOP_SUPPLY_PLAN)

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Stripe offsets count from the core's lower-left corner. A VDD strap's left edge lies at the
# offset and the VSS strap follows at the spacing.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
proc stripe_offset {centre origin pitch} {
  set offset [expr {fmod($centre - $origin, $pitch)}]
  expr {$offset < 0 ? $offset + $pitch : $offset}
}

# TOP GRID
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 JOINTS
add_pdn_stripe -grid top -layer M7 -width $joint_width -spacing $joint_spacing -pitch $joint_pitch \
  -starts_with POWER -offset [stripe_offset $joint_first_vdd_x $core_x $joint_pitch]

# M8 AND M9 MESH
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -starts_with POWER -offset [stripe_offset $mesh_vdd_y $core_y $mesh_pitch]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -starts_with POWER -offset [stripe_offset $mesh_vdd_x $core_x $mesh_pitch]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The stock via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules of
# the kit, so both connections take an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION JOINS
# The channel's supply pins are M6 straps. The top's M7 straps cross them and join them here.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells sde_channel -halo {0 0 0 0}
foreach first [list $partition_west_vdd_x $partition_east_vdd_x] {
  add_pdn_stripe -grid partition -layer M7 -width $joint_width -spacing $joint_spacing -pitch $partition_pitch \
    -number_of_straps $partition_pairs -starts_with POWER -offset $first
}
add_pdn_stripe -grid partition -layer M7 -width $joint_width -spacing $joint_spacing \
  -pitch [expr {2 * ($joint_width + $joint_spacing)}] -number_of_straps $bundle_pairs -starts_with POWER \
  -offset $bundle_first_vdd_x
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition -layers {M7 M8}
