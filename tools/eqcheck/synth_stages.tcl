# gatesyn tools/eqcheck/synth_stages.tcl STAGES_DIR SCRIPT WORDS..
# Runs a synthesis script of this folder unchanged, with synthesize told to write its inner stages
# as hints for eqcheck. The stages do not change the netlist.
lassign $argv stages_dir script
set argv [lrange $argv 2 end]
rename synthesize synthesize_netlist
proc synthesize {args} {
  file mkdir $::stages_dir
  synthesize_netlist -stages $::stages_dir {*}$args
}
source $script
