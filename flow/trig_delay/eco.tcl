# LIBRARIES
# Both corners with their own cells and partition views, and the released layout's extracted
# parasitics for both. Setup is guarded at SS and hold repaired at FF.
define_corners slow fast
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {corner process view} {slow SS sde_channel_slow fast FF sde_channel_fast} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $process]
    }
  }
  read_liberty -corner $corner $::env(TOP_VIEWS)/$view.lib
}

# RELEASED LAYOUT
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(ECO_LAYER_RC)
set ::clock_tree_built 1
source $::env(ECO_PLAN)

proc timing_summary {label} {
  foreach sdc $::env(ECO_SDCS) {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    puts [format "%s %s: worst setup %.1f ps at SS (TNS %.1f), worst hold %.1f ps at FF (TNS %.1f)" $label \
      [file rootname [file tail $sdc]] [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
      [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
  }
}

read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
timing_summary before

# Start places of every cell, and cells that drive nothing already, which the sweep leaves alone.
proc output_loads {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    incr loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
  }
  return $loads
}

proc drives_signal {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

set start_places [dict create]
set start_masters [dict create]
set idle_before [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE" && [drives_signal $inst] && [output_loads $inst] == 0} {
    dict set idle_before [$inst getName] 1
  }
}

# FILLERS OUT, INCREMENTAL ROUTING OPEN
remove_fillers
global_route -start_incremental

# SOURCES
# A source from the plan is a pin of a cell that stays, an input port, a new net or the clock.
# A port's loads sit behind its input buffer, so a new load joins that buffer's output.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the layout"
  }
  return $inst
}

proc source_net {source} {
  set block [ord::get_db_block]
  lassign $source kind name pin net_name
  switch $kind {
    net {
      set net [$block findNet $name]
    }
    pin {
      # A gate that the flow's repair rebuilt is gone, and its net is found by name.
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          error "eco: neither $name nor its net $net_name is in the layout"
        }
        incr ::sources_by_net
      } else {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "eco_td_open_[llength [$block getNets]]"]
          $iterm connect $net
        }
      }
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set master [[[lindex $loads 0] getInst] getMaster]
      if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [$master getName]]} {
        set buffer [[lindex $loads 0] getInst]
        foreach iterm [$buffer getITerms] {
          if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
    }
    default {
      error "eco: source $source has no net before the clock is joined"
    }
  }
  if {$net eq "NULL"} {
    error "eco: source $source not found"
  }
  return $net
}

# DEAD GATES
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

set removed {}
set already_gone {}
set sources_by_net 0
foreach name $eco_remove {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend already_gone $name
    continue
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}

# NEW CELLS
# New registers become the LVT scan flop of their drive, as the released flops did. Their clock,
# scan enable and scan input are joined once they are placed.
foreach net $eco_nets {
  odb::dbNet_create $block $net
}
set added {}
set new_registers {}
set clock_pins [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name kind connections
  if {$kind eq "register"} {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_} $master_name -> drive]} {
      error "eco: register $name is a $master_name, which has no scan twin here"
    }
    set master_name SDFHx${drive}_ASAP7_75t_L
    lappend new_registers $name
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  lappend added $name
  foreach connection $connections {
    lassign $connection pin source
    if {[lindex $source 0] eq "clock"} {
      dict set clock_pins $name $pin [lindex $source 1]
      continue
    }
    set net [source_net $source]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# REWIRED REGISTER PINS
foreach rewire $eco_rewire {
  lassign $rewire name pin source
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [source_net $source]
  $iterm connect $net
  touch $net
}

# REWIRED OUTPUT PORTS
# An output port's logic changes at the input of its port buffer.
foreach rewire $eco_port_rewire {
  lassign $rewire port source
  set port_net [[$block findBTerm $port] getNet]
  set buffer NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco: output port $port has no port buffer"
  }
  set iterm [$buffer findITerm A]
  touch [$iterm getNet]
  $iterm disconnect
  set net [source_net $source]
  $iterm connect $net
  touch $net
}

# SWEEP
# Cells that drove only the dead gates, repair buffers among them, go too, until none is left.
set swept {}
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $idle_before $name] || [[$inst getMaster] getType] ne "CORE"} continue
    if {![drives_signal $inst] || [string match SDF* [[$inst getMaster] getName]]} continue
    if {[output_loads $inst] == 0} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} break
  foreach inst $idle {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
}
foreach name $swept {
  if {[lsearch -exact $added $name] >= 0} {
    error "eco: new cell $name drives nothing"
  }
}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
foreach name $removed {
  puts "eco: removed $name"
}
foreach name $swept {
  puts "eco: swept $name"
}
puts [format "eco: %d dead gates and %d idle cells removed, %d dead gates already rebuilt by the flow, %d cells added (%d registers), %d register pins rewired, %d sources found by net name" \
  [llength $removed] [llength $swept] [llength $already_gone] [llength $added] [llength $new_registers] [llength $eco_rewire] $sources_by_net]

