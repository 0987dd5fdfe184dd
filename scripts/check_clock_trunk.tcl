set input [expr {[info exists ::env(INPUT)] ? $::env(INPUT) : "build/final/final.odb"}]
set clocks {clk reg_clk}

proc fail {reason} {
    puts "CLOCK TRUNK FAIL $reason ($::input)"
    exit 1
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# clock gates and their clock and gated pins, from the library's own attributes
proc clock_gate_pins {path} {
    set gates [dict create]
    set file [open $path]
    set cell ""
    set pin ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {clock_gate_clock_pin\s*:\s*"?true} $line]} {
            dict set gates $cell clock $pin
        } elseif {[regexp {clock_gate_out_pin\s*:\s*"?true} $line]} {
            dict set gates $cell out $pin
        }
    }
    close $file
    return $gates
}

# A load pin as a clock tree cell's input, with the net that the cell drives (empty for an unconnected output,
# such as a dummy load of the tree builder), or as any other load.
proc tree_load {iterm} {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $::repeaters $name]} {
        set lib_cell [get_lib_cells -quiet */$name]
        dict set ::repeaters $name [expr {$lib_cell ne "" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}]
    }
    set output NULL
    if {[dict get $::repeaters $name]} {
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
                set output $other
            }
        }
    } elseif {[dict exists $::gates $name clock] && [dict get $::gates $name clock] eq $pin} {
        set output [$inst findITerm [dict get $::gates $name out]]
    } else {
        return [list 0 ""]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return [list 1 ""]
    }
    return [list 1 [$output getNet]]
}

# The clock port's own net and the nets below it, through buffers, inverters and clock gates, whose loads are
# all such cells. Inverters count as tree cells because the tree builder hangs inverters with an open output
# beside leaf buffers as dummy loads, and their net is still above the leaves. An antenna diode is no load
# here, since the flow puts one beside the block's inputs and the router's repair may put one on any net.
proc trunk_nets {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return -code error "no clock port $port"
    }
    set port_net [$bterm getNet]
    set seen [dict create $port_net 1]
    set pending [list $port_net]
    set trunk {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set loads 0
        set other_loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
            incr loads
            lassign [tree_load $iterm] tree_cell below
            if {!$tree_cell} {
                incr other_loads
            } elseif {$below ne "" && ![dict exists $seen $below]} {
                dict set seen $below 1
                lappend pending $below
            }
        }
        foreach other [$net getBTerms] {
            if {$other ne $bterm} {
                incr other_loads
            }
        }
        if {$loads && !$other_loads} {
            lappend trunk $net
        }
    }
    return $trunk
}

# Every wire segment of a net as layer, width, length and points, in database units. Vias are left out, as are
# the router's patches, which the path iterator skips.
proc wire_segments {wire} {
    set segments {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set previous [$path cget -point]
        set x0 [$previous getX]
        set y0 [$previous getY]
        while {[$paths getNextShape $shape]} {
            set point [$shape cget -point]
            set x1 [$point getX]
            set y1 [$point getY]
            set box [$shape cget -shape]
            if {![$box isVia]} {
                set dx [expr {[$box xMax] - [$box xMin]}]
                set dy [expr {[$box yMax] - [$box yMin]}]
                if {$y0 == $y1 && $x0 != $x1} {
                    set width $dy
                } elseif {$x0 == $x1 && $y0 != $y1} {
                    set width $dx
                } else {
                    set width [expr {min($dx, $dy)}]
                }
                lappend segments [list [$shape cget -layer] $width [expr {abs($x1 - $x0) + abs($y1 - $y0)}] \
                    $x0 $y0 $x1 $y1]
            }
            set x0 $x1
            set y0 $y1
        }
    }
    odb::delete_dbWirePathShape $shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $paths
    return $segments
}

