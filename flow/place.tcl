source flow/kit.tcl
set out_dir $::env(OUT_DIR)
read_db $::env(INPUT)
prepare_timing

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Move every register that drives a macro input directly to the middle of the macro pins that it drives, and let
# legalization put it into the channel. The timing-driven placer leaves some beside their other loads in the centre
# band, where the macros' clock lead takes a nanosecond from their paths. Registers behind buffers stay, since the
# write registers among them also feed the bypass in the centre band, and moving them with their buffers doubled
# the nets through the gaps and overflowed the channels.
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock] && [$load isInputSignal]} {
                set box [$load getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {[llength $xs] > 0} {
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [[$inst getMaster] getWidth] / 2}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [[$inst getMaster] getHeight] / 2}]
        $inst setLocation $x $y
        incr moved
    }
}
puts "registers moved beside their macro pins: $moved"

# The port that clocks a register, traced back through clock gates and buffers.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set net [$input getNet]
            }
        }
    }
    error "no clock port reaches [[$iterm getInst] getName]"
}

# Order a chain's registers greedily, each followed by the nearest one left, from the southernmost one.
proc nearest_order {insts} {
    set points {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend points [list $x $y $inst]
    }
    set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]
    set order {}
    lassign [lindex $points 0] x y
    while {[llength $points]} {
        set best 0
        set best_distance inf
        set index 0
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $points $best] x y inst
        lappend order $inst
        set points [lreplace $points $best $best]
    }
    return $order
}

# A chain must not end on a synchronizer's first stage, so such a register moves back along the chain.
# A chain must not end on a register that captures a macro's read data either, since that output is unknown
# in simulation until its word has been written, nor on a register without a reset, whose reset pin is tied.
proc unsuitable_chain_end {register} {
    if {[regexp {first_stage|\.capture_(low|high)\\?\[} [$register getName]]} {
        return 1
    }
    set driver [[[$register findITerm RESET_B] getNet] getFirstOutput]
    return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc scan_chain {chain index} {
    set position [expr {[llength $chain] - 1}]
    while {$position > 0 && [unsuitable_chain_end [lindex $chain $position]]} {
        incr position -1
    }
    set register [lindex $chain $position]
    set chain [concat [lreplace $chain $position $position] [list $register]]
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    foreach register $chain {
        [$register findITerm SCD] connect $net
        set net [[$register findITerm Q] getNet]
    }

    # The RTL ties the scan output low, and the chain's last register takes the tie cell's place.
    set scan_out [$::block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {[llength [$tied getITerms]] != 1} {
        error "scan_out\[$index\] shares its driver with other loads"
    }
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
    return [llength $chain]
}

# scan chains, stitched by placement
set core_registers {}
set port_registers {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    [$inst findITerm SCE] connect $scan_enable
    switch [clock_port [$inst findITerm CLK]] {
        clk {lappend core_registers $inst}
        reg_clk {lappend port_registers $inst}
        default {error "[$inst getName] is on neither clk nor reg_clk"}
    }
}

# Chains 0 to 6 take the core registers in seven slices from west to east, chain 7 the register port's.
set core_chains 7
set keyed {}
foreach inst $core_registers {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
}
set core_registers [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
set count [llength $core_registers]
set report [open $out_dir/scan.txt w]
for {set index 0} {$index < $core_chains} {incr index} {
    set first [expr {$index * $count / $core_chains}]
    set last [expr {($index + 1) * $count / $core_chains - 1}]
    puts $report "chain $index clk [scan_chain [nearest_order [lrange $core_registers $first $last]] $index]"
}
puts $report "chain 7 reg_clk [scan_chain [nearest_order $port_registers] 7]"
close $report

# electrical and timing repair on placement parasitics
estimate_parasitics -placement
buffer_ports
repair_design_with_test_pins
repair_timing -setup -setup_margin 0.05

# detailed placement, with a last electrical pass over the nets that legalization stretched
detailed_placement
optimize_mirroring
repair_design_with_test_pins
detailed_placement
check_placement -verbose

# macros inside the core, on the grid, upright and apart
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {$x1 % $grid || $y1 % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        error "macro $name has orientation [$inst getOrient]"
    }
    foreach {other ox1 oy1 ox2 oy2} $macros {
        if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
            error "macros $name and $other overlap"
        }
    }
    lappend macros $name $x1 $y1 $x2 $y2
}

# every supply pin on its net, and the grid reaching every cell
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# every endpoint constrained
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    error "check_setup found unconstrained or unclocked timing"
}

write_db $out_dir/place.odb
write_verilog $out_dir/place.v

# timing at the slow corner, hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/hold.txt
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [sta::redirect_string_end]
set summary [open $out_dir/summary.txt w]
puts $summary [area_summary]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns (slow)" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold WNS %.3f ns (fast)" [sta::worst_slack -min -corner fast]]
puts $summary $electrical
close $summary

# picture of cells and macros, without the grid
save_image -resolution 2.0 -display_option {Layers/* false} $out_dir/place.png
