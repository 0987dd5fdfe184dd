set block_path [expr {[info exists ::env(INPUT)] ? $::env(INPUT) : "build/place/place.odb"}]
set config_path [expr {[info exists ::env(SIGNOFF_CONFIG)] ? $::env(SIGNOFF_CONFIG) : "signoff/donousa_me.toml"}]
read_db $block_path
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc area {box} {
    return [expr {double([$box dx]) * [$box dy] / ($::dbu * $::dbu)}]
}

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A value the flow sets with a plain 'set NAME VALUE' in one of its scripts.
proc flow_setting {script name} {
    set file [open $script]
    set text [read $file]
    close $file
    if {![regexp -line "^\\s*set $name (\\S+)\\s*$" $text -> value] || ![string is double -strict $value]} {
        error "$script sets no number $name"
    }
    return $value
}

set failures 0
proc report {check passed figure} {
    puts [format "%-18s %s  %s" $check [expr {$passed ? "PASS" : "FAIL"}] $figure]
    if {!$passed} {
        incr ::failures
    }
}

# A check that stops with an error fails, and the others still run.
proc run_check {check body} {
    if {[catch {uplevel #0 $body} result]} {
        report $check 0 "cannot run: $result"
    } else {
        report $check {*}$result
    }
}

# the flow's keyer count, as make passes it to the flow
if {![info exists ::env(NUM_KEYERS)] || ![string is integer -strict $::env(NUM_KEYERS)]} {
    error "NUM_KEYERS is not set to the flow's keyer count"
}
set paths [expr {$::env(NUM_KEYERS) + 2}]
set columns [expr {($paths + 1) / 2}]

# macros and standard cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set south_band {}
set north_band {}
foreach inst $macros {
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $core_centre_y} {
        lappend south_band $inst
    } else {
        lappend north_band $inst
    }
}

# macro columns, west to east, each as its x range
proc macro_columns {} {
    set ranges {}
    foreach inst $::macros {
        set box [$inst getBBox]
        set range [list [$box xMin] [$box xMax]]
        if {$range ni $ranges} {
            lappend ranges $range
        }
    }
    return [lsort -integer -index 0 $ranges]
}

# the gaps between adjacent columns within each band, as boxes
proc column_gaps {} {
    set ranges [macro_columns]
    set gaps {}
    foreach band [list $::south_band $::north_band] {
        set bottom inf
        set top -inf
        foreach inst $band {
            set box [$inst getBBox]
            set bottom [expr {min($bottom, [$box yMin])}]
            set top [expr {max($top, [$box yMax])}]
        }
        for {set i 1} {$i < [llength $ranges]} {incr i} {
            lappend gaps [list [lindex $ranges [expr {$i - 1}] 1] $bottom [lindex $ranges $i 0] $top]
        }
    }
    return $gaps
}

run_check utilization {
    set cell_area 0.0
    foreach inst $cells {
        set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
    }
    set macro_area 0.0
    foreach inst $macros {
        set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
    }
    set core_area [area $core]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    list [expr {$utilization >= 53.0 && $utilization <= 59.0}] [format \
        "%.1f%%, cells %.0f um2 and macros %.0f um2 over a core of %.0f um2, accepted 53 to 59%%" \
        $utilization $cell_area $macro_area $core_area]
}

run_check "aspect ratio" {
    set aspect [expr {double([$core dx]) / [$core dy]}]
    list [expr {$aspect >= 1.55 && $aspect <= 1.70}] [format "%.3f, core %.2f x %.2f um, accepted 1.55 to 1.70" \
        $aspect [microns [$core dx]] [microns [$core dy]]]
}

run_check "macro keep-outs" {
    # The flow's halo reaches halo_x beside each macro and one row above and below it.
    set halo_x [expr {round([flow_setting flow/floorplan.tcl halo_x] * $dbu)}]
    set halo_y [[[lindex [$block getRows] 0] getSite] getHeight]
    if {[llength $macros] == 0} {
        error "no macros in $block_path"
    }
    set halos {}
    foreach inst $macros {
        lassign [box_list [$inst getBBox]] x1 y1 x2 y2
        lappend halos [list [expr {max([$core xMin], $x1 - $halo_x)}] [expr {max([$core yMin], $y1 - $halo_y)}] \
            [expr {min([$core xMax], $x2 + $halo_x)}] [expr {min([$core yMax], $y2 + $halo_y)}]]
    }
    set gaps [column_gaps]

    set in_halo {}
    set in_gap {}
    foreach inst $cells {
        set box [box_list [$inst getBBox]]
        foreach halo $halos {
            if {[overlaps $box $halo]} {
                lappend in_halo [$inst getName]
                break
            }
        }
        foreach gap $gaps {
            if {[overlaps $box $gap]} {
                lappend in_gap [$inst getName]
                break
            }
        }
    }

    # each halo and each gap inside a hard placement blockage
    set tolerance [expr {round(0.01 * $dbu)}]
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend hard [box_list [$blockage getBBox]]
        }
    }
    set uncovered 0
    foreach region [concat $halos $gaps] {
        lassign $region x1 y1 x2 y2
        set covered 0
        foreach blockage $hard {
            lassign $blockage bx1 by1 bx2 by2
            if {$bx1 <= $x1 + $tolerance && $by1 <= $y1 + $tolerance && $bx2 >= $x2 - $tolerance \
                    && $by2 >= $y2 - $tolerance} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            incr uncovered
        }
    }
    set figure [format "%d cells within %.2f x %.2f um of %d macros, %d cells in %d column gaps, %d of %d halos and gaps\
        without a hard blockage" [llength $in_halo] [microns $halo_x] [microns $halo_y] [llength $macros] \
        [llength $in_gap] [llength $gaps] $uncovered [expr {[llength $halos] + [llength $gaps]}]]
    foreach name [lrange [concat $in_halo $in_gap] 0 2] {
        append figure ", $name"
    }
    list [expr {[llength $in_halo] == 0 && [llength $in_gap] == 0 && $uncovered == 0 && [llength $gaps] > 0}] $figure
}

