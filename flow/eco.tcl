source flow/kit.tcl
source flow/timing.tcl
set out_dir $::env(OUT_DIR)
read_db $::env(INPUT)
set ::clock_tree_built 1
prepare_timing
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# What is left on the routed layout, with the parasitics that the routing stage extracted. Extraction in this
# session would drop the router's patches from the wires that the round keeps.
set route_dir [file dirname $::env(INPUT)]
foreach corner {slow fast} {
    read_spef -corner $corner $route_dir/$corner.spef
}

# violations left, counted, the electrical ones at the sign-off limits
proc violations {} {
    return [dict create setup [expr {[sta::worst_slack -max] < 0}] hold [expr {[sta::worst_slack -min] < 0}] \
        electrical [llength [electrical_violations]]]
}
set before [violations]
timing_summary $out_dir/before.txt

# Every pin of a net, with the place and cell of its instance. A net whose signature changes loses its wires.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Nets whose signature changed lose their wires, and so do the nets named. Nets left without a pin are not
# routed again.
proc unroute_changed_nets {signatures names} {
    set unrouted {}
    dict for {name pins} [net_signatures] {
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins && $name ni $names} continue
        set net [$::block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[llength $pins]} {
            lappend unrouted $name
        }
    }
    return $unrouted
}

# The resizer estimates a wire from its pins and misses the detours that the macros force on nets between
# a channel and the centre band. A signal net that the extracted parasitics still show over a slew or
# capacitance limit gets a strong buffer beside its driver, which then drives the whole wire. Nets of more
# than 8 loads, the kit's fanout limit, are left to the electrical repair.
proc buffer_long_wires {violations} {
    set nets [dict create]
    foreach violation $violations {
        lassign $violation kind pin name
        set net [$::block findNet $name]
        if {$kind ne "fanout" && [$net getSigType] eq "SIGNAL"} {
            dict set nets $name $net
        }
    }
    set buffered 0
    dict for {name net} $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] > 9} continue
        insert_buffer -buffer_cell sg13g2_buf_8 -net $name -buffer_name eco_buffer -net_name eco_net \
            -location [lmap value [[$driver getInst] getLocation] {expr {double($value) / $::dbu}}]
        incr buffered
    }
    return $buffered
}

# Only new and resized cells move, so the routing of the others stays valid. The boxes of the cells that may
# have moved are returned.
proc place_changed_cells {masters} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
                [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    return $boxes
}