# PLACEMENT
# Each new cell starts at the mean of the cells it connects to, taken in rounds so that cells
# joined only to new cells follow those, and is then legalized with every other cell locked.
set placed [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach name $added {
    if {[dict exists $placed $name]} continue
    set xs {}
    set ys {}
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_inst eq $inst} continue
        if {[lsearch -exact $added $other_name] >= 0 && ![dict exists $placed $other_name]} continue
        if {[[$other_inst getMaster] isBlock]} continue
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} continue
    set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $name 1
  }
}
foreach name $added {
  if {![dict exists $placed $name]} {
    error "eco: no start place for $name"
  }
}

proc lock_start_cells {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_places [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED

# CLOCK AND SCAN ENABLE
# Each new register joins the nearest leaf of an ungated clk_core branch, and the scan enable net
# of the nearest released register.
proc clock_root_gated {net} {
  for {set step 0} {$step < 32} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] 0]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {none 0}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return {gated 1}
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return {none 0}
    }
    set net [$input getNet]
  }
  return {none 0}
}

set taps {}
set branch_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_registers [$inst getName]] >= 0} continue
  set net [[$inst findITerm CLK] getNet]
  set net_name [$net getName]
  if {![dict exists $branch_of $net_name]} {
    dict set branch_of $net_name [clock_root_gated $net]
  }
  lassign [dict get $branch_of $net_name] root gated
  if {$root ne "clk_core" || $gated} continue
  lassign [$inst getLocation] x y
  lappend taps [list $x $y $net [[$inst findITerm SE] getNet] [$inst getName]]
}
puts "eco: [llength $taps] released registers on ungated clk_core branches"

# A clock or scan enable net takes no more loads than the fullest released one has, so that no
# branch gets a slower edge than those already signed off.
set clock_load_limit 0
set enable_load_limit 0
foreach tap $taps {
  set clock_load_limit [expr {max($clock_load_limit, [llength [[lindex $tap 2] getITerms]])}]
  set enable_load_limit [expr {max($enable_load_limit, [llength [[lindex $tap 3] getITerms]])}]
}
puts "eco: clock nets take up to $clock_load_limit pins, scan enable nets up to $enable_load_limit"

proc nearest_tap {inst {field 0} {limit 0}} {
  lassign [$inst getLocation] x y
  set best {}
  set best_distance 1e18
  foreach tap $::taps {
    if {$field > 0 && [llength [[lindex $tap $field] getITerms]] >= $limit} continue
    set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $tap
    }
  }
  if {$best eq ""} {
    error "eco: no clock or scan enable net with room for [$inst getName]"
  }
  return $best
}

# The clock net is chosen by its driving buffer, nearest first, to keep the new wire short.
set clock_drivers {}
foreach net_name [lsort [dict keys $branch_of]] {
  lassign [dict get $branch_of $net_name] root gated
  if {$root ne "clk_core" || $gated} continue
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend clock_drivers [list $x $y $net]
    }
  }
}

proc nearest_clock_net {inst} {
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 1e18
  foreach driver $::clock_drivers {
    lassign $driver driver_x driver_y net
    if {[llength [$net getITerms]] >= $::clock_load_limit} continue
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq "NULL"} {
    error "eco: no clock net with room for [$inst getName]"
  }
  return $best
}

foreach name $added {
  set inst [$block findInst $name]
  if {[dict exists $clock_pins $name]} {
    set clock_net [nearest_clock_net $inst]
    dict for {pin clock} [dict get $clock_pins $name] {
      if {$clock ne "clk_core"} {
        error "eco: $name/$pin wants clock $clock"
      }
      [$inst findITerm $pin] connect $clock_net
      touch $clock_net
      puts "eco: $name clocked on [$clock_net getName]"
    }
  }
  if {[lsearch -exact $new_registers $name] >= 0} {
    set enable_tap [nearest_tap $inst 3 $enable_load_limit]
    [$inst findITerm SE] connect [lindex $enable_tap 3]
    touch [lindex $enable_tap 3]
  }
}

