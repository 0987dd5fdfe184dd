# area, slack at both corners and electrical violations, for a stage's summary
proc timing_summary {path} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set electrical [sta::redirect_string_end]
    set summary [open $path w]
    puts $summary [area_summary]
    foreach corner {slow fast} {
        puts $summary [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    puts $summary $electrical
    close $summary
}

# Slew, capacitance and fanout against the libraries' own limits, with no margin, as sign-off judges them. The
# test pins switch in the shift mode, so their case analysis is lifted for the count. Antenna diodes are neither
# loads nor pins with a limit. Each violation is its kind, pin and net.
proc electrical_violations {} {
    set test_pins [get_ports {scan_en test_mode}]
    unset_case_analysis $test_pins
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set report [sta::redirect_string_end]
    set_case_analysis 0 $test_pins

    set block [ord::get_db_block]
    set violations {}
    set kind ""
    foreach line [split $report "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> name]} {
            set kind $name
            continue
        }
        if {![string match {*(VIOLATED)*} $line]} continue
        if {$kind eq "" || ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+\s+)?\(VIOLATED\)$} $line -> pin limit]} {
            error "electrical report line not read: $line"
        }

        # the pin in the database, where names escape their brackets
        set bterm [$block findBTerm $pin]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
        } else {
            set slash [string last / $pin]
            set inst [$block findInst [regsub -all {([][])} [string range $pin 0 [expr {$slash - 1}]] {\\\1}]]
            if {$slash < 0 || $inst eq "NULL"} {
                error "electrical report names pin $pin, which the database does not hold"
            }
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        }

        if {$kind eq "fanout"} {
            set loads 0
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "OUTPUT"} {
                    incr loads
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                    incr loads
                }
            }
            if {$loads <= $limit} continue
        }
        lappend violations [list $kind $pin [$net getName]]
    }
    return $violations
}

# The kit's extraction rules are nominal only. The slow and fast corners scale capacitance by 12% either
# way, as sign-off does. The three SPEF files are written to folder and read per corner.
proc extract_corners {folder} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $folder/typ.spef
    set file [open $folder/typ.spef]
    set text [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set file [open $folder/$corner.spef w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $file
    }
    read_corner_parasitics $folder
    constrain_on_parasitics $folder
}

proc read_corner_parasitics {folder} {
    foreach corner {slow fast} {
        read_spef -corner $corner $folder/$corner.spef
    }
}

# Port budgets count from the registers' mean clock arrival, which the constraints take from the parasitics in
# place when they are read. Read before any wire, they named a register 42 ps late at the fast corner and read
# port hold that much better than sign-off. The constraints are read again on the extracted wires, and the
# parasitics after them, since a load set by the constraints is timed wrongly until the SPEF is read again.
proc constrain_on_parasitics {folder} {
    read_constraints constraints/func.sdc
    set_propagated_clock [all_clocks]
    read_corner_parasitics $folder
}

# clock regions
# Each delay line's channel, the rows between its two macros, is a region of the clock tree's plan, and the
# rest of the core is the centre band. Returns the channels' boxes {left bottom right top} in dbu by delay line.
proc channel_boxes {} {
    set boxes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict lappend boxes [regsub {\.u_ram_(low|high)\.u_macro$} [$inst getName] {}] [$inst getBBox]
        }
    }
    set channels [dict create]
    dict for {delay_line macros} $boxes {
        dict set channels $delay_line [list [tcl::mathfunc::min {*}[lmap box $macros {$box xMin}]] \
            [tcl::mathfunc::min {*}[lmap box $macros {$box yMax}]] [tcl::mathfunc::max {*}[lmap box $macros {$box xMax}]] \
            [tcl::mathfunc::max {*}[lmap box $macros {$box yMin}]]]
    }
    return $channels
}

proc clock_region {channels x y} {
    dict for {delay_line box} $channels {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return $delay_line
        }
    }
    return centre
}

# The planned arrival of the clk tree's registers at the slow corner (doc/physical.rst, clock arrival plan).
# A channel's registers come a fixed offset after the centre band's, since the paths from the centre band into
# the read ports are the short ones, and the channels' registers trail their macros' clock by at least 1 ns.
# The clock tree stage sets the centre band's arrival from its latest subtree and keeps it in the database.
set ::channel_offset 0.20
set ::arrival_tolerance 0.10

# The hold plan at the fast corner. A channel's registers may trail the centre band's mean by at most 0.10 ns,
# since that much comes off the hold slack of every path into the channel, and the macros must lead their
# channel by at least 0.35 ns, which keeps 0.1 ns of hold at every macro input without delay cells. At the slow
# corner the lead stays at 1.0 ns or more.
set ::fast_channel_offset_limit 0.10
set ::fast_macro_lead 0.35
set ::slow_macro_lead 1.0

proc planned_arrival {region} {
    set property [odb::dbDoubleProperty_find [ord::get_db_block] planned_clock_arrival]
    if {$property eq "NULL"} {
        error "the database holds no planned clock arrival"
    }
    return [expr {[$property getValue] + ($region eq "centre" ? 0.0 : $::channel_offset)}]
}