# The items of a net's wire as the decoder gives them, with the junction ids of points and vias. The decoder
# gives no patch rectangle in Tcl, so patches are read from the raw entries, in order.
proc wire_items {net} {
    set wire [$net getWire]
    set rectangles {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 0x0e} {
            lappend rectangles [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $odb::dbWireDecoder_PATH {
                set layer [$decoder getLayer]
                set rule NULL
                if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                    $decoder next
                    set rule [$decoder getRule]
                }
                lappend items [list path $layer $rule]
            } $odb::dbWireDecoder_JUNCTION {
                set junction [$decoder getJunctionValue]
                set layer [$decoder getLayer]
                set rule NULL
                if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                    $decoder next
                    set rule [$decoder getRule]
                }
                if {[$decoder next] == $odb::dbWireDecoder_POINT_EXT} {
                    set point [$decoder getPoint_ext]
                    lappend items [list junction_extension $junction [lindex $point 2] $rule $layer [lrange $point 0 1]]
                } else {
                    lappend items [list junction $junction $rule $layer [$decoder getPoint]]
                }
            } $odb::dbWireDecoder_POINT {
                lappend items [list point [$decoder getPoint] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend items [list point [$decoder getPoint_ext] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_VIA {
                lappend items [list via [$decoder getVia] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend items [list tech_via [$decoder getTechVia] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_RECT {
                set rectangles [lassign $rectangles rectangle]
                lappend items [list rectangle $rectangle]
            } $odb::dbWireDecoder_ITERM {
                lappend items [list iterm [$decoder getITerm]]
            } $odb::dbWireDecoder_BTERM {
                lappend items [list bterm [$decoder getBTerm]]
            } default {
                error "wire opcode $opcode of [$net getName] is not handled"
            }
    }
    rename $decoder ""
    return $items
}

# A net's wire encoded again from its items, every path of the given type, ROUTED or FIXED. Patches, each a
# layer, a point and a box around it, are added as paths of their own.
proc encode_wire {net items type {patches {}}} {
    if {[$net getWire] eq "NULL"} {
        error "net [$net getName] has lost its wire"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    set junctions [dict create]
    foreach item $items {
        lassign $item kind first second third
        switch $kind {
            path {
                $encoder newPath $first $type {*}[expr {$second eq "NULL" ? {} : [list $second]}]
            }
            junction {
                $encoder newPath [dict get $junctions $first] $type {*}[expr {$second eq "NULL" ? {} : [list $second]}]
            }
            junction_extension {
                $encoder newPathExt [dict get $junctions $first] $second $type \
                    {*}[expr {$third eq "NULL" ? {} : [list $third]}]
            }
            point {
                dict set junctions $second [$encoder addPoint {*}$first]
            }
            via {
                dict set junctions $second [$encoder addVia $first]
            }
            tech_via {
                dict set junctions $second [$encoder addTechVia $first]
            }
            rectangle {
                $encoder addRect {*}$first
            }
            iterm {
                $encoder addITerm $first
            }
            bterm {
                $encoder addBTerm $first
            }
        }
    }
    foreach patch $patches {
        lassign $patch layer x y x0 y0 x1 y1
        $encoder newPath $layer $type
        $encoder addPoint $x $y
        $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    }
    $encoder end
    rename $encoder ""
}

# the raw entries of a wire, for comparison
proc wire_entries {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set entries {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend entries [expr {[$wire getOpcode $index] & 0x1f}] [$wire getData $index]
    }
    return $entries
}

# Every shape of a net's wire as layer, box, path point and a via flag, in database units. A via counts on its
# bottom layer.
proc wire_shapes {net} {
    set shapes {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            set point [$shape cget -point]
            set layer [$shape cget -layer]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getVia]
                }
                set layer [$via getBottomLayer]
            }
            lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$point getX] [$point getY] \
                [$box isVia]]
        }
    }
    odb::delete_dbWirePathShape $shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $paths
    return $shapes
}

# A trunk wire on Metal1 or Metal2, or a via down to them, within 1 um of a new or resized cell blocks that
# cell's pins, so such a trunk net cannot be held.
proc trunk_nets_beside {names cells} {
    set margin [expr {round(1.0 * $::dbu)}]
    set beside {}
    foreach name $names {
        foreach shape [wire_shapes [$::block findNet $name]] {
            lassign $shape layer x0 y0 x1 y1
            if {[$layer getName] ni {Metal1 Metal2}} continue
            foreach cell $cells {
                lassign $cell cell_x0 cell_y0 cell_x1 cell_y1
                if {$x0 <= $cell_x1 + $margin && $x1 >= $cell_x0 - $margin &&
                        $y0 <= $cell_y1 + $margin && $y1 >= $cell_y0 - $margin} {
                    lappend beside $name
                    break
                }
            }
            if {[lindex $beside end] eq $name} break
        }
    }
    return $beside
}

# Held trunk wires, but those named, are encoded FIXED, so that the router neither rips them up nor writes them
# again. The router reads a wire at the default width whatever its rule, so for its first read each wide
# segment also gets a patch of its true extent, and other nets keep their spacing to it.
proc hold_trunk_wires {with_patches {skip {}}} {
    dict for {name record} $::held {
        if {$name in $skip} continue
        set net [$::block findNet $name]
        set patches {}
        if {$with_patches} {
            foreach shape [dict get $record shapes] {
                lassign $shape layer x0 y0 x1 y1 x y via
                if {!$via && min($x1 - $x0, $y1 - $y0) > [$layer getWidth]} {
                    lappend patches [list $layer $x $y $x0 $y0 $x1 $y1]
                }
            }
        }
        encode_wire $net [dict get $record items] FIXED $patches
        dict set ::held $name encoded [wire_entries $net]
    }
}

# held trunk nets whose wire is gone or no longer as encoded
proc changed_held_wires {} {
    set changed {}
    dict for {name record} $::held {
        if {[wire_entries [$::block findNet $name]] ne [dict get $record encoded]} {
            lappend changed $name
        }
    }
    return $changed
}