run_check "pin sides" {
    # sources west and output east within the centre band, the rest south within one gap of the south band
    set centre_low -inf
    foreach inst $south_band {
        set centre_low [expr {max($centre_low, [[$inst getBBox] yMax])}]
    }
    set centre_high inf
    foreach inst $north_band {
        set centre_high [expr {min($centre_high, [[$inst getBBox] yMin])}]
    }
    set south_gaps [lrange [column_gaps] 0 [expr {[llength [macro_columns]] - 2}]]

    set counts [dict create west 0 east 0 south 0]
    set misplaced {}
    set south_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[string match src_* $name]} {
            set side west
        } elseif {[string match out_* $name]} {
            set side east
        } elseif {[regexp {^(reg_|scan_|test_)} $name] || $name in {clk rst_n}} {
            set side south
        } else {
            lappend misplaced "$name (no side)"
            continue
        }
        if {[llength [$bterm getBPins]] == 0} {
            lappend misplaced "$name (no pin)"
            continue
        }
        lassign [box_list [$bterm getBBox]] x1 y1 x2 y2
        switch $side {
            west {set placed [expr {$x1 == [$die xMin] && $y1 >= $centre_low && $y2 <= $centre_high}]}
            east {set placed [expr {$x2 == [$die xMax] && $y1 >= $centre_low && $y2 <= $centre_high}]}
            south {
                set placed [expr {$y1 == [$die yMin]}]
                lappend south_pins [list $name $x1 $x2]
            }
        }
        if {$placed} {
            dict incr counts $side
        } else {
            lappend misplaced "$name (not $side)"
        }
    }

    # the south pins share one gap
    set pin_gap ""
    foreach gap $south_gaps {
        lassign $gap gx1 gy1 gx2 gy2
        set inside 1
        foreach pin $south_pins {
            if {[lindex $pin 1] < $gx1 || [lindex $pin 2] > $gx2} {
                set inside 0
                break
            }
        }
        if {$inside} {
            set pin_gap [format "%.2f to %.2f um" [microns $gx1] [microns $gx2]]
        }
    }
    if {$pin_gap eq ""} {
        lappend misplaced "south pins (outside every gap of the south band)"
    }
    set figure [format "%d west, %d east, %d south in the gap %s" [dict get $counts west] [dict get $counts east] \
        [dict get $counts south] [expr {$pin_gap eq "" ? "(none)" : $pin_gap}]]
    if {[llength $misplaced]} {
        append figure ", misplaced: [join [lrange $misplaced 0 4] {, }]"
    }
    list [expr {[llength $misplaced] == 0 && [dict get $counts south] > 0}] $figure
}

