# CLOCK WIRE ESTIMATE
# The tree is routed on M5 and M6, so its wires are estimated as M5 and not by the platform's clock
# value, which is close to M2.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder gives macros a branch of their own that arrives well ahead of the flops. The nine
# RAM clock pins are therefore taken off the clock net here and driven from the register tree once it
# is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "macro clock pins taken off the tree: [llength $::macro_clock_pins]"

# CLOCK GATES
# Each gate feeds a whole engine or scheduler branch. At one drive its output slew costs a level of
# the tree behind it, so the gates take the strongest drive, which is one site wider.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx*_ASAP7_75t_L [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
    incr gates
  }
}
puts "clock gates at full drive: $gates"