# The router never routes again a net that it has read as FIXED, so a held trunk net is released onto its
# spare, which was made with the same rule before the router first ran. The spare takes every pin and the held
# wire goes. Around a release an incremental global route gives the spare its guides.
proc release_trunk_net {name reason} {
    set net [$::block findNet $name]
    set spare [$::block findNet [dict get $::held $name spare]]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $spare
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict unset ::held $name
    dict set ::released $name $reason
    lappend ::changed [$spare getName]
    puts "trunk net $name released onto [$spare getName]: $reason"
}

# the router's markers, each as its nets and box in database units
proc router_markers {path} {
    if {![file exists $path]} {
        error "the router wrote no report $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    set markers {}
    set names {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set names [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
        } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line \
                -> x0 y0 x1 y1]} {
            lappend markers [list $names {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}]]
            set names {}
        }
    }
    if {[llength $markers] != [regexp -all -line {^\s*violation type:} $text]} {
        error "markers of $path not read"
    }
    return $markers
}

# The held trunk net that a marker names, or else the one whose wire lies nearest it within 2 um.
proc nearest_held_net {marker} {
    lassign $marker names x0 y0 x1 y1
    foreach name $names {
        if {[dict exists $::held $name]} {
            return $name
        }
    }
    set nearest ""
    set gap [expr {round(2.0 * $::dbu)}]
    dict for {name record} $::held {
        foreach shape [dict get $record shapes] {
            lassign $shape layer shape_x0 shape_y0 shape_x1 shape_y1
            set distance [expr {max(0, $shape_x0 - $x1, $x0 - $shape_x1) + max(0, $shape_y0 - $y1, $y0 - $shape_y1)}]
            if {$distance <= $gap} {
                set nearest $name
                set gap $distance
            }
        }
    }
    return $nearest
}

# Detailed routing of every net without a wire, the held trunk wires in place, in up to four rounds. After
# each, a held trunk net that breaks an antenna rule, lies nearest a marker that the router left, or whose wire
# changed, is released, and antenna repair runs on the nets that the round routed. Held nets are marked special
# while the repair runs, so that it cannot reach them. The markers left are returned.
proc route_changed_nets {} {
    for {set round 1} {1} {incr round} {
        set drc_report $::out_dir/drc.rpt
        file delete $drc_report
        detailed_route -output_drc $drc_report -droute_end_iter 8 -verbose 1
        incr ::router_rounds

        set releases [dict create]
        foreach name [changed_held_wires] {
            dict set releases $name "wire changed in routing"
        }
        hold_trunk_wires 0 [dict keys $releases]
        suppress_message ANT 1
        suppress_message ANT 2
        foreach name [dict keys $::held] {
            if {![dict exists $releases $name] && [check_antennas -net $name]} {
                dict set releases $name "antenna rule"
            }
        }
        unsuppress_message ANT 1
        unsuppress_message ANT 2
        set markers [router_markers $drc_report]
        foreach marker $markers {
            set name [nearest_held_net $marker]
            if {$name ne "" && ![dict exists $releases $name]} {
                dict set releases $name "nearest a router marker"
            }
        }
        puts "routing round $round: [llength $markers] markers, [dict size $releases] held trunk nets to release"
        if {$round == 4} {
            if {[lsearch [dict values $releases] "wire changed*"] >= 0} {
                error "held trunk nets lost their wires in the last routing round: [dict keys $releases]"
            }
            return [llength $markers]
        }
        if {[dict size $releases]} {
            global_route -start_incremental
            dict for {name reason} $releases {
                release_trunk_net $name $reason
            }
            global_route -end_incremental
        }
        set antennas [check_antennas]
        if {![dict size $releases] && !$antennas} {
            return [llength $markers]
        }
        if {$antennas} {
            foreach name [dict keys $::held] {
                [$::block findNet $name] setSpecial
            }
            repair_antennas sg13g2_antennanp
            foreach name [dict keys $::held] {
                [$::block findNet $name] clearSpecial
            }
            set touched [changed_held_wires]
            if {[llength $touched]} {
                global_route -start_incremental
                foreach name $touched {
                    release_trunk_net $name "wire changed in antenna repair"
                }
                global_route -end_incremental
            }
        }
    }
}

