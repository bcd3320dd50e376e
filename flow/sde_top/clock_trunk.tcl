source $::env(TOP_FLOORPLAN_NUMBERS)

set block [ord::get_db_block]
set ::top_dbu [$block getDbUnitsPerMicron]
lassign $floorplan_spine spine_x0 spine_y0 spine_x1 spine_y1
set spine_mid [expr {($spine_y0 + $spine_y1) / 2}]

proc to_dbu {microns} {
    return [expr {round($microns * $::top_dbu)}]
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A clock buffer placed with its centre at (x, y) in um; detailed placement legalizes it later.
proc clock_buffer {name master_name x y input output} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {[to_dbu $x] - [$master getWidth] / 2}] [expr {[to_dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::top_clock_buffers $inst
    return $inst
}

set ::top_clock_buffers {}
set trunk_cell BUFx16f_ASAP7_75t_L
set split_cell BUFx24_ASAP7_75t_L
set leaf_cell BUFx16f_ASAP7_75t_L
set pad_cell BUFx4_ASAP7_75t_L
set tap_cell BUFx16f_ASAP7_75t_L

# CLOCK SINKS
# The core clock port drives the eight partition pins and every top register on clk_core. All of
# them are taken off the port net here and hung on the designed tree below.
set port [$block findBTerm clk_core]
set port_net [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y
set port_x [expr {double($port_x) / $::top_dbu}]
set partition_pins [dict create]
set registers {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sde_channel"} {
        dict set partition_pins [$inst getName] $iterm
    } else {
        lappend registers $iterm
    }
}
foreach iterm [concat [dict values $partition_pins] $registers] {
    $iterm disconnect
}

# COLUMN CENTRES
# The partitions' clock pins sit at the middle of their spine edge, so each column has one pin
# line, shared by the north and the south partition.
set columns {}
foreach slot [lrange $floorplan_partitions 0 3] {
    lassign $slot name x
    lappend columns [expr {$x + $floorplan_clock_offset}]
}
set htree_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set branch_x [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
                   [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]

# TRUNK
# From the south pin the trunk runs north to the spine's centre line and west along it to the
# root of the H-tree, with a repeater at most 125 um after the one before it.
set rise [expr {$spine_mid - 3.0}]
set run [expr {$port_x - $htree_x}]
set segments [expr {int(ceil(($rise + $run) / 125.0))}]
set step [expr {($rise + $run) / $segments}]
set net $port_net
for {set k 0} {$k < $segments} {incr k} {
    set distance [expr {$k * $step}]
    if {$distance <= $rise} {
        set x $port_x
        set y [expr {3.0 + $distance}]
    } else {
        set x [expr {$port_x - ($distance - $rise)}]
        set y $spine_mid
    }
    set next [clock_net clk_core_trunk_$k]
    clock_buffer clk_core_trunk_buf_$k $trunk_cell $x $y $net $next
    set net $next
}

# H-TREE
# The root splits east and west to the midpoints of the column pairs, and each of those to two
# column centres, so every leaf is one wire length from the root.
set root_net [clock_net clk_core_htree]
clock_buffer clk_core_htree_buf $split_cell $htree_x $spine_mid $net $root_net
set leaf_nets {}
foreach side {0 1} {
    set branch_net [clock_net clk_core_branch_$side]
    clock_buffer clk_core_branch_buf_$side $split_cell [lindex $branch_x $side] $spine_mid $root_net $branch_net
    foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
        set leaf_net [clock_net clk_core_leaf_$column]
        clock_buffer clk_core_leaf_buf_$column $leaf_cell [lindex $columns $column] $spine_mid $branch_net $leaf_net
        lappend leaf_nets $leaf_net
    }
}

# PARTITION PINS
# Each leaf drives the pin of the partition above and of the one below it.
for {set column 0} {$column < 4} {incr column} {
    foreach channel [list $column [expr {$column + 4}]] {
        [dict get $partition_pins u_ch$channel] connect [lindex $leaf_nets $column]
    }
}

# TOP REGISTER TAPS
# Top registers on clk_core join the column whose leaf is nearest. Each column's registers get a
# tree of their own behind a chain of delay buffers at the leaf, which brings them to the
# partition pin's latency plus the partition's own latency to its port registers. The chain's
# length is set here from that latency and trimmed after the tree is built (clock_taps.tcl).
set partition_port_latency(slow) 0.0
set partition_port_latency(fast) 0.0
foreach corner {slow fast} {
    set view_latency $::env(TOP_VIEWS)/sde_channel_latency_$corner.tcl
    if {[file exists $view_latency]} {
        source $view_latency
    }
}
set ::top_partition_latency(slow) $partition_port_latency(slow)
set ::top_partition_latency(fast) $partition_port_latency(fast)
set tree_estimate 160.0
set pad_estimate 26.0
set pad_count [expr {max(0, int(round(($::top_partition_latency(slow) - $tree_estimate) / $pad_estimate)))}]

# Registers in the east strip are far from the last leaf's column, so they get a fifth tap, fed
# from that leaf like the others but with its tap buffer in the strip. Fed from the trunk instead,
# it needed a long delay chain, which tracks the corners worse than the other taps.
lassign $floorplan_strip strip_x0
set sources [list]
for {set column 0} {$column < 4} {incr column} {
    lappend sources [list [lindex $leaf_nets $column] [lindex $columns $column] $spine_mid]
}
lappend sources [list [lindex $leaf_nets 3] [expr {$strip_x0 + 12.0}] $spine_mid]

set column_registers [dict create]
set ::top_column_registers [dict create]
foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set x [expr {double($x) / $::top_dbu}]
    if {$x >= $strip_x0} {
        set nearest 4
    } else {
        set nearest 0
        for {set column 1} {$column < 4} {incr column} {
            if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $nearest])} {
                set nearest $column
            }
        }
    }
    dict lappend column_registers $nearest $iterm
    dict lappend ::top_column_registers $nearest [[$iterm getInst] getName]
}

