source flow/kit.tcl
source flow/timing.tcl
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

# Move each delay line's pointers and port enables, and every cell whose loads are all registers of its channel or
# such cells, into that channel. The placer reads a channel as 190 um from the centre band, straight through the
# macro, and left the read pointer arithmetic of the middle column under the macros. Each bit then went round
# a macro through a gap twice, about 850 um a net on the global routes.
set channels [channel_boxes]
set members [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    dict for {delay_line channel} $channels {
        if {[string first $delay_line. $name] != 0} continue
        lassign $channel left bottom right top
        if {[regexp {\.(read|write)_(pointer\\\[|enable_)} $name]} {
            set x [expr {min(max([$box xMin], $left), $right - [[$inst getMaster] getWidth])}]
            $inst setLocation $x [expr {($bottom + $top) / 2}]
        } elseif {[$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $bottom || [$box yMax] > $top} {
            continue
        }
        dict set members $name $delay_line
    }
}

set frontier [lmap name [dict keys $members] {$block findInst $name}]
set pulled 0
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
            set master [$cell getMaster]
            if {[dict exists $members [$cell getName]] || [$master isSequential] || [$master isBlock]
                || [$cell isDoNotTouch] || [$master getName] eq "sg13g2_slgcp_1"} continue

            # every load a member of one delay line, and no port
            set lines {}
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {[llength [[$output getNet] getBTerms]]} {
                    lappend lines none
                }
                foreach load [[$output getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_name [[$load getInst] getName]
                    lappend lines [expr {[dict exists $members $load_name] ? [dict get $members $load_name] : "none"}]
                }
            }
            set lines [lsort -unique $lines]
            set delay_line [lindex $lines 0]
            if {[llength $lines] != 1 || $delay_line eq "none"} continue

            dict set members [$cell getName] $delay_line
            lappend next $cell
            lassign [dict get $channels $delay_line] left bottom right top
            set box [$cell getBBox]
            if {[$box yMin] < $bottom || [$box yMax] > $top || [$box xMin] < $left || [$box xMax] > $right} {
                set x [expr {min(max([$box xMin], $left), $right - [$master getWidth])}]
                $cell setLocation $x [expr {($bottom + $top) / 2}]
                incr pulled
            }
        }
    }
    set frontier $next
}
puts "cells pulled into the delay lines' channels: $pulled"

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

# Spare cells for metal-only changes stand in groups beside the logic that a functional change would most likely
# touch, and in each delay line's channel. Every input is tied low and every output is left open. The cells and
# their tie nets are marked dont_touch, which the database keeps, so that no later repair resizes, removes or
# buffers them.
set spare_cells {
    sg13g2_inv_1 2 sg13g2_inv_4 1 sg13g2_buf_4 1 sg13g2_nand2_1 3 sg13g2_nand3_1 1 sg13g2_nor2_1 3
    sg13g2_nor3_1 1 sg13g2_and2_1 1 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_a22oi_1 1 sg13g2_xor2_1 1
    sg13g2_xnor2_1 1 sg13g2_mux2_1 2 sg13g2_sdfrbpq_1 2
}

# The tie cells set no fanout limit of their own, so the library's default of 8 binds them.
set tie_fanout 8

# spare groups in the centre band, each as a name, an instance prefix and no box
set keyers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_compositor\.g_keyer\[([0-9]+)\]\.u_keyer\.} [string map {\\ {}} [$inst getName]] -> index]} {
        lappend keyers $index
    }
}
set spare_groups [list settings u_settings. {} mix u_compositor.u_mix. {}]
foreach index [lsort -integer -unique $keyers] {
    lappend spare_groups keyer$index "u_compositor.g_keyer\[$index\].u_keyer." {}
    lappend spare_groups blend$index "u_compositor.g_keyer\[$index\].u_blend." {}
}
lappend spare_groups divide_out u_compositor.u_divide_out. {} output u_compositor.u_output. {}

# spare groups in the channels, each with the box between its delay line's macros
set macro_pairs [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macro_pairs [regsub {\.u_ram_(low|high)\.u_macro$} [string map {\\ {}} [$inst getName]] {}] \
            [$inst getBBox]
    }
}
dict for {delay_line boxes} $macro_pairs {
    lassign $boxes first second
    set channel [list [expr {min([$first xMin], [$second xMin])}] [expr {min([$first yMax], [$second yMax])}] \
        [expr {max([$first xMax], [$second xMax])}] [expr {max([$first yMin], [$second yMin])}]]
    if {[regexp {^g_keyer\[([0-9]+)\]} $delay_line -> index]} {
        set group keyer${index}_delay
    } else {
        set group [regsub {^u_} $delay_line {}]
    }
    lappend spare_groups $group $delay_line. $channel
}

# the centroid of each group's logic, within its channel for a channel group
set sums [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    lassign [$inst getLocation] x y
    foreach {group prefix box} $spare_groups {
        if {[string first $prefix $name] != 0} continue
        if {[llength $box]} {
            lassign $box x1 y1 x2 y2
            if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
        }
        dict lappend sums $group [list $x $y]
    }
}

set spare_insts {}
set spare_nets {}
foreach {group prefix box} $spare_groups {
    # A channel that holds none of its delay line's cells gets its group at its centre, so that a broken
    # floorplan still reaches the macro checks below.
    if {![dict exists $sums $group] && [llength $box]} {
        lassign $box x1 y1 x2 y2
        dict set sums $group [list [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]]
    }
    if {![dict exists $sums $group]} {
        error "no instance of $prefix for the spare group $group"
    }
    set points [dict get $sums $group]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

    # the group's cells, stacked at its centre for legalization to spread
    set inputs {}
    foreach {master count} $spare_cells {
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
                spare_${group}_[regsub {^sg13g2_} $master {}]_$n]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spare_insts $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
    }

    # tie cells, each for up to tie_fanout inputs
    for {set n 0} {$n * $tie_fanout < [llength $inputs]} {incr n} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_${group}_tielo_$n]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block spare_${group}_low_$n]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$n * $tie_fanout}] [expr {($n + 1) * $tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend spare_insts $tie
        lappend spare_nets $net
    }
}

# Supplies are connected first, since global_connect skips dont_touch cells.
global_connect
foreach object [concat $spare_insts $spare_nets] {
    $object setDoNotTouch 1
}
puts "spare cells: [llength $spare_insts] in [expr {[llength $spare_groups] / 3}] groups, with their tie cells"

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

# The spare cells keep these places through every later legalization.
foreach inst $spare_insts {
    $inst setPlacementStatus FIRM
}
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

# The timer lists the spare flip-flops' clock pins, which are tied low, as unclocked. That list is dropped when
# it holds those pins and nothing else.
set spare_clock_pins {}
foreach inst $spare_insts {
    if {[[$inst getMaster] isSequential]} {
        lappend spare_clock_pins [$inst getName]/CLK
    }
}
set unclocked {Warning: There (?:is|are) [0-9]+ unclocked register/latch pins?\.\n((?:  \S+\n?)*)}
if {[regexp $unclocked $setup_report section pins] && [lsort $pins] eq [lsort $spare_clock_pins]} {
    set setup_report [string map [list $section {}] $setup_report]
}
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