set changed {}
set released [dict create]
set held [dict create]
set router_rounds 0
set markers_left 0
set trunk_checked 0
set routed_electrical {}
set buffered 0
if {[tcl::mathop::+ {*}[dict values $before]] > 0} {
    set signatures [net_signatures]
    set masters [cell_masters]
    remove_fillers
    global_route -start_incremental

    # Nets that the repair creates have no extracted wire. Without a placement estimate behind the extracted
    # parasitics, the resizer took them for wire-load models with no wire at all (EST-0027), and a buf_1 that
    # it inserted drove 474 fF once routed.
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $route_dir/$corner.spef
    }
    repair_design_with_test_pins
    incr buffered [buffer_long_wires [electrical_violations]]

    # The loads keep their net, so its extracted wire stays with the buffer that now drives it.
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $route_dir/$corner.spef
    }

    # Rerouting moves slack by a few tens of picoseconds either way, which the margins cover. Buffer removal is
    # left out, since merging the global routes of a removed buffer's two nets stopped the round with GRT-0703
    # on a layout whose routes came from the detailed router.
    repair_timing -setup -setup_margin 0.05 -skip_buffer_removal

    # The resizer strings new buffers into chains, each driving only the next, which after routing read
    # 0.11 ns a stage: 28 of them took a settings path 3 ns past its required time. Such chains of three or
    # more come out again, and setup is repaired once more by sizing alone.
    set chained [buffer_chains $masters]
    puts "new buffers in chains [llength $chained]"
    if {[llength $chained]} {
        remove_buffers {*}$chained
        repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_buffer_removal
    }
    repair_timing -hold -hold_margin 0.05
    set moved [place_changed_cells $masters]

    # The tree builder hangs dummy inverters on some trunk nets to balance them, and the tree stage took those
    # nets for leaf nets. Each clock net whose loads are only buffers, clock gates and such dummies gets the
    # trunk rule here, and is routed afresh with the others below.
    set trunk_rule [$block findNonDefaultRule clock_trunk]
    set ruled {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set tree_loads 0
        set other_loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1|slgcp_1)$} [$master getName]]} {
                incr tree_loads
            } elseif {![regexp {^sg13g2_inv_[0-9]+$} [$master getName]] ||
                    [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
                incr other_loads
            }
        }
        if {$tree_loads && !$other_loads} {
            $net setNonDefaultRule $trunk_rule
            lappend ruled [$net getName]
            puts "trunk rule added to [$net getName]"
        }
    }

    # Trunk nets stay as routed, except those beside a new or resized cell. Their antenna repair belongs to the
    # routing stage, and one that still breaks a rule is routed afresh, since a diode on a held net would cut
    # its wire.
    set trunk {}
    set current [net_signatures]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" && $name ni $ruled &&
                [dict exists $signatures $name] && [dict get $signatures $name] eq [dict get $current $name]} {
            lappend trunk $name
        }
    }
    foreach name [trunk_nets_beside $trunk $moved] {
        dict set released $name "beside a new or resized cell"
    }
    suppress_message ANT 1
    suppress_message ANT 2
    foreach name $trunk {
        if {[dict exists $released $name]} continue
        incr trunk_checked
        if {[check_antennas -net $name]} {
            dict set released $name "antenna rule on the routed stage's wire"
        }
    }
    unsuppress_message ANT 1
    unsuppress_message ANT 2
    dict for {name reason} $released {
        puts "trunk net $name routed afresh: $reason"
    }
    set trunk_antennas [llength [lsearch -all [dict values $released] antenna*]]
    puts "trunk nets checked for antenna rules before holding: $trunk_checked, $trunk_antennas in violation"

    lappend changed {*}[unroute_changed_nets $signatures [concat $ruled [dict keys $released]]]
    global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

    # The trunk nets that kept their wires are held, each with a spare net of its rule for a release.
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        dict set held $name [dict create items [wire_items $net] entries [wire_entries $net] \
            shapes [wire_shapes $net] spare ${name}_reroute]
        set spare [odb::dbNet_create $block ${name}_reroute]
        $spare setSigType CLOCK
        $spare setNonDefaultRule [$net getNonDefaultRule]
    }
    set spares [dict map {name record} $held {dict get $record spare}]
    hold_trunk_wires 1
    puts "trunk nets held: [dict size $held]"
    set markers_left [route_changed_nets]

    # Slew, capacitance and fanout on the routed layout's own extraction. Extraction in this session drops the
    # router's patches, so every wire is copied to its net's global wire first and back afterwards. The
    # extracted network is dropped after the count, since the database goes on without it.
    set copied {}
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL"} continue
        if {[$net getGlobalWire] ne "NULL"} {
            error "net [$net getName] has a global wire already"
        }
        [odb::dbWire_create $net 1] append [$net getWire]
        lappend copied $net
    }
    extract_corners $out_dir
    foreach net $copied {
        set copy [$net getGlobalWire]
        odb::dbWire_destroy [$net getWire]
        [odb::dbWire_create $net] append $copy
        odb::dbWire_destroy $copy
    }
    set routed_electrical [electrical_violations]
    $block destroyParasitics [$block getNets]
    puts "electrical violations at the sign-off limits on the routed layout: [llength $routed_electrical]"
    foreach violation $routed_electrical {
        puts "  $violation"
    }

    # A second, small repair of what the extraction shows over a limit, with no margin, and the nets that it
    # changes routed again.
    if {[llength $routed_electrical]} {
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $out_dir/$corner.spef
        }
        set signatures [net_signatures]
        set masters [cell_masters]
        global_route -start_incremental
        incr buffered [buffer_long_wires $routed_electrical]
        set test_pins [get_ports {scan_en test_mode}]
        unset_case_analysis $test_pins
        repair_design
        set_case_analysis 0 $test_pins
        set moved [place_changed_cells $masters]
        foreach name [trunk_nets_beside [dict keys $held] $moved] {
            release_trunk_net $name "beside a repair buffer"
        }
        lappend changed {*}[unroute_changed_nets $signatures {}]
        global_route -end_incremental
        set markers_left [route_changed_nets]
    }

    # Held trunk wires go back to ROUTED, each unchanged, and a released net's spare takes its name.
    dict for {name record} $held {
        set net [$block findNet $name]
        encode_wire $net [dict get $record items] ROUTED
        if {[wire_entries $net] ne [dict get $record entries]} {
            error "held trunk net $name changed in the round"
        }
    }
    dict for {name spare_name} $spares {
        set spare [$block findNet $spare_name]
        if {[dict exists $held $name]} {
            odb::dbNet_destroy $spare
        } else {
            odb::dbNet_destroy [$block findNet $name]
            $spare rename $name
        }
    }

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    check_supply_pins
    check_antennas -report_file $out_dir/antenna.rpt
}