# The registers' clock pins in the tree, each with its region, its clock port and whether a clock gate stands
# above it. The
# macros and the spare flops, whose clock is tied, are left out.
proc clock_tree_registers {} {
    set block [ord::get_db_block]
    set channels [channel_boxes]
    set clock_nets [dict create]
    set registers {}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
        set net [$iterm getNet]
        if {![dict exists $clock_nets $net]} {
            set gated 0
            set above $net
            while {[set driver [$above getFirstOutput]] ne "NULL"} {
                set cell [$driver getInst]
                if {[[$cell getMaster] getName] eq "sg13g2_slgcp_1"} {
                    set gated 1
                    set input [$cell findITerm CLK]
                } else {
                    set input [$cell findITerm A]
                }
                if {$input eq "NULL" || [$input getNet] eq "NULL"} break
                set above [$input getNet]
            }
            set ports [$above getBTerms]
            dict set clock_nets $net [list [expr {[llength $ports] ? [[lindex $ports 0] getName] : "none"}] $gated]
        }
        set box [$inst getBBox]
        set region [clock_region $channels [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend registers [list $pin $region {*}[dict get $clock_nets $net]]
    }
    return $registers
}

# Earliest, mean and latest arrival of the clock at the registers of each region, gated and free apart, at the
# slow and fast corners, against the plan. Returns the regions of the clk tree whose registers leave the
# planned arrival by more than the tolerance at the slow corner, and the channels whose mean at the fast corner
# lies before the centre band's or more than the limit after it.
proc clock_arrival_report {path} {
    set rows [dict create]
    foreach register [clock_tree_registers] {
        lassign $register pin region clock gated
        set slow [get_property $pin arrival_max_rise]
        set fast [get_property $pin arrival_min_rise]
        foreach key [list [list $clock $region all] [list $clock $region [expr {$gated ? "gated" : "free"}]]] {
            dict lappend rows $key [list $slow $fast]
        }
    }
    set outside {}
    set report [open $path w]
    puts $report [format "%-8s %-26s %-6s %9s %8s %26s %26s" clock region kind registers planned \
        "slow min, mean, max (ns)" "fast min, mean, max (ns)"]
    foreach key [lsort [dict keys $rows]] {
        lassign $key clock region kind
        set slow [lmap pair [dict get $rows $key] {lindex $pair 0}]
        set fast [lmap pair [dict get $rows $key] {lindex $pair 1}]
        set planned [planned_arrival $region]
        set shown [format %.3f $planned]
        if {$clock ne "clk"} {
            set shown -
        }
        set low [tcl::mathfunc::min {*}$slow]
        set high [tcl::mathfunc::max {*}$slow]
        puts $report [format "%-8s %-26s %-6s %9d %8s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $region $kind \
            [llength $slow] $shown $low \
            [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] $high [tcl::mathfunc::min {*}$fast] \
            [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] [tcl::mathfunc::max {*}$fast]]
        if {$clock eq "clk" && $kind eq "all" && ($low < $planned - $::arrival_tolerance || $high > $planned + $::arrival_tolerance)} {
            lappend outside [format "%s %.3f to %.3f ns" $region $low $high]
        }
    }
    puts $report "planned arrival tolerance $::arrival_tolerance ns at the slow corner"

    # hold plan at the fast corner
    set means [dict create]
    foreach key [dict keys $rows] {
        lassign $key clock region kind
        if {$clock eq "clk" && $kind eq "all"} {
            set fast [lmap pair [dict get $rows $key] {lindex $pair 1}]
            dict set means $region [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]
        }
    }
    if {![dict exists $means centre]} {
        error "no registers of clk in the centre band"
    }
    set centre [dict get $means centre]
    dict for {region mean} $means {
        if {$region eq "centre"} continue
        set offset [expr {$mean - $centre}]
        puts $report [format "fast corner: %s trails the centre band by %.3f ns, limit 0 to %.2f ns" $region $offset \
            $::fast_channel_offset_limit]
        if {$offset < 0.0 || $offset > $::fast_channel_offset_limit} {
            lappend outside [format "%s %.3f ns after the centre band at the fast corner" $region $offset]
        }
    }
    close $report
    return $outside
}

# New repair buffers that form chains of three or more, each driving only the next, named by cells that were
# not in the given dict of instance names.
proc buffer_chains {before} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]] || ![string match rebuffer* [$inst getName]]} continue
        set chain [list [$inst getName]]
        set cell $inst
        while 1 {
            set loads [lmap iterm [[[$cell findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] != 1} break
            set cell [[lindex $loads 0] getInst]
            if {[dict exists $before [$cell getName]] || ![string match rebuffer* [$cell getName]]} break
            lappend chain [$cell getName]
        }
        if {[llength $chain] >= 3} {
            lappend chained {*}$chain
        }
    }
    return [lsort -unique $chained]
}
