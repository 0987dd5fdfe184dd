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

# violations left, counted
proc violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set electrical [regexp -all {VIOLATED} [sta::redirect_string_end]]
    return [dict create setup [expr {[sta::worst_slack -max] < 0}] hold [expr {[sta::worst_slack -min] < 0}] \
        electrical $electrical]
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

set changed {}
if {[tcl::mathop::+ {*}[dict values $before]] > 0} {
    set signatures [net_signatures]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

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

    # The resizer estimates a wire from its pins and misses the detours that the macros force on nets between
    # a channel and the centre band. A net that the extracted parasitics still show over a slew or
    # capacitance limit gets a strong buffer beside its driver, which then drives the whole wire. Nets of more
    # than 8 loads, the kit's fanout limit, are left to the electrical repair.
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set nets {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)/\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} \
            [sta::redirect_string_end]] {
        set inst [$block findInst [regsub -all {([][])} $pin {\\\1}]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [lindex [split [lindex $line 0] /] end]]
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set nets [$iterm getNet] 1
        }
    }
    foreach net [dict keys $nets] {
        set driver [$net getFirstOutput]
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$driver eq "NULL" || $loads > 8} continue
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -buffer_name eco_buffer -net_name eco_net \
            -location [lmap value [[$driver getInst] getLocation] {expr {double($value) / $dbu}}]
    }


    # The loads keep their net, so its extracted wire stays with the buffer that now drives it.
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $route_dir/$corner.spef
    }

    # Rerouting moves slack by a few tens of picoseconds either way, which the margins cover.
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin 0.05

    # Only new and resized cells move, so the routing of the others stays valid.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
                [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # The tree builder hangs dummy inverters on some trunk nets to balance them, and the tree stage took those
    # nets for leaf nets. Each clock net whose loads are only buffers, clock gates and such dummies gets the
    # trunk rule here, and is routed afresh with the others below.
    set trunk_rule [$block findNonDefaultRule clock_trunk]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set tree_loads 0
        set other_loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^sg13g2_(buf_[0-9]+|slgcp_1)$} [$master getName]]} {
                incr tree_loads
            } elseif {![regexp {^sg13g2_inv_[0-9]+$} [$master getName]] ||
                    [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
                incr other_loads
            }
        }
        if {$tree_loads && !$other_loads} {
            $net setNonDefaultRule $trunk_rule
            puts "trunk rule added to [$net getName]"
        }
    }

    # The router rebuilds a trunk net that it reroutes only in part into pieces that extraction does not
    # join, so every net with the trunk rule is routed afresh in a round.
    dict for {name pins} [net_signatures] {
        set net [$block findNet $name]
        if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins ||
                [$net getNonDefaultRule] ne "NULL"} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend changed $name
        }
    }
    global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

    # detailed routing of the changed nets, and antennas on them
    set drc_report $out_dir/drc.rpt
    detailed_route -output_drc $drc_report -verbose 1
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas sg13g2_antennanp
        detailed_route -output_drc $drc_report -verbose 1
        incr rounds
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    check_supply_pins
    check_antennas -report_file $out_dir/antenna.rpt
}

write_db $out_dir/eco.odb

# the same figures after the round, extracted again
set report [open $out_dir/eco.txt w]
puts $report "before: $before"
puts $report "nets rerouted: [llength $changed]"
if {[llength $changed]} {
    extract_corners $out_dir
    puts $report "after: [violations]"
}
close $report
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 3 > $out_dir/hold.txt
timing_summary $out_dir/summary.txt
