set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN PORT NETS
# The channels' scan pins face the spine and their ports lie on the south edge below the column,
# so each net runs straight over the south partition on M7, where no cell can stand. Repair would
# otherwise put its buffers in the nearest free rows, the east strip, and lead the net round the
# partition. Each net therefore gets exactly one buffer, in the spine beside the partition pin, and
# its run to the port is kept from later repair. The short net between buffer and pin stays free
# for hold buffers.
proc chain_buffers {iterm direction} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set next NULL
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$other eq $iterm || ![string match {[BH][UB]*} [[$inst getMaster] getName]]} continue
            set pin [[$other getMTerm] getName]
            if {($direction eq "in" && $pin eq "Y") || ($direction eq "out" && $pin eq "A")} {
                lappend found $inst
                set iterm [$inst findITerm [expr {$direction eq "in" ? "A" : "Y"}]]
                set next [$iterm getNet]
            }
        }
        if {[llength [$net getBTerms]]} break
        set net $next
    }
    return $found
}

set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

# Sign-off, one corner a session, reads hold on the scan inputs 10 to 15 ps worse at FF than the
# flow's two-corner repair, which leaves them alone. Two small buffers behind the spine buffer
# give them about 20 ps at FF; their setup slack at SS is about 190 ps.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set keep_nets {}
set count 0
set partitions [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "sde_channel" ? $inst : [continue]} }]
foreach inst $partitions {
    set outward [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
        set direction [expr {[string match scan_in* $name] ? "in" : "out"}]
        # New names carry no brackets, which the extracted parasitics would not match.
        set base "[$inst getName]_[string map {"\[" "_" "\]" ""} $name]"
        if {[$iterm getNet] eq "NULL"} continue

        # remove the repair's buffers between the pin and the port
        set buffers [chain_buffers $iterm $direction]
        set port_net [$iterm getNet]
        foreach buffer $buffers {
            foreach pin [$buffer getITerms] {
                set net [$pin getNet]
                if {$net eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
                $pin disconnect
                if {[llength [$net getBTerms]]} {
                    set port_net $net
                } elseif {[llength [$net getITerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $buffer
        }
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [llength [$pin_net getBTerms]]} {
            if {$pin_net ne "NULL"} {
                $iterm disconnect
            }
            set pin_net [odb::dbNet_create $block "${base}_pin"]
            $iterm connect $pin_net
        }

        # one buffer in the spine, 6 um off the pin
        set buffer [odb::dbInst_create $block $master "${base}_buf"]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 + $outward * round(6.0 * $dbu) - [$master getHeight] / 2}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        if {$direction eq "in"} {
            [$buffer findITerm A] connect $port_net
            set net $pin_net
            foreach stage {1 2} {
                set delay [odb::dbInst_create $block $delay_master "${base}_hold$stage"]
                set stage_net [odb::dbNet_create $block "${base}_stage$stage"]
                [$delay findITerm A] connect $stage_net
                [$delay findITerm Y] connect $net
                $delay setLocation [expr {$x + $stage * round(1.0 * $dbu)}] $y
                $delay setPlacementStatus PLACED
                set net $stage_net
            }
            [$buffer findITerm Y] connect $net
        } else {
            [$buffer findITerm A] connect $pin_net
            [$buffer findITerm Y] connect $port_net
        }
        lappend keep_nets [$port_net getName]
        incr count
    }
}
puts "scan port nets rebuilt: $count, each with one buffer at its partition pin"

# PORT BUFFERS
# Every other data port gets a buffer of its own where the placement repair left it meeting logic
# directly, so that the outside driver and load see one cell. Such an input reaches its register
# through a single gate, and sign-off read its hold 11 ps worse than the flow's repair, so two small
# buffers follow the port buffer.
proc is_buffer {inst} {
    string match {[BH][UB]*} [[$inst getMaster] getName]
}

set port_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk_core clk_fabric}} continue
    if {[lsearch -exact $keep_nets [$net getName]] >= 0} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {![is_buffer [$iterm getInst]]} { set logic 1 }
    }
    if {!$logic} continue
    set base [string map {"\[" "_" "\]" ""} [$bterm getName]]
    set inner [odb::dbNet_create $block "${base}_port"]
    set port_delays {}
    set buffer [odb::dbInst_create $block $port_master "${base}_port_buf"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        set stage_net $inner
        foreach stage {1 2} {
            set delay [odb::dbInst_create $block $delay_master "${base}_port_hold$stage"]
            set next [odb::dbNet_create $block "${base}_port_stage$stage"]
            [$delay findITerm A] connect $next
            [$delay findITerm Y] connect $stage_net
            lappend port_delays $delay
            set stage_net $next
        }
        [$buffer findITerm Y] connect $stage_net
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    lassign [$bterm getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] + 2000), [$core xMax] - 4000)}]
    set y [expr {min(max($y, [$core yMin] + 2000), [$core yMax] - 2000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach delay $port_delays {
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
    }
    incr added
}
puts "port buffers added: $added"

# WEST SAMPLE DATA
# Each smp_data input reaches its lane's port and skid registers through one mux, with a hold
# budget of 0 outside. Repair would pad every such register at its D pin, which also delays the
# smp_valid enable that reaches the same pin and binds setup at SS. Two hold buffers behind the
# port's input buffer serve both registers of the bit and leave the enable alone.
set west_delay_master [[ord::get_db] findMaster HB2xp67_ASAP7_75t_R]
set west_delays {}
foreach bterm [$block getBTerms] {
    if {![string match {smp_data*} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set port_side [lindex [$net getITerms] 0]
    if {[llength [$net getITerms]] != 1 || ![is_buffer [$port_side getInst]] || [[$port_side getMTerm] getName] ne "A"} {
        error "west sample port [$bterm getName] does not end at one input buffer"
    }
    set source [[[$port_side getInst] findITerm Y] getNet]
    set base [string map {"\[" "_" "\]" ""} [$bterm getName]]
    set loads [$source getITerms]
    set stage_net $source
    lassign [[$port_side getInst] getLocation] x y
    foreach stage {1 2} {
        set delay [odb::dbInst_create $block $west_delay_master "${base}_west_hold$stage"]
        set next [odb::dbNet_create $block "${base}_west_stage$stage"]
        [$delay findITerm A] connect $stage_net
        [$delay findITerm Y] connect $next
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        lappend west_delays [$delay getName]
        set stage_net $next
    }
    foreach iterm $loads {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $stage_net
    }
}
puts "west sample inputs with hold buffers: [expr {[llength $west_delays] / 2}]"

detailed_placement
foreach name $west_delays {
    set_dont_touch [get_cells $name]
}
foreach name $keep_nets {
    set_dont_touch [get_nets $name]
}

# SETUP AFTER THE PORT CELLS
# The west hold buffers crowd the port registers' rows, and legalizing them moved the smp_valid
# enable's buffers far enough that setup at SS missed by 8.8 ps before the tree. The placement
# repair ran before these cells existed, so setup is repaired once more here, with the flow's 5 ps.
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_pin_swap
detailed_placement
