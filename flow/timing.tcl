# Cells and their area over the core, as sign-off counts them: fill cells aside, macros in the utilization.
proc placed_summary {} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set macro_area 0.0
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    return [format "%d cells, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" $cells $cell_area \
        $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# area, slack at both corners and electrical violations, for a stage's summary
proc timing_summary {path} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set electrical [sta::redirect_string_end]
    set summary [open $path w]
    puts $summary [placed_summary]
    foreach corner {slow fast} {
        puts $summary [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    puts $summary $electrical
    close $summary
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