run_check "macro orientation" {
    # The pin edge of each macro is where its signal pins lie. The upper macro of each stack faces down and the
    # lower one up, onto the channel that they share.
    if {[llength $macros] == 0} {
        error "no macros in $block_path"
    }
    set orientations [dict create]
    set wrong {}
    foreach inst $macros {
        set orient [$inst getOrient]
        dict incr orientations $orient
        if {$orient ni {R0 MX}} {
            lappend wrong "[$inst getName] $orient"
        }
    }
    set facing 0
    foreach band [list $south_band $north_band] {
        foreach range [macro_columns] {
            set stack {}
            foreach inst $band {
                if {[[$inst getBBox] xMin] == [lindex $range 0]} {
                    lappend stack [list [[$inst getBBox] yMin] $inst]
                }
            }
            set stack [lsort -integer -index 0 $stack]
            if {[llength $stack] != 2} continue
            foreach {position edge} {0 top 1 bottom} {
                set inst [lindex $stack $position 1]
                set pin_low inf
                set pin_high -inf
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND}} continue
                    set box [$iterm getBBox]
                    set pin_low [expr {min($pin_low, [$box yMin])}]
                    set pin_high [expr {max($pin_high, [$box yMax])}]
                }
                set box [$inst getBBox]
                set pins_on [expr {$pin_high - [$box yMin] < [$box yMax] - $pin_low ? "bottom" : "top"}]
                if {$pins_on eq $edge} {
                    incr facing
                } else {
                    lappend wrong "[$inst getName] pins on its $pins_on edge"
                }
            }
        }
    }
    set figure "[llength $macros] macros, [join [lmap {orient count} $orientations {list $orient $count}] {, }],\
        $facing with their pin edge on their channel"
    if {[llength $wrong]} {
        append figure ", wrong: [join [lrange $wrong 0 3] {, }]"
    }
    list [expr {[llength $wrong] == 0 && $facing == [llength $macros]}] $figure
}

run_check "macro arrangement" {
    set expected [expr {2 * $paths}]
    set ranges [macro_columns]
    set problems {}
    if {[llength $macros] != $expected} {
        lappend problems "[llength $macros] macros for $expected"
    }
    if {[llength $ranges] != $columns} {
        lappend problems "[llength $ranges] columns for $columns"
    }
    foreach band [list $south_band $north_band] name {south north} {
        if {[llength $band] != 2 * $columns} {
            lappend problems "[llength $band] macros in the $name band"
        }
    }

    # each column of a band stacks the two macros of one delay line
    set pairs 0
    foreach band [list $south_band $north_band] {
        foreach range $ranges {
            set lines {}
            foreach inst $band {
                if {[[$inst getBBox] xMin] == [lindex $range 0]} {
                    lappend lines [regsub {\.[^.]+\.[^.]+$} [$inst getName] {}]
                }
            }
            if {[llength $lines] == 2 && [lindex $lines 0] eq [lindex $lines 1]} {
                incr pairs
            } else {
                lappend problems "column at [format %.2f [microns [lindex $range 0]]] um holds [join $lines { and }]"
            }
        }
    }

    # columns flush with the core's west and east edges, gaps of at least 80 um
    if {[llength $ranges] && [lindex $ranges 0 0] != [$core xMin]} {
        lappend problems "west column [format %.2f [microns [expr {[lindex $ranges 0 0] - [$core xMin]}]]] um from the core edge"
    }
    if {[llength $ranges] && [lindex $ranges end 1] != [$core xMax]} {
        lappend problems "east column [format %.2f [microns [expr {[$core xMax] - [lindex $ranges end 1]}]]] um from the core edge"
    }
    set gaps {}
    for {set i 1} {$i < [llength $ranges]} {incr i} {
        set gap [microns [expr {[lindex $ranges $i 0] - [lindex $ranges [expr {$i - 1}] 1]}]]
        lappend gaps [format %.2f $gap]
        if {$gap < 80.0} {
            lappend problems "gap of [format %.2f $gap] um"
        }
    }
    set figure "[llength $macros] macros, [llength $south_band] south and [llength $north_band] north,\
        [llength $ranges] columns, $pairs stacked pairs, gaps [join $gaps { and }] um (at least 80)"
    if {[llength $problems]} {
        append figure ", [join [lrange $problems 0 3] {, }]"
    }
    list [expr {[llength $problems] == 0}] $figure
}

