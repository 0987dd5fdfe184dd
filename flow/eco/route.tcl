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

set markers_left [route_changed_nets]

# Slew, capacitance and fanout on the routed layout's own extraction. The extracted network is dropped
# after the count, since the database goes on without it.
extract_keeping_wires $out_dir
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
    read_corner_parasitics $out_dir
    set signatures [net_signatures]
    set masters [cell_masters]
    global_route -start_incremental
    incr buffered [buffer_long_wires $routed_electrical]
    set test_pins [get_ports {scan_en test_mode}]
    unset_case_analysis $test_pins
    set diode_nets [hold_diode_fanout_nets]
    repair_design
    release_held_nets $diode_nets
    set_case_analysis 0 $test_pins
    set moved [place_changed_cells $masters]
    foreach name [trunk_nets_beside [dict keys $held] $moved] {
        release_trunk_net $name "beside a repair buffer"
    }
    lappend changed {*}[unroute_changed_nets $signatures {}]
    global_route -end_incremental
    set markers_left [route_changed_nets]
}
