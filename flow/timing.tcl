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
        read_spef -corner $corner $folder/$corner.spef
    }
}
