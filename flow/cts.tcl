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

proc late_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc early_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_min_rise]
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

# The macros' clock pins leave the net before the tree is built, so that the tree does not balance them with
# the registers. They return after it, higher in their clock's tree.
set macro_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set pairs [dict create]
set pair_clock_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set delay_line [regsub {\.u_ram_(low|high)\.u_macro$} [$inst getName] {}]
    dict lappend pairs $delay_line $inst
    foreach pin $macro_clock_pins {
        set net [[$inst findITerm $pin] getNet]
        dict set pair_clock_nets $delay_line $net
        [$inst findITerm $pin] disconnect
    }
}

# the nets that feed the pairs' clocks, above a keyer's gate where there is one
set macro_feed_nets {}
dict for {delay_line net} $pair_clock_nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    lappend macro_feed_nets $net
}

# clock tree
# The tree is built here rather than by clock_tree_synthesis, whose H-tree halves its region at every level
# and so reaches 5,000 registers through 14 levels at a fanout of 2. Every net of this tree has at most 8
# loads, the kit's fanout limit, and every register of a clock sits at the same depth: leaf buffers of 8
# registers, branch buffers of 8 leaves, a group buffer for each part of a channel or of the centre band,
# and the trunk above them.
set fanout_limit 8

# Leaves gather registers within 120 um, branches leaves within 400 um, and a gate copy leaves within 120 um
# (half perimeter), so that leaf nets and the gate's weak output stay short where registers lie scattered.
set level_spans {leaf 120 branch 400 copy 120 group inf trunk inf}
set buffer_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# floorplan: the centre band between the macro rows, and the channel between the macros of each pair
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set south_top 0
set north_bottom inf
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $die_middle} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set centre_line [expr {($south_top + $north_bottom) / 2}]
set channels [channel_boxes]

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

# Groups of at most fanout_limit items {x y ...}, made by halving a set across its longer side so that every
# group but one is full. A group wider than span (the half perimeter of its box, dbu) is halved again.
proc split_groups {items span} {
    set size $::fanout_limit
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && ($width + $height <= $span || [llength $items] == 1)} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    if {[llength $items] <= $size} {
        set first [expr {[llength $items] / 2}]
    } else {
        set first [expr {([llength $items] + $size - 1) / $size / 2 * $size}]
    }
    return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $span] \
        [split_groups [lrange $sorted $first end] $span]]
}

# the clock input and output of a cell of the tree, a buffer or a copy of a clock gate
proc cell_input {inst} {
    set pin [$inst findITerm A]
    return [expr {$pin ne "NULL" ? $pin : [$inst findITerm CLK]}]
}

proc cell_output {inst} {
    set pin [$inst findITerm X]
    return [expr {$pin ne "NULL" ? $pin : [$inst findITerm GCLK]}]
}

# A cell of the tree at x, y (dbu), driving the load pins on a new clock net. Its input is left for the level
# above.
proc add_tree_cell {master inst_name net_name loads x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $inst_name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach iterm $loads {
        $iterm connect $net
    }
    return $inst
}

# The registers of a clock, each with the clock gates in front of it, outermost first, found from the port's
# net. A load that is not a register's clock pin must be a gate, whose output clocks registers and gates.
proc clock_sinks {net gates} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dict exists $::register_clock_pins $iterm]} {
            lappend sinks [list $iterm $gates]
            continue
        }
        set gate [$iterm getInst]
        if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
            error "clock net [$net getName] reaches [$gate getName], which is neither a register nor a clock gate"
        }
        set output [$gate findITerm GCLK]
        if {[$output getNet] eq "NULL"} {
            error "clock gate [$gate getName] drives nothing"
        }
        dict set ::gate_pins $gate [list [[$iterm getMTerm] getName] [[$output getMTerm] getName] [$output getNet]]
        lappend sinks {*}[clock_sinks [$output getNet] [concat $gates [list $gate]]]
    }
    return $sinks
}

set register_clock_pins [dict create]
set register_nets [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set register_clock_pins $iterm 1
    if {[$iterm getNet] ne "NULL"} {
        dict set register_nets $iterm [$iterm getNet]
    }
}
set gate_pins [dict create]
set gate_of [dict create]
set tree_levels [dict create]
set copies 0