# The detailed router (TritonRoute, FlexDRWorker::routeNet_prep and splitPathSeg) draws a wire with a non-default
# rule at the default width inside a box around each pin of the net. The box is the bounding box of the pin's
# access points grown by three pitches of their layer, on that layer and, from Metal1, the layer above. Its upper
# edges are rounded up to the next line of the routing grid, and a taper runs on to one grid line beyond either
# edge, so the region reaches one grid step further on the upper side. The pin's box stands in for the box of its
# access points, which it contains, and the track pitch of each direction for a grid step. A port's pin is taken
# like a cell's.
proc taper_region {kind pin} {
    set layers {}
    if {$kind eq "port"} {
        foreach bpin [$pin getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [$box getTechLayer]
            }
        }
        set name [$pin getName]
    } else {
        foreach mpin [[$pin getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                lappend layers [$shape getTechLayer]
            }
        }
        set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
    set low 0
    set high 0
    foreach layer $layers {
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set level [$layer getRoutingLevel]
        if {!$low || $level < $low} {
            set low $level
            set pitch [$layer getPitch]
        }
        set high [expr {max($high, $level)}]
    }
    if {!$low} {
        return -code error "no routing layer in pin $name"
    }
    if {$low == 1} {
        set high 2
    }

    # Grid steps come from the preferred tracks of the region's layers. A port pin on one layer has tracks in
    # one direction only there, so the layer above gives the other.
    if {![dict exists $::grid_steps $low $high]} {
        set steps [dict create HORIZONTAL inf VERTICAL inf]
        set top [expr {$low == $high ? $high + 1 : $high}]
        for {set level $low} {$level <= $top} {incr level} {
            set layer [$::tech findRoutingLayer $level]
            set grid [$::block findTrackGrid $layer]
            if {$grid eq "NULL"} {
                return -code error "no tracks on [$layer getName]"
            }
            set direction [$layer getDirection]
            if {$direction eq "HORIZONTAL"} {
                set count [$grid getNumGridPatternsY]
                set getter getGridPatternY
            } else {
                set count [$grid getNumGridPatternsX]
                set getter getGridPatternX
            }
            for {set i 0} {$i < $count} {incr i} {
                set step [lindex [$grid $getter $i] 2]
                dict set steps $direction [expr {min([dict get $steps $direction], $step)}]
            }
        }
        if {[dict get $steps HORIZONTAL] == inf || [dict get $steps VERTICAL] == inf} {
            return -code error "no track step in both directions on routing levels $low to $top"
        }
        dict set ::grid_steps $low $high $steps
    }
    set steps [dict get $::grid_steps $low $high]
    set step_x [dict get $steps VERTICAL]
    set step_y [dict get $steps HORIZONTAL]

    set box [$pin getBBox]
    set radius [expr {3 * $pitch}]
    return [list $low $high [expr {[$box xMin] - $radius - $step_x}] [expr {[$box yMin] - $radius - $step_y}] \
        [expr {[$box xMax] + $radius + 2 * $step_x}] [expr {[$box yMax] + $radius + 2 * $step_y}]]
}

