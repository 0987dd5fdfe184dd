source flow/kit.tcl
source flow/timing.tcl
set out_dir $::env(OUT_DIR)
read_db $::env(INPUT)
set ::clock_tree_built 1
prepare_timing
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
source flow/eco/common.tcl

# netlist, which the check of the extracted nets reads
write_verilog $out_dir/final.v

# Nets whose extracted parasitics fall into more than one network, miss a pin or have no section in any
# corner's SPEF. An input that the check cannot read stops the stage.
proc extracted_nets {} {
    set status [catch {exec python3 scripts/reports/extracted_nets.py --netlist $::out_dir/final.v \
        --report $::out_dir/extracted_nets.txt {*}[lmap corner {slow typ fast} {file join $::out_dir $corner.spef}] \
        2>@1} report options]
    regsub {\nchild process exited abnormally$} $report {} report
    puts $report
    if {$status && ([lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" ||
            [lindex [dict get $options -errorcode] 2] != 1)} {
        error "extracted nets not checked: [lindex [split $report "\n"] end]"
    }
    set names {}
    foreach line [split $report "\n"] {
        if {[regexp {^(split|missing pin|extra pin|no section): (\S+) } $line -> kind name]} {
            lappend names $name
        }
    }
    if {$status && ![llength $names]} {
        error "extracted nets failed without naming a net"
    }
    return [lsort -unique $names]
}

# The check names nets as the netlist does, and the database escapes the brackets of hierarchical names.
proc database_net {name} {
    foreach candidate [list $name [regsub -all {([][])} $name {\\\1}]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "extracted net $name is not in the database"
}

# The extractor can leave apart two collinear pieces of one net that meet end to end in separate paths, as
# the router writes every segment, and then split the net at that point. Such pieces of a net's wire are
# encoded again as one path through every point of the pieces, which keeps the metal as it is.
proc join_collinear_segments {net} {
    set items [wire_items $net]
    set lines [dict create]
    set kept {}
    for {set index 0} {$index < [llength $items]} {incr index} {
        lassign [lrange $items $index [expr {$index + 3}]] path first second next
        if {[lindex $path 0] eq "path" && [lindex $path 2] eq "NULL" && [lindex $first 0] eq "point" &&
                [lindex $second 0] eq "point" && [llength [lindex $first 1]] == 2 &&
                [llength [lindex $second 1]] == 2 && ($next eq "" || [lindex $next 0] eq "path")} {
            lassign [lindex $first 1] x0 y0
            lassign [lindex $second 1] x1 y1
            if {$x0 == $x1 && $y0 != $y1} {
                dict lappend lines [list [lindex $path 1] x $x0] [list $y0 $y1]
                incr index 2
                continue
            }
            if {$y0 == $y1 && $x0 != $x1} {
                dict lappend lines [list [lindex $path 1] y $y0] [list $x0 $x1]
                incr index 2
                continue
            }
        }
        lappend kept [lindex $items $index]
    }

    set encoded {}
    set joined 0
    dict for {line pieces} $lines {
        lassign $line layer axis position
        set runs {}
        foreach piece [lsort -integer -index 0 [lmap piece $pieces {lsort -integer $piece}]] {
            lassign $piece low high
            if {[llength $runs] && $low <= [lindex $runs end end]} {
                set run [lindex $runs end]
                lset runs end [lsort -integer -unique [concat $run $low $high]]
                incr joined
            } else {
                lappend runs [list $low $high]
            }
        }
        foreach run $runs {
            lappend encoded [list path $layer NULL]
            foreach value $run {
                set point [expr {$axis eq "x" ? [list $position $value] : [list $value $position]}]
                lappend encoded [list point $point joined[llength $encoded]]
            }
        }
    }
    if {$joined} {
        encode_wire $net [concat $encoded $kept] ROUTED
    }
    return $joined
}

# The named nets lose their wires and are routed again. The router reads every wire at the default width,
# so trunk wires are held FIXED with patches of their true extent, as in the ECO round, and come back
# unchanged.
proc route_again {names} {
    set ::held [dict create]
    foreach net [$::block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" || [$net getName] in $names} continue
        dict set ::held [$net getName] [dict create items [wire_items $net] entries [wire_entries $net] \
            shapes [wire_shapes $net]]
    }

    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -start_incremental
    foreach name $names {
        set net [database_net $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    hold_trunk_wires 1
    set drc_report $::out_dir/drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter 8 -verbose 1
    dict for {name record} $::held {
        set net [$::block findNet $name]
        encode_wire $net [dict get $record items] ROUTED
        if {[wire_entries $net] ne [dict get $record entries]} {
            error "held trunk net $name changed in routing"
        }
    }

    set markers [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
    if {$markers} {
        error "routing the split nets again left $markers markers in $drc_report"
    }
    foreach name $names {
        if {[check_antennas -net [[database_net $name] getName]]} {
            error "net $name breaks an antenna rule after routing again"
        }
    }
}

# parasitics at the three corners, every net whole
extract_keeping_wires $out_dir
$block destroyParasitics [$block getNets]
set split [extracted_nets]
if {[llength $split] && [info exists ::env(ROUTE_SPLIT_NETS)] && !$::env(ROUTE_SPLIT_NETS)} {
    error "extracted nets not whole, left as routed: $split"
}

# A net left apart is first encoded again with its collinear pieces joined, and then routed again.
if {[llength $split]} {
    foreach name $split {
        puts "$name: [join_collinear_segments [database_net $name]] collinear pieces joined"
    }
    extract_keeping_wires $out_dir
    $block destroyParasitics [$block getNets]
    set split [extracted_nets]
}
if {[llength $split]} {
    puts "nets routed again: $split"
    set start [clock milliseconds]
    route_again $split
    puts [format "routing again took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
    foreach name $split {
        puts "$name: [join_collinear_segments [database_net $name]] collinear pieces joined"
    }
    extract_keeping_wires $out_dir
    $block destroyParasitics [$block getNets]
    set left [extracted_nets]
    if {[llength $left]} {
        error "extracted nets still not whole after routing again: $left"
    }
}

# database and DEF for the GDS
write_db $out_dir/final.odb
write_def $out_dir/final.def

# timing on the parasitics
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 3 > $out_dir/hold.txt
timing_summary $out_dir/summary.txt
clock_arrival_report $out_dir/clock_arrival.txt

# small picture of the routed block, without the supply grid
save_image -resolution 4.0 -display_option {Layers/TopMetal1 false} $out_dir/$top.png