# A copy of a clock gate that drives the given loads, with the gate's own enables. The gate itself serves its
# first group, moved to that group.
proc gate_copy {gate loads x y} {
    lassign [dict get $::gate_pins $gate] clock_pin output_pin output_net
    if {![dict exists $::gate_of $gate]} {
        dict set ::gate_of $gate $gate
        $gate setLocation [expr {round($x)}] [expr {round($y)}]
        foreach iterm $loads {
            $iterm connect $output_net
        }
        return $gate
    }
    set name "[$gate getName]_copy_[incr ::copies]"
    set copy [add_tree_cell [[$gate getMaster] getName] $name ${name}_clock $loads $x $y]
    foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ne $clock_pin && [$iterm getNet] ne "NULL"} {
            [$copy findITerm $pin] connect [$iterm getNet]
        }
    }
    dict set ::gate_of $copy $gate
    return $copy
}

# A chain of gate copies, innermost driving the loads and each outer one the next, all at one place. A
# register behind nested gates thus sees one gate more than one behind a single gate. Returns the outermost
# copy.
proc gate_chain {gates loads x y} {
    set cell ""
    foreach gate [lreverse $gates] {
        set cell [gate_copy $gate $loads $x $y]
        set loads [list [$cell findITerm [lindex [dict get $::gate_pins $gate] 0]]]
    }
    return $cell
}

# One level of the tree: the items of each key are split into groups, and each group gets a cell at its
# centre that drives the group's input pins. Items are {x y input key gate}.
proc tree_level {port level items} {
    set keys [dict create]
    foreach item $items {
        dict lappend keys [lindex $item 3] $item
    }
    set above {}
    dict for {key members} $keys {
        set span [dict get $::level_spans $level]
        if {$level eq "branch" && [lindex $members 0 4] ne "NULL"} {
            set span [dict get $::level_spans copy]
        }
        foreach group [split_groups $members [expr {$span * $::dbu}]] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group])}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
            set loads [lmap item $group {lindex $item 2}]
            set gate [lindex $group 0 4]
            if {$level eq "branch" && $gate ne "NULL"} {
                set cell [gate_chain $gate $loads $x $y]
                set input [$cell findITerm [lindex [dict get $::gate_pins [lindex $gate 0]] 0]]
            } else {
                set name ${port}_${level}_[incr ::cell_count($port,$level)]
                set cell [add_tree_cell [lindex $::buffer_masters end] ${name}_buffer $name $loads $x $y]
                set input [$cell findITerm A]
            }
            dict set ::tree_levels $cell $level
            lappend above [list $x $y $input [lindex $group 0 3] [expr {$level eq "leaf" ? $gate : "NULL"}]]
        }
    }
    return $above
}

proc trunk_tree {port items halvings} {
    if {$halvings} {
        set sorted [lsort -real -index 0 $items]
        set half [expr {[llength $sorted] / 2}]
        set items [list [trunk_tree $port [lrange $sorted 0 [expr {$half - 1}]] [expr {$halvings - 1}]] \
            [trunk_tree $port [lrange $sorted $half end] [expr {$halvings - 1}]]]
    }
    set x [mean [lmap item $items {lindex $item 0}]]
    set name ${port}_trunk_[incr ::cell_count($port,trunk)]
    set cell [add_tree_cell [lindex $::buffer_masters end] ${name}_buffer $name [lmap item $items {lindex $item 2}] \
        $x $::centre_line]
    dict set ::tree_levels $cell trunk
    return [list $x $::centre_line [$cell findITerm A] trunk NULL]
}

