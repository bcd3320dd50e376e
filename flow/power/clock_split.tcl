# Instance power of a sign-off power run again, with every register's data pins and outputs given
# no activity: what is left in a register is the power of its clock pin.
# openroad -exit flow/power/clock_split.tcl, with POWER_RUN (the sign-off run folder) and POWER_OUT
set run $::env(POWER_RUN)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    read_liberty $file
  }
}
foreach file [lsort [glob $run/power/macro*.lib]] {
  read_liberty $file
}

# DESIGN, PARASITICS, ACTIVITY
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/TT.spef] 1]
read_spef $run/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# REGISTER DATA OFF
set registers 0
foreach inst [sta::network_leaf_instances] {
  if {![regexp {^(SDFH|DFF)} [get_property $inst ref_name]]} continue
  incr registers
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set name [get_property $pin lib_pin_name]
    if {$name eq "CLK"} continue
    sta::set_power_pin_activity $pin 0 0.5
  }
}
puts "registers with data activity removed: $registers"

# TABLE
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  if {![regexp {^(SDFH|DFF)} [get_property $inst ref_name]]} continue
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "SPLIT DONE"
