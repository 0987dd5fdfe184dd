# The tree builder hangs dummy inverters on some trunk nets to balance them, and the tree stage took those
# nets for leaf nets. Each clock net whose loads are only buffers, clock gates and such dummies gets the
# trunk rule here, and is routed afresh with the others below.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set ruled {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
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