foreach port {clk reg_clk} {
    set sinks [clock_sinks [[$block findBTerm $port] getNet] {}]
    set items {}
    foreach sink $sinks {
        lassign $sink iterm gates
        foreach gate $gates {
            set clock_input [$gate findITerm [lindex [dict get $gate_pins $gate] 0]]
            if {[$clock_input getNet] ne "NULL"} {
                $clock_input disconnect
            }
        }
        set gate [expr {[llength $gates] ? $gates : "NULL"}]
        lassign [pin_location $iterm] x y
        $iterm disconnect
        set key [list [region $x $y] [join [lmap member $gates {$member getName}] /]]
        lappend items [list $x $y $iterm $key $gate]
    }

    # Leaves and branches keep to one gate and one region, groups to one region. A gated branch is driven by
    # a copy of its gate, placed among its leaves so that the gate's weak output drives a short wire, and
    # gated and free registers sit at the same depth.
    set items [tree_level $port leaf $items]

    # A clock of at most 8 leaves, none of them gated, hangs them on its root, as reg_clk does.
    if {[llength $items] > $fanout_limit || [llength [lsearch -all -exact -not -index 4 $items NULL]]} {
        set items [tree_level $port branch $items]
        set items [tree_level $port group [lmap item $items {lset item 3 [lindex $item 3 0]}]]

        # A channel's groups hang on a buffer in the centre band at the mouth of the gap beside the channel,
        # which carries the wire through the gap. The channel's registers are then a buffer later than the
        # centre band's, which adds to the macros' lead over them.
        set channel_groups [dict create]
        set centre_groups {}
        foreach item $items {
            if {[lindex $item 3] eq "centre"} {
                lappend centre_groups [lset item 3 trunk]
            } else {
                dict lappend channel_groups [lindex $item 3] $item
            }
        }
        set items $centre_groups
        dict for {delay_line members} $channel_groups {
            lassign [channel_mouth $delay_line [mean [lmap item $members {lindex $item 0}]]] x y
            set name ${port}_channel_[incr ::cell_count($port,channel)]
            set cell [add_tree_cell [lindex $buffer_masters end] ${name}_buffer $name \
                [lmap item $members {lindex $item 2}] $x $y]
            dict set tree_levels $cell group
            lappend items [list $x $y [$cell findITerm A] trunk NULL]
        }

        # A clock whose registers spread over more than half the core gets a trunk along the centre line:
        # an H-tree that halves its groups west and east at each level, so that every group sees the same
        # number of trunk buffers and about the same wire. It halves once more than the fanout limit needs,
        # so that a trunk buffer drives at most four groups. The registers then sit a trunk buffer later,
        # which the macros' lead over their channels needs. Any other clock is gathered like its groups.
        set sink_xs [lmap sink $sinks {lindex [pin_location [lindex $sink 0]] 0}]
        if {[tcl::mathfunc::max {*}$sink_xs] - [tcl::mathfunc::min {*}$sink_xs] > [[$block getCoreArea] dx] / 2} {
            set halvings [expr {max(0, int(ceil(log(double([llength $items]) / $fanout_limit) / log(2)))) + 1}]
            set items [list [trunk_tree $port $items $halvings]]
        }
        while {[llength $items] > $fanout_limit} {
            set items [tree_level $port trunk $items]
        }
    }

    # the root buffer, at the port's end of the centre band
    set bterm [$block findBTerm $port]
    lassign [$bterm getFirstPinLocation] found port_x port_y
    set root_y [expr {$port_y < $die_middle ? $south_top : $north_bottom}]
    set root [add_tree_cell [lindex $buffer_masters end] ${port}_root_buffer ${port}_root \
        [lmap item $items {lindex $item 2}] $port_x $root_y]
    dict set tree_levels $root root

    # The macros of this clock get a root of their own beside the register tree's, which their drivers may
    # take for the earliest feed.
    if {[$bterm getNet] in $macro_feed_nets} {
        set macro_root [add_tree_cell sg13g2_buf_16 ${port}_macro_root_buffer ${port}_macro_root {} $port_x $root_y]
        [$macro_root findITerm A] connect [$bterm getNet]
    }
    [$root findITerm A] connect [$bterm getNet]
}

