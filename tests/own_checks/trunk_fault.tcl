read_db $::env(INPUT)
set block [ord::get_db_block]
set fault $::env(FAULT)

# the net of clk itself, or of the first buffer below it, which must carry a rule and a wire
set victim NULL
set port_net [[$block findBTerm clk] getNet]
if {$fault eq "port_narrowed"} {
    if {[$port_net getNonDefaultRule] ne "NULL" && [$port_net getWire] ne "NULL"} {
        set victim $port_net
    }
} else {
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} continue
        set net [[[$iterm getInst] findITerm X] getNet]
        if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
            set victim $net
            break
        }
    }
}
if {$victim eq "NULL"} {
    error "no net with a rule and a wire for the fault $fault"
}

switch $fault {
    narrowed -
    port_narrowed {
        # Every segment and via is read back and written again as a path of its own without the rule, so the
        # geometry keeps its place and takes the layer's default width. The net keeps its rule.
        set elements {}
        set paths [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set shape [odb::new_dbWirePathShape]
        $paths begin [$victim getWire]
        while {[$paths getNextPath $path]} {
            set x0 [[$path cget -point] getX]
            set y0 [[$path cget -point] getY]
            while {[$paths getNextShape $shape]} {
                set x1 [[$shape cget -point] getX]
                set y1 [[$shape cget -point] getY]
                set box [$shape cget -shape]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    set kind tech
                    if {$via eq "NULL"} {
                        set via [$box getVia]
                        set kind block
                    }
                    lappend elements [list via $kind $via $x1 $y1]
                } elseif {$x0 != $x1 || $y0 != $y1} {
                    lappend elements [list segment [$shape cget -layer] $x0 $y0 $x1 $y1]
                }
                set x0 $x1
                set y0 $y1
            }
        }
        odb::dbWire_destroy [$victim getWire]
        set encoder [odb::new_dbWireEncoder]
        $encoder begin [odb::dbWire_create $victim]
        set segments 0
        foreach element $elements {
            if {[lindex $element 0] eq "segment"} {
                lassign $element - layer x0 y0 x1 y1
                $encoder newPath $layer ROUTED
                $encoder addPoint $x0 $y0
                $encoder addPoint $x1 $y1
                incr segments
            } else {
                lassign $element - kind via x y
                $encoder newPath [$via getBottomLayer] ROUTED
                $encoder addPoint $x $y
                if {$kind eq "tech"} {
                    $encoder addTechVia $via
                } else {
                    $encoder addVia $via
                }
            }
        }
        $encoder end
        if {!$segments} {
            error "[$victim getName] has no wire segment to narrow"
        }
        set figure "$segments segments rebuilt at the default width"
    }
    unruled {
        $victim setNonDefaultRule NULL
        set figure "rule removed, wire kept"
    }
    unrouted {
        odb::dbWire_destroy [$victim getWire]
        set figure "wire removed, rule kept"
    }
    beyond_taper -
    above_taper -
    taper_edge {
        # The router's taper region around a Metal1 pin covers Metal1 and Metal2 over the pin's box grown by three
        # Metal1 pitches and by one more track step below and to the left, or two above and to the right. The
        # planted piece at the default width rises to the region's upper edge above a load pin. On Metal3 it lies
        # above the region's layers, and past the edge it ends one manufacturing grid step beyond it, above a pin
        # whose piece no other pin's region covers.
        set tech [[ord::get_db] getTech]
        set metal1 [$tech findLayer Metal1]
        set metal2 [$tech findLayer Metal2]
        set layer [expr {$fault eq "above_taper" ? [$tech findLayer Metal3] : $metal2}]
        set radius [expr {3 * [$metal1 getPitch]}]
        set step_x [lindex [[$block findTrackGrid $metal2] getGridPatternX 0] 2]
        set step_y [lindex [[$block findTrackGrid $metal1] getGridPatternY 0] 2]
        set grid [$tech getManufacturingGrid]
        set overshoot [expr {$fault eq "beyond_taper" ? $grid : 0}]
        set length [expr {2 * $step_y}]
        set pins {}
        foreach iterm [$victim getITerms] {
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] ne $metal1} {
                        error "[[$iterm getInst] getName] has a pin shape off Metal1"
                    }
                }
            }
            lappend pins $iterm
        }
        set planted ""
        foreach iterm $pins {
            if {![$iterm isInputSignal]} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2 / $grid * $grid}]
            set top [expr {[$box yMax] + $radius + 2 * $step_y + $overshoot}]
            set bottom [expr {$top - $length}]
            set covered 0
            foreach other $pins {
                set area [$other getBBox]
                if {$x >= [$area xMin] - $radius - $step_x && $x <= [$area xMax] + $radius + 2 * $step_x
                        && $bottom >= [$area yMin] - $radius - $step_y
                        && $top <= [$area yMax] + $radius + 2 * $step_y} {
                    incr covered
                }
            }
            if {$fault eq "beyond_taper" && $covered} continue
            set planted [list $iterm $x $bottom $top]
            break
        }
        if {$planted eq ""} {
            error "no load pin of [$victim getName] leaves room for a piece outside every taper region"
        }
        lassign $planted iterm x bottom top
        set encoder [odb::new_dbWireEncoder]
        $encoder append [$victim getWire]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $bottom
        $encoder addPoint $x $top
        $encoder end
        set dbu [$tech getDbUnitsPerMicron]
        set figure [format "%s piece of %.3f um at the default width above %s/%s, ending %.3f um past the upper edge\
            of its taper region" \
            [$layer getName] [expr {double($length) / $dbu}] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [expr {double($overshoot) / $dbu}]]
    }
    default {
        error "unknown fault $fault"
    }
}

write_db $::env(OUTPUT)
puts "planted $fault ($figure) on [$victim getName]"
