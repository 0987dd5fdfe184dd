# The stage stops where a region's registers leave their planned arrival, and keeps the database beside for
# inspection.
set outside [clock_arrival_report $out_dir/clock_arrival.txt]
if {[llength $outside]} {
    write_db $out_dir/outside_plan.odb
    error "clock arrival outside the plan: [join $outside {, }]"
}

proc early_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_min_rise]
}

# macro clock lead, late arrivals at the slow corner and early ones at the fast corner
set short_leads {}
set report [open $out_dir/macro_clock.txt w]
puts $report [format "%-24s %-44s %8s %8s %10s %10s" "delay line" "fed from" "lead slow" "lead fast" "hold slow" "hold fast"]
dict for {delay_line entry} $macro_drivers {
    lassign $entry feed registers
    set macro [lindex [dict get $pairs $delay_line] 0]
    set pin [$macro findITerm A_CLK]
    set lead_slow [expr {[mean [lmap register $registers {late_arrival $register}]] - [late_arrival $pin]}]
    set lead_fast [expr {[mean [lmap register $registers {early_arrival $register}]] - [early_arrival $pin]}]
    set inputs {}
    foreach macro [dict get $pairs $delay_line] {
        foreach iterm [$macro getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend inputs [sta_pin $iterm]
            }
        }
    }
    set holds {}
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay min -to $inputs -corner $corner] 0]
        lappend holds [expr {$path eq "" ? "none" : [format %.3f [sta::time_sta_ui [$path slack]]]}]
    }
    puts $report [format "%-24s %-44s %8.3f %8.3f %10s %10s" $delay_line $feed \
        $lead_slow $lead_fast {*}$holds]
    if {$lead_slow < $::slow_macro_lead || $lead_fast < $::fast_macro_lead} {
        lappend short_leads [format "%s %.3f ns slow, %.3f ns fast" $delay_line $lead_slow $lead_fast]
    }
}
close $report
if {[llength $short_leads]} {
    write_db $out_dir/outside_plan.odb
    error "macro clock lead under the plan's: [join $short_leads {, }]"
}
write_db $out_dir/cts.odb

# The clock port above a net of the tree, through buffers and clock gates.
proc clock_port {net} {
    while {$net ne "NULL"} {
        set parent [tree_parent $net]
        if {$parent ne "NULL"} {
            set net $parent
            continue
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} break
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return ""
}

# clock arrival at the registers, by clock gate
proc clock_group {net} {
    while {[tree_parent $net] ne "NULL"} {
        set net [tree_parent $net]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set gate [$driver getInst]
        return [[expr {[dict exists $::gate_of $gate] ? [dict get $::gate_of $gate] : $gate}] getName]
    }
    return "[[lindex [$net getBTerms] 0] getName] ungated"
}
set late [dict create]
set early [dict create]
foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq $sram} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    foreach key [list [clock_port [$iterm getNet]] [clock_group [$iterm getNet]]] {
        dict lappend late $key [late_arrival $iterm]
        dict lappend early $key [early_arrival $iterm]
    }
}
set report [open $out_dir/clock_tree.txt w]
puts $report [format "%-48s %9s %26s %26s" "clock or gate" registers "slow min, mean, max (ns)" "fast min, mean, max (ns)"]
foreach key [lsort [dict keys $late]] {
    set slow [dict get $late $key]
    set fast [dict get $early $key]
    puts $report [format "%-48s %9d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $key [llength $slow] \
        [tcl::mathfunc::min {*}$slow] [mean $slow] [tcl::mathfunc::max {*}$slow] \
        [tcl::mathfunc::min {*}$fast] [mean $fast] [tcl::mathfunc::max {*}$fast]]
}
puts $report "[llength $trunk] trunk nets at double width, [llength $links] short links across two rows"
close $report

report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 3 > $out_dir/hold.txt
timing_summary $out_dir/summary.txt