# Trunk nets, from the root to the level above the leaf buffers, feed only buffers and clock gates. They
# take double width at the default spacing. Double spacing as well overflowed the channels' tracks, and the
# global router then took the rule off delay lines' trunk nets. The clock ports' own nets keep the default
# rule, since their pins stand one track from their neighbours. The estimates of placement parasitics read the
# rule, so the tree's buffers are sized for the double-width wire.
create_ndr -name clock_trunk -width *2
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
        if {!$leaf && [llength $next] && ![llength [$net getBTerms]]} {
            lappend trunk $net
            if {[$net getNonDefaultRule] eq "NULL"} {
                assign_ndr -ndr clock_trunk -net [$net getName]
            }
        }
        lappend pending {*}$next
    }
    return $trunk
}
assign_trunk_rule
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# buffer sizes
# Each buffer takes the smallest size whose output slew at the slow corner stays within the target, leaves
# first, so that each level sees the input pins of the level below. Leaf nets keep the registers' clock pins
# within the sign-off limit of 150 ps at the typical corner.
set slew_targets {leaf 0.18 branch 0.25 group 0.2 trunk 0.2 root 0.2}
proc output_slew {inst master} {
    replace_cell [$inst getName] $master
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        est::estimate_parasitic_net [sta::find_net [[$iterm getNet] getName]]
    }
    foreach load [loads [[$inst findITerm X] getNet]] {
        set worst [expr {max($worst, [get_property [sta_pin $load] slew_max])}]
    }
    return $worst
}
foreach level {leaf branch group trunk root} {
    dict for {inst cell_level} $tree_levels {
        if {$cell_level ne $level || [[$inst getMaster] getName] ni $buffer_masters} continue
        foreach master $buffer_masters {
            if {[output_slew $inst $master] <= [dict get $slew_targets $level]} break
        }
    }
}

