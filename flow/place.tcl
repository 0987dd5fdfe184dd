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

# Registers of one region of a slice in row bands, each band swept the other way from the one below it.
proc serpentine {insts bands west_first} {
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom + 1)}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {min($bands - 1, ($y - $bottom) * $bands / $height)}]
        set westward [expr {($band % 2 == 0) != $west_first}]
        lappend keyed [list $band [expr {$westward ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Shorten an order by 2-opt within a window, and by reversing its tail, since the chain's end is free. A move
# must keep the parts of the plan that each changed hop joins, which confines it to one part.
proc shorten_order {order parts window} {
    foreach inst $order {
        lassign [$inst getLocation] x($inst) y($inst)
    }
    set count [llength $order]
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count - 2} {incr i} {
            set a [lindex $order $i]
            set b [lindex $order $i+1]
            set last [expr {min($count - 1, $i + $window)}]
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                set c [lindex $order $j]
                set before [expr {abs($x($a) - $x($b)) + abs($y($a) - $y($b))}]
                set after [expr {abs($x($a) - $x($c)) + abs($y($a) - $y($c))}]
                set d ""
                if {$j < $count - 1} {
                    set d [lindex $order $j+1]
                    set before [expr {$before + abs($x($c) - $x($d)) + abs($y($c) - $y($d))}]
                    set after [expr {$after + abs($x($b) - $x($d)) + abs($y($b) - $y($d))}]
                }
                if {$after >= $before} continue
                set joins [list [part_pair $parts $a $b]]
                set new_joins [list [part_pair $parts $a $c]]
                if {$d ne ""} {
                    lappend joins [part_pair $parts $c $d]
                    lappend new_joins [part_pair $parts $b $d]
                }
                if {[lsort $joins] eq [lsort $new_joins]} {
                    set order [lreplace $order $i+1 $j {*}[lreverse [lrange $order $i+1 $j]]]
                    set b [lindex $order $i+1]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return $order
}

proc part_pair {parts a b} {
    return [lsort -integer [list [dict get $parts $a] [dict get $parts $b]]]
}

# The plan of a slice: its south channels towards the crossing side, the centre band from that side and back to
# it, then its north channels away from it. The crossing side is the side of the slice nearer a gap, through
# which the crossings route.
proc slice_plan {insts regions channels gaps} {
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set west_distance [tcl::mathfunc::min inf {*}[lmap gap $gaps {expr {abs($gap - $west)}}]]
    set east_distance [tcl::mathfunc::min inf {*}[lmap gap $gaps {expr {abs($gap - $east)}}]]
    set crossing_west [expr {$west_distance <= $east_distance}]

    set middle [expr {([[$::block getCoreArea] yMin] + [[$::block getCoreArea] yMax]) / 2}]
    set south {}
    set north {}
    foreach region [lsort -unique [lmap inst $insts {dict get $regions $inst}]] {
        if {$region eq "centre"} continue
        lassign [dict get $channels $region] left bottom
        if {$bottom < $middle} {
            lappend south [list $left $region]
        } else {
            lappend north [list $left $region]
        }
    }
    set south [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
    set north [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
    if {$crossing_west} {
        set south [lreverse $south]
    } else {
        set north [lreverse $north]
    }
    return [list $crossing_west [concat $south centre $north]]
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
    set registers $chain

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
    return $registers
}

# Each hop of a chain, from a register's Q pin to the next one's SCD pin, as its Manhattan length in um and
# the regions that it joins.
proc scan_hops {chain regions} {
    set hops {}
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        set q [[$from findITerm Q] getBBox]
        set scd [[$to findITerm SCD] getBBox]
        set length [expr {(abs(([$q xMin] + [$q xMax] - [$scd xMin] - [$scd xMax]) / 2.0)
            + abs(([$q yMin] + [$q yMax] - [$scd yMin] - [$scd yMax]) / 2.0)) / $::dbu}]
        lappend hops [list $length [$from getName] [$to getName] [dict get $regions $from] [dict get $regions $to]]
    }
    return $hops
}

# Stop on a hop over the bound, or on regions visited out of the plan's order.
proc check_chain {index chain regions plan bound} {
    set visited [list [dict get $regions [lindex $chain 0]]]
    foreach hop [scan_hops $chain $regions] {
        lassign $hop length from to from_region to_region
        if {$length > $bound} {
            error [format "scan chain %d: hop of %.1f um from %s to %s exceeds the bound of %.1f um" \
                $index $length $from $to $bound]
        }
        if {$to_region ne $from_region} {
            lappend visited $to_region
        }
    }
    if {$visited ne $plan} {
        error "scan chain $index visits $visited, not its plan $plan"
    }
}

# Legalize before stitching, so that the scan order, its plan and its bound hold on the places that the later
# stages keep.
detailed_placement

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

# the region of each register, a delay line's channel or the centre band
set channels [channel_boxes]
set regions [dict create]
foreach inst [concat $core_registers $port_registers] {
    lassign [$inst getLocation] x y
    dict set regions $inst [clock_region $channels $x $y]
}

# the gaps between the columns, where the nets between a channel and the centre band pass
set columns [lsort -integer -index 0 -unique [lmap box [dict values $channels] {list [lindex $box 0] [lindex $box 2]}]]
set gaps {}
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    lappend gaps [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
}

# The bound on a hop, from the floorplan as the physical plan derives it: a crossing climbs the channel, the macro
# and its halo row, and moves sideways by at most half a slice.
set channel_height [tcl::mathfunc::max {*}[lmap box [dict values $channels] {expr {[lindex $box 3] - [lindex $box 1]}}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_height [[$inst getMaster] getHeight]
        break
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set climb [expr {$channel_height + $macro_height + $row_height}]
set slice_width [expr {([[$block getCoreArea] xMax] - [[$block getCoreArea] xMin]) / $core_chains}]
set scan_hop_bound [expr {($climb + $slice_width / 2) / double($dbu)}]

# Row bands of about 30 um in the centre band, an odd number, so that every band but the top one ends on the
# crossing side. The top band follows the north channels, since a chain may not end on a capture register, and
# the part of a channel in some slices holds nothing else.
set band_height [expr {30 * $dbu}]
set chains {}
set plans {}
for {set index 0} {$index < $core_chains} {incr index} {
    set slice [lrange $core_registers [expr {$index * $count / $core_chains}] [expr {($index + 1) * $count / $core_chains - 1}]]
    lassign [slice_plan $slice $regions $channels $gaps] crossing_west plan
    set centre [lsearch -exact $plan centre]
    set order {}
    set top_band {}
    set parts [dict create]
    foreach region $plan {
        set members [lmap inst $slice {expr {[dict get $regions $inst] eq $region ? $inst : [continue]}}]
        if {$region eq "centre"} {
            set ys [lmap inst $members {lindex [$inst getLocation] 1}]
            set span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set bands [expr {max(3, 2 * int($span / (2.0 * $band_height)) + 1)}]
            set centre_order [serpentine $members $bands $crossing_west]
            if {$centre < [llength $plan] - 1} {
                set bottom [tcl::mathfunc::min {*}$ys]
                set top_band [lmap inst $centre_order {
                    expr {([lindex [$inst getLocation] 1] - $bottom) * $bands / ($span + 1) == $bands - 1 ? $inst : [continue]}
                }]
                set centre_order [lmap inst $centre_order {expr {$inst in $top_band ? [continue] : $inst}}]
            }
            lappend order {*}$centre_order
        } elseif {[lsearch -exact $plan $region] < $centre} {
            lappend order {*}[serpentine $members 1 [expr {!$crossing_west}]]
        } else {
            lappend order {*}[serpentine $members 2 $crossing_west]
        }
        foreach inst $members {
            dict set parts $inst [lsearch -exact $plan $region]
        }
    }
    if {[llength $top_band]} {
        lappend order {*}$top_band
        foreach inst $top_band {
            dict set parts $inst [llength $plan]
        }
        lappend plan centre
    }
    lappend chains $index clk [scan_chain [shorten_order $order $parts 300] $index]
    dict set plans $index $plan
}
# The register port's chain takes the plan of a slice over the regions that its registers occupy, since the
# placer may put one of them into a channel beside the centre band.
lassign [slice_plan $port_registers $regions $channels $gaps] crossing_west plan
set centre [lsearch -exact $plan centre]
set order {}
set parts [dict create]
foreach region $plan {
    set members [lmap inst $port_registers {expr {[dict get $regions $inst] eq $region ? $inst : [continue]}}]
    if {$region eq "centre"} {
        lappend order {*}[serpentine $members 2 $crossing_west]
    } elseif {[lsearch -exact $plan $region] < $centre} {
        lappend order {*}[serpentine $members 1 [expr {!$crossing_west}]]
    } else {
        lappend order {*}[serpentine $members 2 $crossing_west]
    }
    foreach inst $members {
        dict set parts $inst [lsearch -exact $plan $region]
    }
}
lappend chains 7 reg_clk [scan_chain [shorten_order $order $parts 300] 7]
dict set plans 7 $plan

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

# Scan chains on the final places, held to the bound and the plan. The check stands after the macro checks, so
# that a broken floorplan stops there first.
set report [open $out_dir/scan.txt w]
puts $report [format "hop bound %.1f um" $scan_hop_bound]
foreach {index clock chain} $chains {
    check_chain $index $chain $regions [dict get $plans $index] $scan_hop_bound
    set lengths [lmap hop [scan_hops $chain $regions] {lindex $hop 0}]
    puts $report [format "chain %d %s %d registers, wire %.0f um, longest hop %.1f um, regions %s" $index $clock \
        [llength $chain] [tcl::mathop::+ {*}$lengths] [tcl::mathfunc::max {*}$lengths] [dict get $plans $index]]
}
close $report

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