# buffers by master, from the library
set buffers [dict create]
proc is_buffer {master} {
    if {![dict exists $::buffers $master]} {
        set lib_cell [get_lib_cells -quiet */[$master getName]]
        dict set ::buffers $master [expr {$lib_cell ne "" && [$lib_cell is_buffer]}]
    }
    return [dict get $::buffers $master]
}

# scan inputs and scan outputs reached from a net through buffers
proc scan_loads {net} {
    set inputs {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend inputs $inst
            } elseif {[is_buffer [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [list $inputs $ports]
}

# the port that clocks a pin, back through buffers, inverters and clock gates
set clock_ports [dict create]
proc clock_port {iterm} {
    set net [$iterm getNet]
    set seen {}
    while {$net ne "NULL" && $net ni $seen} {
        if {[dict exists $::clock_ports $net]} {
            return [dict get $::clock_ports $net]
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            foreach visited $seen {
                dict set ::clock_ports $visited [$bterm getName]
            }
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set net [$input getNet]
            }
        }
    }
    return "none"
}

run_check "scan chains" {
    set scan_flops {}
    set unscanned 0
    foreach inst $cells {
        set master [$inst getMaster]

        # spare flip-flops stand outside the chains
        if {[string match spare_* [$inst getName]]} {
            continue
        } elseif {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
            lappend scan_flops $inst
        } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
            incr unscanned
        }
    }
    set first_stages [lsearch -all -inline -glob [lmap inst $scan_flops {$inst getName}] *first_stage*]
    if {[llength $scan_flops] == 0} {
        error "no scan flip-flops"
    }
    if {[llength $first_stages] == 0} {
        error "no synchronizer first stage found among the scan flip-flops"
    }

    set problems {}
    set on_chain [dict create]
    set lengths {}
    for {set index 0} {$index < 8} {incr index} {
        set clock [expr {$index < 7 ? "clk" : "reg_clk"}]
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        if {$scan_in eq "NULL" || [$block findBTerm "scan_out\[$index\]"] eq "NULL" || [$scan_in getNet] eq "NULL"} {
            lappend problems "chain $index has no scan ports"
            lappend lengths 0
            continue
        }
        lassign [scan_loads [$scan_in getNet]] inputs ports
        set length 0
        set last ""
        set wrong_clock 0
        while {1} {
            if {[llength $inputs] == 0 && "scan_out\[$index\]" in $ports} break
            if {[llength $inputs] != 1 || [llength $ports] != 0} {
                set from [expr {$last eq "" ? "scan_in\[$index\]" : [$last getName]}]
                lappend problems "chain $index breaks after $length at $from ([llength $inputs] scan inputs,\
                    [llength $ports] scan outputs)"
                break
            }
            set last [lindex $inputs 0]
            if {[dict exists $on_chain $last]} {
                lappend problems "chain $index meets [$last getName] again"
                break
            }
            dict set on_chain $last $index
            incr length
            if {[clock_port [$last findITerm CLK]] ne $clock} {
                incr wrong_clock
            }
            set q [$last findITerm Q]
            if {[$q getNet] eq "NULL"} {
                set inputs {}
                set ports {}
            } else {
                lassign [scan_loads [$q getNet]] inputs ports
            }
        }
        lappend lengths $length
        if {$wrong_clock} {
            lappend problems "chain $index has $wrong_clock registers off $clock"
        }
        if {$last ne "" && [string match *first_stage* [$last getName]]} {
            lappend problems "chain $index ends on [$last getName]"
        }
    }

    # chains 0 to 6 balanced within three registers
    set core_lengths [lrange $lengths 0 6]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > 3} {
        lappend problems "clk chains differ by $spread registers"
    }
    set off_chain [expr {[llength $scan_flops] - [dict size $on_chain]}]
    if {$off_chain} {
        lappend problems "$off_chain scan flip-flops on no chain"
    }
    if {$unscanned} {
        lappend problems "$unscanned flip-flops without scan"
    }
    set figure "clk [join $core_lengths { }] (spread $spread), reg_clk [lindex $lengths 7],\
        [dict size $on_chain] of [llength $scan_flops] scan flip-flops on a chain, $unscanned without scan,\
        [llength $first_stages] synchronizer first stages"
    if {[llength $problems]} {
        append figure ", [join [lrange $problems 0 3] {, }]"
    }
    list [expr {[llength $problems] == 0}] $figure
}