# SCAN CHAIN
# The new registers form one segment, ordered from the nearest neighbour on, which is cut into
# the core-domain chain link whose receiving register lies nearest to the segment's first flop.
set segment {}
set left $new_registers
set here [$block findInst [lindex $new_registers 0]]
while {[llength $left] > 0} {
  lassign [$here getLocation] hx hy
  set best_index 0
  set best_distance 1e18
  set index 0
  foreach name $left {
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {abs($x - $hx) + abs($y - $hy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_index $index
    }
    incr index
  }
  set here [$block findInst [lindex $left $best_index]]
  lappend segment [lindex $left $best_index]
  set left [lreplace $left $best_index $best_index]
}

set first [$block findInst [lindex $segment 0]]
set receiver [lindex [nearest_tap $first] 4]
set receiver_si [[$block findInst $receiver] findITerm SI]
set chain_net [$receiver_si getNet]
foreach name $segment {
  set inst [$block findInst $name]
  [$inst findITerm SI] connect $chain_net
  touch $chain_net
  set chain_net [[$inst findITerm QN] getNet]
}
$receiver_si disconnect
$receiver_si connect $chain_net
touch $chain_net
puts "eco: scan segment of [llength $segment] registers ends at $receiver"

# PORT REGISTER SPREAD
# Three stations at partition pins are split over two leaves that hang from opposite halves of
# their tap's tree, which the tree builder balanced at SS but not at FF (27.9 ps of spread at FF
# on u_ch1's bitstream). Each late leaf moves to the net that drives the early leaf of its station,
# found by a flop on each side.
set moved_leaf_nets {}
foreach {late_flop early_flop} {
  {g_lane\[1\].u_bs_station_a.q\[0\]$_SDFF_PP0_}  {g_lane\[1\].u_bs_station_a.q\[1\]$_SDFF_PP0_}
  {g_lane\[5\].u_ret_station_a.q\[9\]$_SDFF_PP0_} {g_lane\[5\].u_ret_station_a.q\[0\]$_SDFF_PP0_}
  {g_lane\[2\].u_bs_station_a.q\[1\]$_SDFF_PP0_}  {g_lane\[2\].u_bs_station_a.q\[0\]$_SDFF_PP0_}
} {
  set leaves {}
  foreach flop [list $late_flop $early_flop] {
    set clock_net [[[find_inst $flop] findITerm CLK] getNet]
    set leaf NULL
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
      error "eco: no leaf buffer drives $flop"
    }
    lappend leaves $leaf
  }
  lassign $leaves late_leaf early_leaf
  set late_input [$late_leaf findITerm A]
  set early_net [[$early_leaf findITerm A] getNet]
  if {$late_leaf eq $early_leaf || [$late_input getNet] eq $early_net} {
    error "eco: $late_flop and $early_flop no longer hang from different branches"
  }
  puts "eco: leaf [$late_leaf getName] moved from [[$late_input getNet] getName] to [$early_net getName]"
  lappend moved_leaf_nets [[$late_leaf findITerm Y] getNet]
  touch [$late_input getNet]
  $late_input disconnect
  $late_input connect $early_net
  touch $early_net
}

# REPAIR
# Slew and capacitance first, then setup and hold in each mode, with the later mode timed with the
# earlier one's cells. Repairs keep to sizing and buffering, so the clock tree and the placement of
# the cells that stay are not changed, and hold is repaired only where it misses the margin: the
# released paths met sign-off, and padding them would only move more cells.
# A moved leaf's flops launch scan hops into flops on the other half of the tap's tree, where
# this session's parasitics read up to 10 ps more hold than sign-off's (td-eco: 10.0 ps here,
# 0.6 ps there). Their capture pins get the margin twice, as more hold uncertainty. The timing
# repair's own options that keep cells in place live in the tool's hook.
set hop_captures {}
foreach leaf_net $moved_leaf_nets {
  foreach sink [$leaf_net getITerms] {
    if {[$sink isOutputSignal]} continue
    set flop [$sink getInst]
    foreach output [$flop getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        set capture [$load getInst]
        if {[$load isInputSignal] && [string match SDFH* [[$capture getMaster] getName]]} {
          lappend hop_captures "[$capture getName]/CLK"
        }
      }
    }
  }
}
set hop_captures [lsort -unique $hop_captures]
puts "eco: [llength $hop_captures] flops take scan hops from the moved leaves"

foreach sdc $::env(ECO_SDCS) {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -hold [expr {8 + $::env(ECO_HOLD_MARGIN)}] [get_pins $hop_captures]
  repair_design
  source $::env(ECO_REPAIR_TCL)
}

# New and resized cells are legalized with the others locked: a resized cell keeps its place
# unless its new width overlaps a neighbour.
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    if {[lsearch -exact $added $name] < 0} {
      lappend added $name
    }
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
lock_start_cells LOCKED
foreach name $resized {
  [$block findInst $name] setPlacementStatus PLACED
}
detailed_placement
lock_start_cells PLACED
check_placement

# Nets of new, resized and moved cells lose their wires, so that the router takes them again from
# the pins.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set start [dict exists $start_places $name]
  if {$start && [dict get $start_places $name] ne [$inst getLocation]} {
    lappend moved $name
  } elseif {$start && [lsearch -exact $resized $name] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts [format "eco: %d cells added in all, %d start cells resized, %d moved, %d nets rerouted" \
  [llength $added] [llength $resized] [llength $moved] $rerouted]
foreach name $resized {
  puts "eco: resized $name"
}
foreach name $moved {
  puts "eco: moved $name"
}
global_route -end_incremental

# DETAILED ROUTE
set_thread_count $::env(ECO_THREADS)
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 0

# Rerouted long nets can break the antenna rules again: diodes and another route until clean.
for {set round 0} {$round < 3} {incr round} {
  set cells_before [llength [$block getInsts]]
  repair_antennas
  set diodes [expr {[llength [$block getInsts]] - $cells_before}]
  puts "eco: antenna round $round, $diodes diodes"
  if {$diodes == 0} break
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 0
}
check_antennas

# FILL AND SUPPLIES
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_DB_OUT)
write_def $::env(ECO_DEF_OUT)