# skew
# Each buffer below the root then moves a size at a time towards the mean slow-corner arrival of the
# registers that sit as deep as its own, the trunk first and the leaves last, a smaller size only within its
# slew target. This evens out what the spread of loads and wires leaves. A gate copy has one size, so the
# buffers around it make up for it. Leaves stop at buf_4, since a larger leaf loads its gate copy or branch
# buffer enough to undo its own gain.
set sizes {trunk {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    group {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    branch {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    leaf {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}}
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
set tuned [dict create]
set register_depth [dict create]
dict for {inst level} $tree_levels {
    if {![dict exists $sizes $level] || [[$inst getMaster] getName] ni [dict get $sizes $level]} continue
    set depth 0
    set net [[$inst findITerm A] getNet]
    while {![llength [$net getBTerms]]} {
        incr depth
        set driver [[$net getFirstOutput] getInst]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm [lindex [dict get $gate_pins [dict get $gate_of $driver]] 0]]
        }
        set net [$input getNet]
    }
    set port [[lindex [$net getBTerms] 0] getName]
    set below [registers_below [[$inst findITerm X] getNet]]
    dict set tuned $inst [list $level $below]
    if {$level eq "leaf"} {
        foreach pin $below {
            dict set register_depth $pin "$port [expr {$depth + 1}]"
        }
    }
}
for {set pass 0} {$pass < 2} {incr pass} {
    set arrivals [dict create]
    dict for {pin depth} $register_depth {
        dict lappend arrivals $depth [late_arrival $pin]
    }
    set targets [dict map {depth values} $arrivals {mean $values}]
    foreach level {trunk group branch leaf} {
        dict for {inst entry} $tuned {
            lassign $entry cell_level below
            if {$cell_level ne $level} continue
            set target [mean [lmap pin $below {dict get $targets [dict get $register_depth $pin]}]]
            move_size $inst $level [mean [lmap pin $below {late_arrival $pin}]] $target
        }
    }
}

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
# from which they lead the channel's registers by at least 1 ns at the slow corner. That lead meets the
# macros' input hold without delay cells and gives the read path the same time. A keyer's pair hangs on a copy
# of its clock gate, fed from the ungated tree above the gate, and a far pair may take the macro root. The
# choice keeps 50 ps in hand for legalization and for the drivers that later pairs add to a shared feed.
set macro_lead 1.0
set lead_margin 0.05

# A repeater beside the cell that drives the feed, behind a copy of the clock gate where one is given, carries
# the clock to a buffer beside the pins. The tree then sees only one more pin, and the pins get a sharp edge,
# since the macros' hold time grows with their clock's slew.
proc drive_macros {name delay_line feed gate pins} {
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

    # A far channel gets a second repeater in the centre band at the mouth of the gap beside the channel, so
    # that no stretch of the wire is much over a millimetre.
    set trunk [[$repeater findITerm X] getNet]
    if {abs([mean $xs] - $x) + abs([mean $ys] - $y) > 1200 * $::dbu} {
        set mouth [add_clock_buffer sg13g2_buf_16 $trunk {} ${name}_mouth_repeater ${name}_channel \
            {*}[channel_mouth $delay_line $x]]
        lappend added $mouth
        set trunk [[$mouth findITerm X] getNet]
    }
    lappend added [add_clock_buffer sg13g2_buf_8 $trunk $pins ${name}_buffer $name [mean $xs] [mean $ys]]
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
set macro_root_net [[$macro_root findITerm X] getNet]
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
    set nearest NULL
    set best inf
    foreach pin $registers {
        if {![dict exists $register_nets $pin] || [dict get $register_nets $pin] ne [dict get $pair_clock_nets $delay_line]} {
            continue
        }
        lassign [[$pin getInst] getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $pin
        }
    }
    # The macros take the gate of their own clock net, never an inner gate of their delay line.
    if {$nearest eq "NULL"} {
        error "no register in the channel of $delay_line shares its macros' clock net"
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
    lappend path $macro_root_net $gate

    # the deepest feed that gives the lead
    set added {}
    foreach {feed gate} $path {
        set loads {}
        foreach iterm [$feed getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] >= $fanout_limit || [llength [$feed getBTerms]]} continue
        if {$register_arrival - [late_arrival [$feed getFirstOutput]] < $macro_lead} continue
        remove_drive $added
        set added [drive_macros ${delay_line}.macro_clock $delay_line $feed $gate $pins]
        set used $feed
        assign_trunk_rule
        estimate_parasitics -placement
        if {$register_arrival - [late_arrival [lindex $pins 0]] >= $macro_lead + $lead_margin} break
    }
    if {![llength $added]} {
        error "no net of the tree leads the registers of $delay_line by $macro_lead ns"
    }
    dict set macro_drivers $delay_line [list [$used getName] $registers $pins]
}

# the macro root's size, now that it has its loads, or its removal where no pair took it
if {[llength [loads $macro_root_net]]} {
    foreach master $buffer_masters {
        if {[output_slew $macro_root $master] <= [dict get $slew_targets root]} break
    }
} else {
    odb::dbInst_destroy $macro_root
    odb::dbNet_destroy $macro_root_net
}
global_connect
detailed_placement
estimate_parasitics -placement

# planned arrivals
# Each register of clk is brought to the planned arrival of its region at the slow corner (flow/timing.tcl).
# The centre band's arrival is that of the latest leaf, less the channel offset for a channel's leaf, so that
# delay is only ever added. The cells of the tree are then visited from the root down, and one whose registers
# are all early gets a delay cell in front of its input, beside it, so that an early subtree takes one delay at
# its top rather than one at each leaf. A delay that takes the subtree's latest register past the tolerance is
# taken out again.
set delay_masters {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.37 sg13g2_dlygate4sd1_1 0.29 sg13g2_buf_1 0.15}
set offsets [dict create]
dict for {pin depth} $register_depth {
    if {[lindex $depth 0] eq "clk"} {
        dict set offsets $pin [expr {[region {*}[pin_location $pin]] eq "centre" ? 0.0 : $channel_offset}]
    }
}
# the centre band's arrival, from the latest leaf
set base 0.0
dict for {inst entry} $tuned {
    lassign $entry level below
    set below [lmap pin $below {expr {[dict exists $offsets $pin] ? $pin : [continue]}}]
    if {$level eq "leaf" && [llength $below]} {
        set base [expr {max($base, [mean [lmap pin $below {expr {[late_arrival $pin] - [dict get $offsets $pin]}}]])}]
    }
}
odb::dbDoubleProperty_create $block planned_clock_arrival $base
set planned [dict map {pin offset} $offsets {expr {$base + $offset}}]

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

proc lateness {pins} {
    set values [lmap pin $pins {expr {[late_arrival $pin] - [dict get $::planned $pin]}}]
    return [list [mean $values] [tcl::mathfunc::max {*}$values]]
}

proc estimate_nets {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            est::estimate_parasitic_net [sta::find_net [[$iterm getNet] getName]]
        }
    }
}

