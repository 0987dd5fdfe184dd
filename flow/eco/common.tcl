# violations left, counted, the electrical ones at the sign-off limits
proc violations {} {
    return [dict create setup [expr {[sta::worst_slack -max] < 0}] hold [expr {[sta::worst_slack -min] < 0}] \
        electrical [llength [electrical_violations]]]
}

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

# The resizer counts antenna diodes as loads, which sign-off does not. A net of eight loads and two diodes read
# as a fanout violation, took a new sg13g2_buf_1 before six of its loads, and that buffer drove 0.209 pF once
# routed and cost a read enable path 0.81 ns. Nets over the library's fanout limit of 8 only by their diodes
# are held from the round's electrical repair.
proc hold_diode_fanout_nets {} {
    set held {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set loads 0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                incr diodes
            } else {
                incr loads
            }
        }
        if {$diodes > 0 && $loads <= 8 && $loads + $diodes > 8} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "nets over the fanout limit only by antenna diodes, held from repair: [llength $held]"
    return $held
}

proc release_held_nets {nets} {
    foreach net $nets {
        $net setDoNotTouch 0
    }
}

# Extraction rewrites every wire that it reads and drops the router's patches, so each wire is copied to its
# net's global wire first and back afterwards. The extracted network stays for the caller.
proc extract_keeping_wires {folder} {
    set copied {}
    foreach net [$::block getNets] {
        if {[$net getWire] eq "NULL"} continue
        if {[$net getGlobalWire] ne "NULL"} {
            error "net [$net getName] has a global wire already"
        }
        [odb::dbWire_create $net 1] append [$net getWire]
        lappend copied $net
    }
    extract_corners $folder
    foreach net $copied {
        set copy [$net getGlobalWire]
        odb::dbWire_destroy [$net getWire]
        [odb::dbWire_create $net] append $copy
        odb::dbWire_destroy $copy
    }
}
