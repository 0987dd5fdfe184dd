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
