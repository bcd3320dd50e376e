# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 rails under every row, doubled on M2 so that the via stacks to the M5 straps land on full rails.
# The supply pins are the M6 straps, which the top reaches from M7.
# M5 straps stand 2.7 um apart, half the platform's pitch. At 5.4 um the playlist fed its current through
# three straps, and rails cut short beside a macro halo ran up to 5 um to their only strap, which gave
# 1.1 % of static drop against the partition's 1 %.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The macros' supply pins are M4 bars across their whole width; the core's M5 straps run over them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}
define_pdn_grid -name playlist -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid playlist -layers {M4 M5}
