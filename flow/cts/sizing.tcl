# Trunk nets, from the root to the level above the leaf buffers, feed only buffers and clock gates. They
# take double width at the default spacing. Double spacing as well overflowed the channels' tracks, and the
# global router then took the rule off delay lines' trunk nets. The clock ports' own nets take it too, from
# the pin to the root buffers, and the router draws them at the default width only inside the pin's taper.
# The estimates of placement parasitics read the rule, so the tree's buffers are sized for the double-width
# wire.
create_ndr -name clock_trunk -width *2
assign_trunk_rule
set_propagated_clock [all_clocks]
estimate_tree_parasitics

# buffer sizes
# Each buffer takes the smallest size whose output slew at the slow corner stays within the target, leaves
# first, so that each level sees the input pins of the level below. Leaf nets keep the registers' clock pins
# within the sign-off limit of 150 ps at the typical corner.
set slew_targets {leaf 0.18 branch 0.25 group 0.2 trunk 0.2 root 0.2}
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
estimate_tree_parasitics
