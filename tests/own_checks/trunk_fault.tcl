read_db $::env(INPUT)
set block [ord::get_db_block]
set fault $::env(FAULT)

# the net of the first buffer below clk, which must carry a rule and a wire
set victim NULL
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} continue
    set net [[[$iterm getInst] findITerm X] getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        set victim $net
        break
    }
}
if {$victim eq "NULL"} {
    error "no buffer below clk drives a net with a rule and a wire"
}

switch $fault {
    narrowed {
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
    default {
        error "unknown fault $fault"
    }
}

write_db $::env(OUTPUT)
puts "planted $fault ($figure) on [$victim getName]"
