source flow/kit.tcl
source flow/timing.tcl
set out_dir $::env(OUT_DIR)
read_db $::env(INPUT)
prepare_timing

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A clock buffer of the given cell at x, y (dbu) on the net feed, driving the given load pins on a new net.
proc add_clock_buffer {master feed loads inst_name net_name x y} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $inst_name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $buffer
}

# The macros' clock pins leave the net before the tree is built, so that the tree builder does not balance
# them with the registers. They return after it, higher in their clock's tree.
set macro_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set pairs [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set delay_line [regsub {\.u_ram_(low|high)\.u_macro$} [$inst getName] {}]
    dict lappend pairs $delay_line $inst
    foreach pin $macro_clock_pins {
        [$inst findITerm $pin] disconnect
    }
}

# clock tree
# The kit's fanout limit of 8 binds the tree too, so clusters hold at most 8 sinks.
set cluster_size 8
set buffer_distance 100
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cluster_size \
    -distance_between_buffers $buffer_distance -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -apply_ndr none -repair_clock_nets

# The tree builder puts a buffer at a point of its tree, which can lie across a macro from the registers it
# drives, and the net then detours through a gap. Each buffer that drives registers moves to the centre of
# its loads before legalization.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
    set xs {}
    set ys {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
            incr registers
        }
        lassign [$load getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {$registers} {
        [$driver getInst] setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    }
}

# The tree builder can give a small tree's root more than the fanout limit (16 on reg_clk). Such a net's
# loads are split, west to east, among new buffers of 8 loads each, all one level deeper.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
        }
    }
    if {[llength $loads] <= $cluster_size} continue
    set loads [lmap entry [lsort -integer -index 0 $loads] {lindex $entry 1}]
    set groups [expr {([llength $loads] + $cluster_size - 1) / $cluster_size}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * [llength $loads] / $groups}] \
            [expr {($group + 1) * [llength $loads] / $groups - 1}]]
        set xs [lmap iterm $members {lindex [[$iterm getInst] getLocation] 0}]
        set ys [lmap iterm $members {lindex [[$iterm getInst] getLocation] 1}]
        set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        add_clock_buffer sg13g2_buf_8 $net $members [$net getName]_buffer_$group [$net getName]_$group {*}$location
    }
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The net that feeds the buffer or inverter driving a net, or NULL at a clock gate or port.
proc tree_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The clock port above a net of the tree, through buffers and clock gates.
proc clock_port {net} {
    while {$net ne "NULL"} {
        set parent [tree_parent $net]
        if {$parent ne "NULL"} {
            set net $parent
            continue
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} break
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return ""
}

proc late_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc early_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_min_rise]
}


# The clock pins of a delay line's registers in the channel between its two macros.
proc channel_clock_pins {delay_line macros} {
    set bottom inf
    set top -inf
    set left inf
    set right -inf
    foreach macro $macros {
        set box [$macro getBBox]
        set bottom [expr {min($bottom, [$box yMax])}]
        set top [expr {max($top, [$box yMin])}]
        set left [expr {min($left, [$box xMin])}]
        set right [expr {max($right, [$box xMax])}]
    }
    set pins {}
    foreach inst [$::block getInsts] {
        if {[string first "$delay_line." [$inst getName]] != 0} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        lassign [$inst getLocation] x y
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            lappend pins $clock
        }
    }
    if {![llength $pins]} {
        error "no register of $delay_line lies in its channel"
    }
    return $pins
}

# macro clock drivers
# Each pair's eight clock pins hang on a buffer of their own, fed from the deepest net of their clock's tree
# from which they lead the channel's registers by at least 1 ns at the slow corner. That lead meets the macros' input hold without delay cells and gives the read path the same
# time. A keyer's gated tree is too shallow for it, so a keyer's pair hangs on a copy of its clock gate, fed
# from the ungated tree above the gate.
set macro_lead 1.0

# A repeater beside the cell that drives the feed, behind a copy of the clock gate where one is given, carries
# the clock to a buffer beside the pins. The tree then sees only one more pin, and the pins get a sharp edge,
# since the macros' hold time grows with their clock's slew.
proc drive_macros {name feed gate pins} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} {
        set driver [lindex [$feed getITerms] 0]
    }
    lassign [[$driver getInst] getLocation] x y
    set added {}
    if {$gate ne "NULL"} {
        set copy [odb::dbInst_create $::block [$gate getMaster] ${name}_gate]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        foreach pin {GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm CLK] connect $feed
        set gated [odb::dbNet_create $::block ${name}_gated]
        $gated setSigType CLOCK
        [$copy findITerm GCLK] connect $gated
        set feed $gated
        lappend added $copy
    }
    set repeater [add_clock_buffer sg13g2_buf_16 $feed {} ${name}_repeater ${name}_trunk $x $y]
    lappend added $repeater
    set xs [lmap pin $pins {expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}}]
    set ys [lmap pin $pins {expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}}]
    lappend added [add_clock_buffer sg13g2_buf_8 [[$repeater findITerm X] getNet] $pins ${name}_buffer $name \
        [mean $xs] [mean $ys]]
    return $added
}

proc remove_drive {added} {
    foreach inst [lreverse $added] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                foreach load [$net getITerms] {
                    $load disconnect
                }
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}