set ::top_tap_chains [dict create]
for {set column 0} {$column < 5} {incr column} {
    lassign [lindex $sources $column] net source_x source_y
    set x [expr {$source_x + 4.0}]
    set chain {}
    for {set k 0} {$k < $pad_count} {incr k} {
        set next [clock_net clk_core_pad_${column}_$k]
        lappend chain [clock_buffer clk_core_pad_buf_${column}_$k $pad_cell [expr {$x + 1.5 * $k}] [expr {$source_y + 1.0}] $net $next]
        set net $next
    }
    set tap [clock_net clk_core_tap_$column]
    lappend chain [clock_buffer clk_core_tap_buf_$column $tap_cell [expr {$x + 1.5 * $pad_count}] [expr {$source_y - 1.0}] $net $tap]
    foreach iterm [dict get $column_registers $column] {
        $iterm connect $tap
    }
    dict set ::top_tap_chains $column $chain
    puts [format "tap %d: source %s at (%.1f, %.1f) um, %d registers, %d delay buffers" $column [$net getName] \
        $source_x $source_y [llength [dict get $column_registers $column]] $pad_count]
}
puts [format "trunk: %d repeaters every %.1f um, H-tree root at %.1f um; partition port latency %.1f ps" \
    $segments $step $htree_x $::top_partition_latency(slow)]

# LEGALIZE AND FIX
detailed_placement
foreach inst $::top_clock_buffers {
    $inst setPlacementStatus FIRM
}

# CLOCK WIRES
# The trunk, the H-tree and the leaves are routed on M6 and M7 at twice the width and spacing.
create_ndr -name clock_double -width {M1:M5 *1 M6:M7 *2} -spacing {M1:M5 *1 M6:M7 *2}
foreach net [$block getNets] {
    if {[string match clk_core_* [$net getName]]} {
        assign_ndr -ndr clock_double -net [$net getName]
    }
}