if {[catch {
    if {![file exists $input]} {
        error "no database $input"
    }
    read_db $input
    set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $liberty
    set gates [clock_gate_pins $liberty]
    if {![dict size $gates]} {
        error "no clock gate in $liberty"
    }
    set repeaters [dict create]
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "no block in $input"
    }
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set grid_steps [dict create]

    set failed_nets {}
    set summaries {}
    set layer_figures [dict create]
    set narrowest ""
    foreach clock $clocks {
        set trunk [trunk_nets $clock]
        if {$clock eq "clk" && ![llength $trunk]} {
            error "no trunk net below clk"
        }
        if {![llength $trunk]} {
            lappend summaries "$clock no trunk"
            continue
        }
        set counts [dict create length 0 segments 0 unruled 0 unrouted 0 narrow_nets 0 narrow_segments 0 \
            narrow_length 0 narrow_reach 0 taper_segments 0 taper_length 0]
        foreach net $trunk {
            set problems {}
            if {[$net getNonDefaultRule] eq "NULL"} {
                lappend problems "no non-default rule"
                dict incr counts unruled
            }
            set wire [$net getWire]
            set segments [expr {$wire eq "NULL" ? {} : [wire_segments $wire]}]
            if {$wire eq "NULL"} {
                lappend problems "not routed"
                dict incr counts unrouted
            } elseif {![llength $segments]} {
                lappend problems "no wire segment"
                dict incr counts unrouted
            }
            set pins [lmap pin [concat [$net getITerms] [$net getBTerms]] {$pin getBBox}]
            set regions [concat [lmap iterm [$net getITerms] {taper_region cell $iterm}] \
                [lmap bterm [$net getBTerms] {taper_region port $bterm}]]
            set narrow 0
            set narrow_length 0
            set reach 0
            set farthest ""
            foreach segment $segments {
                lassign $segment layer width length x0 y0 x1 y1
                set ratio [expr {double($width) / [$layer getWidth]}]
                set name [$layer getName]
                dict incr counts segments
                dict incr counts length $length
                dict update layer_figures $name figures {
                    dict incr figures segments
                    dict incr figures length $length
                    if {![dict exists $figures width] || $width < [dict get $figures width]} {
                        dict set figures width $width
                    }
                }
                if {$narrowest eq "" || $ratio < [lindex $narrowest 0]} {
                    set narrowest [list $ratio $width $name [$net getName]]
                }
                if {$width >= 2 * [$layer getWidth]} continue

                # how far a narrow segment lies from the nearest pin of its net
                set gap inf
                foreach pin $pins {
                    set dx [expr {max(0, [$pin xMin] - max($x0, $x1), min($x0, $x1) - [$pin xMax])}]
                    set dy [expr {max(0, [$pin yMin] - max($y0, $y1), min($y0, $y1) - [$pin yMax])}]
                    set gap [expr {min($gap, $dx + $dy)}]
                }

                # A taper of the router lies wholly inside the taper region of one pin of its net, on one of the
                # region's layers. The region bounds its length, which reaches about 6 um along a buffer's output
                # pin of 2.5 um. The current through it already has to pass the pin's own width, so a taper is
                # counted, not failed.
                set level [$layer getRoutingLevel]
                set tapered 0
                foreach region $regions {
                    lassign $region low high xlo ylo xhi yhi
                    if {$level >= $low && $level <= $high && min($x0, $x1) >= $xlo
                            && max($x0, $x1) <= $xhi && min($y0, $y1) >= $ylo && max($y0, $y1) <= $yhi} {
                        set tapered 1
                        break
                    }
                }
                if {$tapered} {
                    dict incr counts taper_segments
                    dict incr counts taper_length $length
                    continue
                }
                incr narrow
                incr narrow_length $length
                if {$farthest eq "" || $gap > $reach} {
                    set farthest [list $width $name $x0 $y0 $x1 $y1]
                }
                set reach [expr {max($reach, $gap)}]
            }
            if {$narrow} {
                lassign $farthest width name x0 y0 x1 y1
                lappend problems [format "%d of %d segments under twice the default width, %.1f um in all, up to\
                    %.1f um from a pin, farthest %.3f um wide on %s from (%.3f, %.3f) to (%.3f, %.3f) um" $narrow \
                    [llength $segments] [microns $narrow_length] [microns $reach] [microns $width] $name \
                    [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
                dict incr counts narrow_nets
                dict incr counts narrow_segments $narrow
                dict incr counts narrow_length $narrow_length
                dict set counts narrow_reach [expr {max([dict get $counts narrow_reach], $reach)}]
            }
            if {[llength $problems]} {
                lappend failed_nets [$net getName]
                puts "trunk net FAIL [$net getName] ($clock): [join $problems {, }]"
            }
        }
        set summary [format "%s %d nets, %.1f um in %d segments" $clock [llength $trunk] \
            [microns [dict get $counts length]] [dict get $counts segments]]
        if {[dict get $counts unruled]} {
            append summary ", [dict get $counts unruled] without a rule"
        }
        if {[dict get $counts unrouted]} {
            append summary ", [dict get $counts unrouted] unrouted"
        }
        if {[dict get $counts narrow_nets]} {
            append summary [format ", %d with %d narrow segments of %.1f um in all, up to %.1f um from a pin" \
                [dict get $counts narrow_nets] [dict get $counts narrow_segments] \
                [microns [dict get $counts narrow_length]] [microns [dict get $counts narrow_reach]]]
        }
        append summary [format ", %d pin tapers of %.1f um in all" [dict get $counts taper_segments] \
            [microns [dict get $counts taper_length]]]
        lappend summaries $summary
    }

    # figures by layer
    foreach name [lsort [dict keys $layer_figures]] {
        set figures [dict get $layer_figures $name]
        set default [[[[ord::get_db] getTech] findLayer $name] getWidth]
        puts [format "layer %-9s %7d segments %11.1f um  narrowest %.3f um, default width %.3f um" $name \
            [dict get $figures segments] [microns [dict get $figures length]] [microns [dict get $figures width]] \
            [microns $default]]
    }
} message]} {
    fail "cannot run: $message"
}

if {$narrowest eq ""} {
    set narrowest_text "no segment"
} else {
    lassign $narrowest ratio width name net
    set narrowest_text [format "narrowest %.3f um on %s (%.2f times default) in %s" [microns $width] $name $ratio $net]
}
set figures "[join $summaries {; }]; $narrowest_text"
if {[llength $failed_nets]} {
    set named [join [lrange $failed_nets 0 4] { }]
    if {[llength $failed_nets] > 5} {
        append named " and [expr {[llength $failed_nets] - 5}] more"
    }
    fail "[llength $failed_nets] trunk nets miss ($named); $figures"
}
puts "CLOCK TRUNK PASS $figures ($input)"