run_check "spare cells" {
    # a group's contents as the flow gives them, and the tie cells' fanout limit from the library
    set file [open flow/place.tcl]
    set text [read $file]
    close $file
    if {![regexp {\nset spare_cells \{([^\}]*)\}} $text -> contents]} {
        error "flow/place.tcl sets no spare_cells"
    }
    set expected [dict create]
    foreach {master count} $contents {
        dict set expected [regsub {^sg13g2_} $master {}] $count
    }
    set file [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
    set header [read $file 4000]
    close $file
    if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $header -> fanout_limit]} {
        error "the library sets no default_max_fanout"
    }

    # spare cells by group, named spare_GROUP_CELL_N
    set problems {}
    set groups [dict create]
    set standard_cells 0
    foreach inst $cells {
        if {[[$inst getMaster] isFiller]} continue
        incr standard_cells
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set kind [regsub {^sg13g2_} [[$inst getMaster] getName] {}]
        if {![regexp "^spare_(.+)_${kind}_\[0-9\]+\$" $name -> group]} {
            lappend problems "$name is not named for its cell $kind"
            continue
        }
        dict lappend groups $group $inst
    }
    if {[dict size $groups] == 0} {
        error "no spare cells in $block_path"
    }

    set spare_count 0
    set tie_count 0
    set extents {}
    set centres {}
    dict for {group members} $groups {
        set counts [dict create]
        set xs {}
        set ys {}
        foreach inst $members {
            set name [$inst getName]
            set kind [regsub {^sg13g2_} [[$inst getMaster] getName] {}]
            dict incr counts $kind
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
            if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
                lappend problems "$name is [$inst getPlacementStatus], not fixed in place"
            }
            if {![$inst isDoNotTouch]} {
                lappend problems "$name is not dont_touch"
            }

            # A tie cell drives only inputs of its own group, within the fanout limit.
            if {$kind in {tielo tiehi}} {
                incr tie_count
                set net [[$inst findITerm [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}]] getNet]
                if {$net eq "NULL"} {
                    lappend problems "$name drives no net"
                    continue
                }
                if {![$net isDoNotTouch]} {
                    lappend problems "net [$net getName] is not dont_touch"
                }
                set loads [expr {[llength [$net getITerms]] - 1}]
                if {$loads > $fanout_limit} {
                    lappend problems "$name drives $loads inputs, over the limit of $fanout_limit"
                }
                foreach iterm [$net getITerms] {
                    if {![string match "spare_${group}_*" [[$iterm getInst] getName]]} {
                        lappend problems "$name drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                    }
                }
                if {[llength [$net getBTerms]]} {
                    lappend problems "$name drives a port"
                }
                continue
            }

            # Every input hangs on a tie cell of the group, and every output is open.
            incr spare_count
            foreach iterm [$inst getITerms] {
                set pin "$name/[[$iterm getMTerm] getName]"
                set net [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    if {$net ne "NULL"} {
                        lappend problems "$pin drives net [$net getName]"
                    }
                } elseif {[$iterm isInputSignal]} {
                    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}
                            || ![string match "spare_${group}_*" [[$driver getInst] getName]]} {
                        lappend problems "$pin is not tied by its group"
                    }
                }
            }
        }

        # complete, and in one place
        dict for {kind count} $expected {
            set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            if {$found != $count} {
                lappend problems "group $group has $found of $count $kind"
            }
        }
        foreach kind [dict keys $counts] {
            if {![dict exists $expected $kind] && $kind ni {tielo tiehi}} {
                lappend problems "group $group has [dict get $counts $kind] $kind, which a group does not hold"
            }
        }
        set width [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
        set height [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        lappend extents [list $group $width $height]
        if {$width > 100.0 || $height > 100.0} {
            lappend problems [format "group %s spreads over %.0f x %.0f um" $group $width $height]
        }
        lappend centres $group [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }

    # a group in each channel between a stacked pair of macros, the others in the centre band
    set centre_low -inf
    foreach inst $south_band {
        set centre_low [expr {max($centre_low, [[$inst getBBox] yMax])}]
    }
    set centre_high inf
    foreach inst $north_band {
        set centre_high [expr {min($centre_high, [[$inst getBBox] yMin])}]
    }
    set in_centre 0
    foreach {group x y} $centres {
        if {$y > $centre_low && $y < $centre_high} {
            incr in_centre
        }
    }
    set channels 0
    set served 0
    foreach band [list $south_band $north_band] {
        foreach range [macro_columns] {
            set stack {}
            foreach inst $band {
                if {[[$inst getBBox] xMin] == [lindex $range 0]} {
                    lappend stack [$inst getBBox]
                }
            }
            if {[llength $stack] != 2} continue
            incr channels
            lassign $stack first second
            set bottom [expr {min([$first yMax], [$second yMax])}]
            set top [expr {max([$first yMin], [$second yMin])}]
            set inside {}
            foreach {group x y} $centres {
                if {$x >= [lindex $range 0] && $x <= [lindex $range 1] && $y >= $bottom && $y <= $top} {
                    lappend inside $group
                }
            }
            if {[llength $inside]} {
                incr served
            } else {
                lappend problems [format "no group in the channel at x %.2f, y %.2f um" [microns [lindex $range 0]] \
                    [microns $bottom]]
            }
        }
    }

    # about 1% of the block's cells
    set share [expr {100.0 * $spare_count / $standard_cells}]
    if {$share < 0.8 || $share > 1.5} {
        lappend problems [format "spare cells %.2f%% of the cells" $share]
    }
    set widest [lindex [lsort -real -decreasing -index 1 $extents] 0]
    set tallest [lindex [lsort -real -decreasing -index 2 $extents] 0]
    set figure [format "%d groups, %d in the centre band, a group in %d of %d channels, %d spare cells and %d tie\
        cells, %.2f%% of %d cells (accepted 0.8 to 1.5%%), widest group %s %.0f um, tallest %s %.0f um" \
        [dict size $groups] $in_centre $served $channels $spare_count $tie_count $share $standard_cells \
        {*}[lrange $widest 0 1] [lindex $tallest 0] [lindex $tallest 2]]
    if {[llength $problems]} {
        append figure ", [llength $problems] problems: [join [lrange $problems 0 3] {, }]"
    }
    list [expr {[llength $problems] == 0 && $channels > 0}] $figure
}

run_check "routing layers" {
    set top_signal [$tech findLayer Metal5]
    set top_metal2 [$tech findLayer TopMetal2]
    set grid_layers {Metal1 Metal5 TopMetal1}
    set problems {}

    # The signal and clock range is read from the database, or else from the flow's set_routing_layers.
    set ranges {}
    if {[$block getMaxRoutingLayer] > 0} {
        lappend ranges signal [$block getMinRoutingLayer] [$block getMaxRoutingLayer]
        if {[$block getMaxLayerForClock] > 0} {
            lappend ranges clock [$block getMinLayerForClock] [$block getMaxLayerForClock]
        }
    } else {
        foreach script [glob flow/*.tcl] {
            set file [open $script]
            foreach line [split [read $file] \n] {
                foreach {option kind} {-signal signal -clock clock} {
                    if {[regexp "^\\s*set_routing_layers.*$option\\s+(\\S+)-(\\S+)" $line -> low high]} {
                        lappend ranges $kind [[$tech findLayer $low] getRoutingLevel] \
                            [[$tech findLayer $high] getRoutingLevel]
                    }
                }
            }
            close $file
        }
    }
    if {[lsearch -exact $ranges signal] < 0} {
        lappend problems "signal routing layers set neither in the database nor in the flow"
    }
    set range_text {}
    foreach {kind low high} $ranges {
        lappend range_text "$kind [[$tech findRoutingLayer $low] getName] to [[$tech findRoutingLayer $high] getName]"
        if {$low < 1 || $high > [$top_signal getRoutingLevel]} {
            lappend problems "$kind routing beyond Metal1 to Metal5"
        }
    }

    # signal pins, grid shapes and obstructions by layer
    set pin_layers {}
    set on_top_metal2 0
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq $top_metal2} {
                    incr on_top_metal2
                }
                if {$supply} {
                    if {[$layer getName] ni $grid_layers} {
                        lappend problems "supply pin [$bterm getName] on [$layer getName]"
                    }
                } else {
                    if {[$layer getName] ni $pin_layers} {
                        lappend pin_layers [$layer getName]
                    }
                    if {[$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
                        lappend problems "pin [$bterm getName] on [$layer getName]"
                    }
                }
            }
        }
    }
    set wire_layers {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                    set layers [list [$via getBottomLayer] [$via getTopLayer]]
                } else {
                    set layers [list [$sbox getTechLayer]]
                    if {[[$sbox getTechLayer] getName] ni $wire_layers} {
                        lappend wire_layers [[$sbox getTechLayer] getName]
                    }
                }
                foreach layer $layers {
                    if {$layer eq $top_metal2} {
                        incr on_top_metal2
                    }
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} {
            incr on_top_metal2
        }
    }
    set wire_layers [lsort $wire_layers]
    if {$wire_layers ne [lsort $grid_layers]} {
        lappend problems "grid on [join $wire_layers { }]"
    }
    if {$on_top_metal2} {
        lappend problems "$on_top_metal2 shapes on TopMetal2"
    }
    if {[llength $range_text] == 0} {
        lappend range_text "no routing range"
    }
    set figure "[join $range_text {, }], pins on [join [lsort $pin_layers] { }],\
        grid on [join $wire_layers { }], $on_top_metal2 shapes on TopMetal2"
    if {[llength $problems]} {
        append figure ", [join [lrange $problems 0 3] {, }]"
    }
    list [expr {[llength $problems] == 0}] $figure
}

run_check "supply taps" {
    # [power] sources of the sign-off configuration and of the files it includes
    set sources [exec python3 -c {
import sys, tomllib
pending = [sys.argv[1]]
while pending:
    path = pending.pop(0)
    with open(path, "rb") as file:
        config = tomllib.load(file)
    include = config.get("include", [])
    pending += [include] if isinstance(include, str) else include
    for net, points in config.get("power", {}).get("sources", {}).items():
        for layer, x, y in points:
            print(net, layer, x, y)
} $config_path]

    # Each site is a VDD and VSS strap pair, so a tap may sit up to 1% of the width from its site.
    set width [microns [$die dx]]
    set tolerance [expr {0.01 * $width}]
    set centre_y [microns $core_centre_y]
    set problems {}
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    if {[llength $nets] == 0} {
        error "no supply nets"
    }
    foreach name [lsort $nets] {
        set taps {}
        foreach {net layer x y} $sources {
            if {$net eq $name} {
                lappend taps [list $x $y $layer]
            }
        }
        if {[llength $taps] != 5} {
            lappend problems "$name has [llength $taps] taps"
            continue
        }
        set straps {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1"} {
                    lappend straps [box_list $sbox]
                }
            }
        }
        set index 0
        foreach tap [lsort -real -index 0 $taps] {
            lassign $tap x y layer
            set site [expr {($index + 0.5) * $width / 5}]
            if {$layer ne "TopMetal1"} {
                lappend problems "$name tap $index on $layer"
            }
            if {abs($x - $site) > $tolerance} {
                lappend problems [format "%s tap %d at x %.2f, %.2f um from its site" $name $index $x [expr {$x - $site}]]
            }
            if {abs($y - $centre_y) > 0.5} {
                lappend problems [format "%s tap %d at y %.2f, off the centreline" $name $index $y]
            }
            set on_strap 0
            set px [expr {round($x * $dbu)}]
            set py [expr {round($y * $dbu)}]
            foreach strap $straps {
                lassign $strap x1 y1 x2 y2
                if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
                    set on_strap 1
                    break
                }
            }
            if {!$on_strap} {
                lappend problems [format "%s tap %d at x %.2f on no TopMetal1 strap of %s" $name $index $x $name]
            }
            incr index
        }
    }
    set figure [format "%d taps on %s, sites (i + 0.5) W/5 with W %.2f um, within %.2f um, on the centreline y %.2f um" \
        [expr {[llength $sources] / 4}] [join [lsort $nets] { and }] $width $tolerance $centre_y]
    if {[llength $problems]} {
        append figure ", [llength $problems] misses: [join [lrange $problems 0 3] {, }]"
    }
    list [expr {[llength $problems] == 0}] $figure
}

puts "check_floorplan: $failures failed"
if {$failures} {
    exit 1
}