write_db $out_dir/eco.odb

# the same figures after the round, extracted again
set reasons [dict values $released]
set trunk_figures [format "trunk nets held in place %d, released %d (%d beside new or resized cells, %d for antenna\
    rules, %d nearest router markers, %d whose wire changed)" [dict size $held] [dict size $released] \
    [llength [lsearch -all $reasons beside*]] [llength [lsearch -all $reasons antenna*]] \
    [llength [lsearch -all $reasons nearest*]] [llength [lsearch -all $reasons {wire changed*}]]]
puts $trunk_figures
set report [open $out_dir/eco.txt w]
puts $report "before: $before"
puts $report "nets rerouted: [llength [lsort -unique $changed]]"
puts $report $trunk_figures
puts $report "router rounds $router_rounds, markers left $markers_left"
set after $before
if {[llength $changed]} {
    extract_corners $out_dir
    set after [violations]
    puts $report "after: $after"
}
close $report
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 3 > $out_dir/hold.txt
timing_summary $out_dir/summary.txt
set summary [open $out_dir/summary.txt a]
puts $summary "electrical violations at the sign-off limits: [dict get $before electrical] before the round,\
    [llength $routed_electrical] after its routing, [dict get $after electrical] on the final extraction"
puts $summary "buffers beside drivers of long wires $buffered"
puts $summary $trunk_figures
puts $summary "trunk nets checked for antenna rules before holding $trunk_checked"
puts $summary "router rounds $router_rounds, router violations $markers_left"
close $summary
