set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach file $::env(ESTIMATE_LEFS) {
  read_lef $file
}
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib
if {[info exists ::env(ESTIMATE_LIBS)]} {
  foreach file $::env(ESTIMATE_LIBS) {
    read_liberty $file
  }
}
read_def $::env(ESTIMATE_DEF)

# The platform's clock wire value is far above that of the double-width clock wires on M5 and
# above, so clock nets are estimated on M5 as in the partition's own clock reports.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(ESTIMATE_NETLIST)
puts "estimated parasitics of $::env(ESTIMATE_DEF) written to $::env(ESTIMATE_SPEF)"
