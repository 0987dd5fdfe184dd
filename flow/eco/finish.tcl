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
