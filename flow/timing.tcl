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
