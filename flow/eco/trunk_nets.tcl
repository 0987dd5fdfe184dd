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
