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
        estimate_tree_parasitics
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
estimate_tree_parasitics
