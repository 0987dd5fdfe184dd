source flow/kit.tcl
source flow/timing.tcl
read_db $::env(INPUT)
prepare_timing
if {[info exists ::env(BIST)]} {
    read_constraints constraints/bist.sdc
}
if {[info exists ::env(PROPAGATED)]} {
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc
    if {[info exists ::env(BIST)]} {
        read_constraints constraints/bist.sdc
    }
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF)/$corner.spef
    }
} else {
    estimate_parasitics -placement
}
sta::set_recovery_removal_checks_enabled 1
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.3}]

# The unit of a register is its instance's hierarchy, a macro is named by its delay line, and a port by its bus.
proc path_class {pin} {
    set name [get_full_name $pin]
    if {![string match */* $name]} {
        return "port [regsub {\[[0-9]+\]$} $name {}]"
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        return "sram [regsub {\.u_ram_(low|high)\.u_macro$} [$inst getName] {}]"
    }
    set parts {}
    foreach part [split [string map {\\ ""} [$inst getName]] .] {
        if {![regexp {^(u|g)_} $part]} break
        lappend parts $part
    }
    return [expr {[llength $parts] ? [join $parts .] : "top"}]
}

proc print_classes {check corner limit} {
    set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $limit]
    set classes [dict create]
    foreach path $paths {
        set key "[path_class [get_property $path startpoint]] -> [path_class [get_property $path endpoint]]"
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $classes $key]} {
            dict set classes $key [list $slack 0 0 [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
        lassign [dict get $classes $key] worst count failing start end
        incr count
        if {$slack < 0} {
            incr failing
        }
        if {$slack < $worst} {
            set worst $slack
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
        }
        dict set classes $key [list $worst $count $failing $start $end]
    }
    set rows [lsort -real -index 1 [lmap {key value} $classes {list $key {*}$value}]]
    puts [format "%s at the %s corner: %d endpoints below %.2f ns, in %d classes" \
        [expr {$check eq "max" ? "setup" : "hold"}] $corner [llength $paths] $limit [llength $rows]]
    puts [format "  %8s %6s %6s  %s" worst below failing "launching unit -> capturing unit, worst path"]
    foreach row $rows {
        lassign $row key worst count failing start end
        puts [format "  %8.3f %6d %6d  %s" $worst $count $failing $key]
        puts [format "  %8s %6s %6s    %s -> %s" "" "" "" $start $end]
    }
    puts ""
}

# endpoint slack histogram, setup at the slow corner
proc print_histogram {} {
    set bins [dict create]
    set total 0
    set groups [sta::path_group_names]
    foreach pin [sta::endpoints] {
        set slack [tcl::mathfunc::min {*}[lmap group $groups {sta::endpoint_slack $pin $group max}]]
        if {$slack eq "Inf" || $slack > 1e10} continue
        set bin [expr {$slack < -1.0 ? -1.0 : ($slack >= 2.0 ? 2.0 : floor($slack * 10.0) / 10.0)}]
        dict incr bins [format %.1f $bin]
        incr total
    }
    puts "setup endpoint slack at the slow corner, $total timed endpoints"
    foreach bin [lsort -real [dict keys $bins]] {
        set label [expr {$bin == -1.0 ? "below -0.9" : ($bin == 2.0 ? "2.0 and above" : "$bin to [format %.1f [expr {$bin + 0.1}]]")}]
        puts [format "  %-14s %6d" $label [dict get $bins $bin]]
    }
    puts ""
}

puts [format "setup WNS %.3f ns, TNS %.3f ns at the slow corner, hold WNS %.3f ns at the fast corner" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
puts ""
print_histogram
print_classes max slow $limit
print_classes min fast 0.1

# the SRAM paths at both corners, to and from the macros' pins
set macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"]
foreach {check corner} {max slow max fast min slow min fast} {
    foreach direction {-to -from} {
        set paths [find_timing_paths {*}$direction $macros -path_delay $check -corner $corner -group_path_count 2 \
            -endpoint_path_count 1]
        foreach path $paths {
            puts [format "SRAM %s %-4s %-5s %-5s %7.3f ns  %s -> %s" [expr {$check eq "max" ? "setup" : "hold"}] \
                [string range $direction 1 end] $corner "" [sta::time_sta_ui [$path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
puts ""

# reset recovery, register port crossings and test inputs
set queries [list \
    "reset recovery" [list -path_group asynchronous] \
    "reg_clk to clk" [list -from [get_clocks reg_clk] -to [get_clocks clk]] \
    "clk to reg_clk" [list -from [get_clocks clk] -to [get_clocks reg_clk]] \
    "reset and BIST enable pins" [list -from [get_ports {rst_n reg_rst_n test_mbist_enable}]]]
foreach {label arguments} $queries {
    foreach path [find_timing_paths {*}$arguments -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1] {
        puts [format "%-26s setup slow %7.3f ns  %s -> %s" $label [sta::time_sta_ui [$path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
