source flow/kit.tcl
source flow/timing.tcl
read_db $::env(INPUT)
prepare_timing
if {[info exists ::env(PROPAGATED)]} {
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF)/$corner.spef
    }
} else {
    estimate_parasitics -placement
}

# registers by region
set channels [channel_boxes]
set members [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        set region macro
    } else {
        lassign [$inst getLocation] x y
        set region [expr {[clock_region $channels $x $y] eq "centre" ? "centre" : "channel"}]
    }
    dict lappend members $region [$inst getName]
}
dict for {region names} $members {
    puts "$region: [llength $names] registers"
}

# Register names lose their bit indices and the synthesis suffix, so that each group shows once.
proc group_name {pin} {
    return [regsub -all {\[[0-9]+\]|\$.*} [get_full_name $pin] {}]
}

foreach from {centre channel macro} {
    foreach to {centre channel macro} {
        foreach {check corner} {max slow min fast} {
            set paths [find_timing_paths -from [get_cells [dict get $members $from]] -to [get_cells [dict get $members $to]] \
                -path_delay $check -corner $corner -group_path_count 2000 -endpoint_path_count 1]
            if {![llength $paths]} {
                puts [format "%-8s to %-8s %s: no path" $from $to $check]
                continue
            }
            set worst [dict create]
            foreach path $paths {
                set key "[group_name [get_property $path startpoint]] to [group_name [get_property $path endpoint]]"
                set slack [sta::time_sta_ui [$path slack]]
                if {![dict exists $worst $key] || [dict get $worst $key] > $slack} {
                    dict set worst $key $slack
                }
            }
            set pairs [lsort -real -index 1 [lmap {key slack} $worst {list $key $slack}]]
            puts [format "%-8s to %-8s %s: worst %.3f ns over %d endpoints" $from $to $check [lindex $pairs 0 1] \
                [llength $paths]]
            foreach pair [lrange $pairs 0 5] {
                puts [format "    %7.3f %s" [lindex $pair 1] [lindex $pair 0]]
            }
        }
    }
}