# size steps towards the plan
# A step that takes the subtree's latest register past the tolerance is taken back.
foreach level {trunk group branch leaf} {
    dict for {inst entry} $tuned {
        lassign $entry cell_level below
        set below [lmap pin $below {expr {[dict exists $planned $pin] ? $pin : [continue]}}]
        if {$cell_level ne $level || ![llength $below]} continue
        for {set step 0} {$step < 3} {incr step} {
            set master [[$inst getMaster] getName]
            move_size $inst $level [lindex [lateness $below] 0] 0.0
            if {[[$inst getMaster] getName] eq $master} break
            if {[lindex [lateness $below] 1] > $arrival_tolerance - 0.03} {
                output_slew $inst $master
                break
            }
        }
    }
}

# delay cells, from the root down
set order {}
dict for {inst level} $tree_levels {
    if {$level eq "root"} continue
    set depth 0
    set cell $inst
    while {[set net [[cell_input $cell] getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set cell [$driver getInst]
        incr depth
    }
    lappend order [list $depth $inst]
}
set delays 0
foreach entry [lsort -integer -index 0 $order] {
    set inst [lindex $entry 1]
    set below [lmap pin [registers_below [[cell_output $inst] getNet]] {expr {[dict exists $planned $pin] ? $pin : [continue]}}]
    if {![llength $below]} continue
    while 1 {
        lassign [lateness $below] early late
        set wanted [expr {min(-$early, $arrival_tolerance - 0.03 - $late)}]
        set master ""
        foreach {candidate delay} $delay_masters {
            if {$delay <= $wanted + 0.06} {
                set master $candidate
                break
            }
        }
        if {$master eq ""} break
        set input [cell_input $inst]
        set feed [$input getNet]
        lassign [$inst getLocation] x y
        set cell [add_clock_buffer $master $feed [list $input] clock_delay_[incr delays] clock_delay_${delays}_net $x $y]
        estimate_nets $cell
        estimate_nets [[$feed getFirstOutput] getInst]
        if {[lindex [lateness $below] 1] > $arrival_tolerance - 0.03} {
            set net [[$cell findITerm X] getNet]
            $input disconnect
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            $input connect $feed
            estimate_nets $inst
            estimate_nets [[$feed getFirstOutput] getInst]
            break
        }
        dict set tree_levels $cell delay
    }
}

puts [format "planned arrival %.3f ns in the centre band, %d delay cells" $base \
    [llength [lsearch -all [dict values $tree_levels] delay]]]
plan_status "after the plan"

detailed_placement
estimate_parasitics -placement
plan_status "after legalization"

# Each pair's lead is measured again once every driver is in place, since drivers on a shared feed move the
# registers below it.
dict for {delay_line entry} $macro_drivers {
    lassign $entry feed registers pins
    set lead [expr {[mean [lmap pin $registers {late_arrival $pin}]] - [mean [lmap pin $pins {late_arrival $pin}]]}]
    if {$lead < $macro_lead} {
        error [format "the macros of %s lead their registers by %.3f ns, fed from %s" $delay_line $lead $feed]
    }
}

# The rule goes also to the macro drivers' own trunk nets.
set trunk [assign_trunk_rule]

# Port budgets count from the registers' mean clock arrival, which the constraints find once the tree exists.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design_with_test_pins

# timing repair, setup first, then hold at the fast corner with a small margin
# The setup repair strings new buffers into chains that only add delay, nine of them 0.94 ns on a keyer's
# product path at 6.734 ns. Chains of three or more come out, and setup is repaired again by sizing alone.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -setup -setup_margin 0.05
set chained [buffer_chains $before]
puts "new buffers in chains [llength $chained]"
if {[llength $chained]} {
    remove_buffers {*}$chained
    repair_timing -setup -setup_margin 0.05 -skip_buffering
}
repair_timing -hold -hold_margin 0.05
detailed_placement

# short links in one row
# A cell of the tree and its only load that stand at one place, a chain of gate copies or a delay cell in
# front of a cell, go into one row. Across two rows their double-width net would run upright between the two
# pins' taper regions, where the router draws it at the default width.
proc rows_apart {} {
    set links {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
        set driver [$net getFirstOutput]
        set sinks [loads $net]
        if {$driver eq "NULL" || [llength $sinks] != 1} continue
        set source [$driver getInst]
        set sink [[lindex $sinks 0] getInst]
        lassign [$source getLocation] source_x source_y
        lassign [$sink getLocation] x y
        if {$y != $source_y && abs($x - $source_x) + abs($y - $source_y) <= 20 * $::dbu} {
            lappend links [list $source $sink]
        }
    }
    return $links
}

# A load goes to the free stretch of its driver's row nearest the driver, on the row's sites and in its
# orientation, within 20 um, and where that row has no room, the driver goes to the load's row.
proc move_into_row {source sink cells} {
    set row_y [[$source getBBox] yMin]
    set row ""
    foreach candidate [$::block getRows] {
        if {[lindex [$candidate getOrigin] 1] == $row_y} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        return 0
    }
    set site [[$row getSite] getWidth]
    set row_left [[$row getBBox] xMin]
    set row_right [[$row getBBox] xMax]
    set width [[$sink getMaster] getWidth]
    set centre [[$source getBBox] xMax]
    set taken [lsort -integer -index 0 [expr {[dict exists $cells $row_y] ? [dict get $cells $row_y] : {}}]]
    set best ""
    set start $row_left
    foreach interval [concat $taken [list [list $row_right $row_right]]] {
        lassign $interval left right
        set low [expr {$row_left + (($start - $row_left + $site - 1) / $site) * $site}]
        if {$low + $width <= $left} {
            set x [expr {min(max($low, $centre), $row_left + (($left - $width - $row_left) / $site) * $site)}]
            if {$best eq "" || abs($x - $centre) < abs($best - $centre)} {
                set best $x
            }
        }
        set start [expr {max($start, $right)}]
    }
    if {$best eq "" || abs($best - $centre) > 20 * $::dbu} {
        return 0
    }
    $sink setOrient [$row getOrient]
    $sink setLocation $best $row_y
    return 1
}
for {set pass 0} {$pass < 3 && [llength [set links [rows_apart]]]} {incr pass} {
    foreach link $links {
        lassign $link source sink
        lassign [$source getLocation] x y
        $sink setLocation [expr {$x + [[$source getMaster] getWidth]}] $y
    }
    detailed_placement
}
set cells [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach link [rows_apart] {
    lassign $link source sink
    if {[move_into_row $source $sink $cells] || [move_into_row $sink $source $cells]} {
        foreach inst $link {
            set box [$inst getBBox]
            dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
}
set links [rows_apart]
puts "tree links across rows [llength $links]"

check_placement -verbose
estimate_parasitics -placement
plan_status "after timing repair"

# The stage stops where a region's registers leave their planned arrival, and keeps the database beside for
# inspection.
set outside [clock_arrival_report $out_dir/clock_arrival.txt]
if {[llength $outside]} {
    write_db $out_dir/outside_plan.odb
    error "clock arrival outside the plan: [join $outside {, }]"
}

# macro clock lead, late arrivals at the slow corner and early ones at the fast corner
set short_leads {}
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
    if {$lead_slow < $::slow_macro_lead || $lead_fast < $::fast_macro_lead} {
        lappend short_leads [format "%s %.3f ns slow, %.3f ns fast" $delay_line $lead_slow $lead_fast]
    }
}
close $report
if {[llength $short_leads]} {
    write_db $out_dir/outside_plan.odb
    error "macro clock lead under the plan's: [join $short_leads {, }]"
}
write_db $out_dir/cts.odb

# clock arrival at the registers, by clock gate
proc clock_group {net} {
    while {[tree_parent $net] ne "NULL"} {
        set net [tree_parent $net]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set gate [$driver getInst]
        return [[expr {[dict exists $::gate_of $gate] ? [dict get $::gate_of $gate] : $gate}] getName]
    }
    return "[[lindex [$net getBTerms] 0] getName] ungated"
}
set late [dict create]
set early [dict create]
foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq $sram} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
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
puts $report "[llength $trunk] trunk nets at double width, [llength $links] short links across two rows"
close $report

report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 3 > $out_dir/hold.txt
timing_summary $out_dir/summary.txt
