proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc late_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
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

proc region {x y} {
    return [clock_region $::channels $x $y]
}

# The point of the centre band at the mouth of the gap beside a channel's open end nearest x (dbu). An outer
# column's channel is open only towards the core.
proc channel_mouth {delay_line x} {
    lassign [dict get $::channels $delay_line] left bottom right top
    set core [$::block getCoreArea]
    set mouth_x {}
    foreach {end open} [list [expr {$left - 20 * $::dbu}] [expr {$left > [$core xMin]}] \
            [expr {$right + 20 * $::dbu}] [expr {$right < [$core xMax]}]] {
        if {$open && ($mouth_x eq "" || abs($end - $x) < abs($mouth_x - $x))} {
            set mouth_x $end
        }
    }
    return [list $mouth_x [expr {$bottom > $::centre_line ? $::north_bottom : $::south_top}]]
}

proc loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# the register clock pins below a net of the tree, through its buffers, delay cells and clock gates
proc registers_below {net} {
    set found {}
    foreach iterm [loads $net] {
        if {[dict exists $::register_clock_pins $iterm]} {
            lappend found $iterm
            continue
        }
        set cell [$iterm getInst]
        if {![regexp {^sg13g2_((buf|inv)_[0-9]+|dlygate4sd[0-9]_1|slgcp_1)$} [[$cell getMaster] getName]]
            || [[$iterm getMTerm] getName] ni {A CLK}} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[registers_below [$output getNet]]
            }
        }
    }
    return $found
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# trunk nets of both clocks, given the trunk rule
proc assign_trunk_rule {} {
    set trunk {}
    set pending [lmap port {clk reg_clk} {[$::block findBTerm $port] getNet}]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set next {}
        set leaf 0
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1|slgcp_1)$} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            } else {
                set leaf 1
            }
        }
        if {!$leaf && [llength $next]} {
            lappend trunk $net
            if {[$net getNonDefaultRule] eq "NULL"} {
                assign_ndr -ndr clock_trunk -net [$net getName]
            }
        }
        lappend pending {*}$next
    }
    return $trunk
}

# Wire models of the trunk nets at double width and of the clock ports' nets, in kohm and pF a micron by
# corner. Release 2.0's final extraction gave the trunk nets 1.25 ohm/um, against the 2.0 of the single clock
# wire model that fits the leaf nets, and the port nets 0.79 ohm/um at 1.28 times the model's capacitance.
# The trunk's capacitance is 1.10 times the leaf model's: the length-weighted mean of its nets is 1.05, but
# the slew-bound sg13g2_buf_2 stages drive the nets of 250 to 400 um at 1.12 to 1.33, and 1.10 put each
# region's estimated arrival within 42 ps of the extraction at both corners on release 2.0's tree.
set trunk_wire {slow {1.25E-03 1.478E-04} fast {1.25E-03 1.162E-04}}
set port_wire {slow {0.79E-03 1.72E-04} fast {0.79E-03 1.351E-04}}

# the wire model of a net of the tree: port, trunk or leaf
proc wire_kind {net} {
    foreach port [$net getBTerms] {
        if {[$port getName] in {clk reg_clk}} {
            return port
        }
    }
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        return trunk
    }
    return leaf
}

proc estimate_net {net} {
    set kind [wire_kind $net]
    set_clock_wire [set ::${kind}_wire]
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    set_clock_wire $::leaf_wire
}

# The placement estimate of every net, with the trunk and port nets estimated again on their own models.
proc estimate_tree_parasitics {} {
    estimate_parasitics -placement
    foreach net [$::block getNets] {
        if {[wire_kind $net] ne "leaf"} {
            estimate_net $net
        }
    }
}

# worst load slew of a buffer at the given size
proc output_slew {inst master} {
    replace_cell [$inst getName] $master
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        estimate_net [$iterm getNet]
    }
    foreach load [loads [[$inst findITerm X] getNet]] {
        set worst [expr {max($worst, [get_property [sta_pin $load] slew_max])}]
    }
    return $worst
}

# one size step towards a target arrival
proc move_size {inst level arrival target} {
    set masters [dict get $::sizes $level]
    set size [lsearch -exact $masters [[$inst getMaster] getName]]
    if {$arrival > $target + 0.03 && $size < [llength $masters] - 1} {
        output_slew $inst [lindex $masters $size+1]
    } elseif {$arrival < $target - 0.03 && $size > 0} {
        if {[output_slew $inst [lindex $masters $size-1]] > [dict get $::slew_targets $level]} {
            output_slew $inst [lindex $masters $size]
        }
    }
}

# The net that feeds the buffer, delay cell or inverter driving a net, or NULL at a clock gate or port.
proc tree_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_((buf|inv)_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# earliest, mean and latest lateness against the plan, centre band and channels apart, in the log
proc plan_status {label} {
    set values [dict create]
    dict for {pin arrival} $::planned {
        dict lappend values [expr {[dict get $::offsets $pin] > 0 ? "channels" : "centre"}] \
            [expr {[late_arrival $pin] - $arrival}]
    }
    dict for {region list} $values {
        puts [format "lateness %s, %s: %.3f %.3f %.3f ns" $label $region [tcl::mathfunc::min {*}$list] [mean $list] \
            [tcl::mathfunc::max {*}$list]]
    }
}
