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

proc lateness {pins} {
    set values [lmap pin $pins {expr {[late_arrival $pin] - [dict get $::planned $pin]}}]
    return [list [mean $values] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]]
}

proc estimate_nets {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            estimate_net [$iterm getNet]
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

# the clock input and output of a cell of the tree, a buffer or a copy of a clock gate
proc cell_input {inst} {
    set pin [$inst findITerm A]
    return [expr {$pin ne "NULL" ? $pin : [$inst findITerm CLK]}]
}

proc cell_output {inst} {
    set pin [$inst findITerm X]
    return [expr {$pin ne "NULL" ? $pin : [$inst findITerm GCLK]}]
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
    # A subtree whose earliest register lies within 0.03 ns of the early tolerance also takes the largest delay
    # that leaves its latest register 0.03 ns inside the late one, since legalization and timing repair move
    # single registers by that much either way.
    while 1 {
        lassign [lateness $below] early late earliest
        set room [expr {$arrival_tolerance - 0.03 - $late}]
        set wanted [expr {min(-$early, $room)}]
        set master ""
        foreach {candidate delay} $delay_masters {
            if {$delay <= $wanted + 0.06 || ($earliest < 0.03 - $arrival_tolerance && $delay <= $room)} {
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
estimate_tree_parasitics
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
