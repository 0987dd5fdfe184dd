source flow/kit.tcl
source flow/timing.tcl
set out_dir $::env(OUT_DIR)
read_db $::env(INPUT)
set ::clock_tree_built 1
prepare_timing
set_propagated_clock [all_clocks]

# database, DEF for the GDS, and the netlist, ahead of extraction
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# parasitics at the three corners, and timing on them
extract_corners $out_dir
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 3 > $out_dir/hold.txt
timing_summary $out_dir/summary.txt
clock_arrival_report $out_dir/clock_arrival.txt

# small picture of the routed block, without the supply grid
save_image -resolution 4.0 -display_option {Layers/TopMetal1 false} $out_dir/$top.png
