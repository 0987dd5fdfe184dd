set out_dir $::env(OUT_DIR)
set final_dir [file dirname $::env(INPUT)]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set top donousa_me

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set liberty_names {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Each session loads one corner. With several loaded, a timing model takes the slow corner's delays into
# every view.
proc load_corner {corner} {
    lassign [dict get $::liberty_names $corner] cells macro
    read_liberty $::cell_liberty/$cells.lib
    read_liberty $::kit/sg13g2_sram/lib/${::sram}_$macro.lib
    read_db $::env(INPUT)
    read_spef $::final_dir/$corner.spef
    set ::clock_tree_built 1
}

switch $::env(VIEW) {
    abstract {
        read_db $::env(INPUT)
        write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
        write_verilog $out_dir/$top.v
        foreach corner {slow typ fast} {
            # A copy keeps its source's date, which would leave make remaking the view every time.
            file copy -force $final_dir/$corner.spef $out_dir/${top}_$corner.spef
            file mtime $out_dir/${top}_$corner.spef [clock seconds]
        }
    }
    liberty {
        set corner $::env(CORNER)
        load_corner $corner

        # The model must not count the ports' driving cell into its arcs, or the chip's timing of the block
        # reads better than the block's own. The constraints are read with set_driving_cell left out.
        rename set_driving_cell set_driving_cell_ignored
        proc set_driving_cell {args} {}
        read_sdc constraints/func.sdc
        rename set_driving_cell {}
        rename set_driving_cell_ignored set_driving_cell

        set_propagated_clock [all_clocks]
        # The model holds the clock's latency from the port, and no source latency.
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name ${top}_$corner -cell_name $top $out_dir/${top}_$corner.lib
    }
    constraints {
        set mode $::env(MODE)
        load_corner typ
        set files [dict get {func {func} shift {shift} bist {func bist}} $mode]
        foreach file $files {
            read_sdc constraints/$file.sdc
        }
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $out_dir/${top}_$mode.sdc
    }
}