set macro_drivers [dict create]
dict for {delay_line macros} $pairs {
    set registers [channel_clock_pins $delay_line $macros]
    set register_arrival [mean [lmap pin $registers {late_arrival $pin}]]
    set pins {}
    foreach macro $macros {
        foreach pin $macro_clock_pins {
            lappend pins [$macro findITerm $pin]
        }
    }

    # the register nearest the pins
    set xs [lmap pin $pins {expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}}]
    set ys [lmap pin $pins {expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}}]
    set x [mean $xs]
    set y [mean $ys]
    set nearest [lindex $registers 0]
    set best inf
    foreach pin $registers {
        lassign [[$pin getInst] getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $pin
        }
    }

    # its path up the tree, through the clock gate to the port, each net with the gate below it
    set path {}
    set gate NULL
    set net [tree_parent [$nearest getNet]]
    while {$net ne "NULL"} {
        lappend path $net $gate
        set parent [tree_parent $net]
        set driver [$net getFirstOutput]
        if {$parent eq "NULL" && $driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            set gate [$driver getInst]
            set parent [[$gate findITerm CLK] getNet]
        }
        set net $parent
    }

    # the deepest feed that gives the lead
    set added {}
    foreach {feed gate} $path {
        set loads {}
        foreach iterm [$feed getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] >= $cluster_size} continue
        if {$register_arrival - [late_arrival [lindex $loads 0]] < $macro_lead} continue
        remove_drive $added
        set added [drive_macros ${delay_line}.macro_clock $feed $gate $pins]
        estimate_parasitics -placement
        if {$register_arrival - [late_arrival [lindex $pins 0]] >= $macro_lead} break
    }
    if {![llength $added]} {
        error "no net of the tree leads the registers of $delay_line by $macro_lead ns"
    }
    dict set macro_drivers $delay_line [list [$feed getName] $registers]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Trunk nets, from the root to the level above the leaf buffers, feed only buffers and clock gates. They
# take double width at the default spacing. Double spacing as well overflowed the channels' tracks, and the
# global router then took the rule off delay lines' trunk nets. The clock ports' own nets keep the default rule, since their pins stand one
# track from their neighbours. The tree builder balances some trunk nets with inverters whose outputs are
# left open, and such a dummy load does not make a net a leaf net.
set clock_ports [lmap port {clk reg_clk} {[$block findBTerm $port] getNet}]
set trunk {}
set pending $clock_ports
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set next {}
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^sg13g2_(buf_[0-9]+|slgcp_1)$} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        } elseif {![regexp {^sg13g2_inv_[0-9]+$} [$master getName]] ||
                [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
            set leaf 1
        }
    }
    if {!$leaf && [llength $next] && ![llength [$net getBTerms]]} {
        lappend trunk $net
    }
    lappend pending {*}$next
}
create_ndr -name clock_trunk -width *2
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Port budgets count from the registers' mean clock arrival, which the constraints find once the tree exists.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design_with_test_pins

# timing repair, setup first, then hold at the fast corner with a small margin
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out_dir/cts.odb

# macro clock lead, late arrivals at the slow corner and early ones at the fast corner
set report [open $out_dir/macro_clock.txt w]
puts $report [format "%-24s %-44s %8s %8s %10s %10s" "delay line" "fed from" "lead slow" "lead fast" "hold slow" "hold fast"]
dict for {delay_line entry} $macro_drivers {
    lassign $entry feed registers
    set macro [lindex [dict get $pairs $delay_line] 0]
    set pin [$macro findITerm A_CLK]
    set lead_slow [expr {[mean [lmap register $registers {late_arrival $register}]] - [late_arrival $pin]}]
    set lead_fast [expr {[mean [lmap register $registers {early_arrival $register}]] - [early_arrival $pin]}]
    set inputs {}
    foreach macro [dict get $pairs $delay_line] {
        foreach iterm [$macro getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend inputs [sta_pin $iterm]
            }
        }
    }
    set holds {}
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay min -to $inputs -corner $corner] 0]
        lappend holds [expr {$path eq "" ? "none" : [format %.3f [sta::time_sta_ui [$path slack]]]}]
    }
    puts $report [format "%-24s %-44s %8.3f %8.3f %10s %10s" $delay_line $feed \
        $lead_slow $lead_fast {*}$holds]
}
close $report

# clock arrival at the registers, by clock gate
proc clock_group {net} {
    while {[tree_parent $net] ne "NULL"} {
        set net [tree_parent $net]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getName]
    }
    return "[[lindex [$net getBTerms] 0] getName] ungated"
}
set late [dict create]
set early [dict create]
foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq $sram} continue
    set iterm [sta::sta_to_db_pin $pin]
    foreach key [list [clock_port [$iterm getNet]] [clock_group [$iterm getNet]]] {
        dict lappend late $key [late_arrival $iterm]
        dict lappend early $key [early_arrival $iterm]
    }
}
set report [open $out_dir/clock_tree.txt w]
puts $report [format "%-48s %9s %26s %26s" "clock or gate" registers "slow min, mean, max (ns)" "fast min, mean, max (ns)"]
foreach key [lsort [dict keys $late]] {
    set slow [dict get $late $key]
    set fast [dict get $early $key]
    puts $report [format "%-48s %9d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $key [llength $slow] \
        [tcl::mathfunc::min {*}$slow] [mean $slow] [tcl::mathfunc::max {*}$slow] \
        [tcl::mathfunc::min {*}$fast] [mean $fast] [tcl::mathfunc::max {*}$fast]]
}
puts $report "[llength $trunk] trunk nets at double width"
close $report

report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 3 > $out_dir/hold.txt
timing_summary $out_dir/summary.txt
