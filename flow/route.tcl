source flow/kit.tcl
source flow/timing.tcl
set out_dir $::env(OUT_DIR)
read_db $::env(INPUT)
set ::clock_tree_built 1
prepare_timing
set_propagated_clock [all_clocks]

# Signals and clocks stay on Metal2 to Metal5, below the grid's TopMetal1, and Metal1 serves pin access
# only. Metal2 carries most pin access, so it is held back most.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Global routing stops on overflow, so a database past this point has none.
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# port budgets on the global routes' clock arrivals
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
timing_summary $out_dir/global_route.txt

# Nets between the channels and the centre band reach their real length only now, so the electrical and
# setup repairs run again on the global routes. On the worst hundred nets of the last build, the extracted
# load exceeded the global route's by a median 27%, about 0.2 ns on a path with two such stages, and the
# setup margin covers that.
global_route -start_incremental
repair_design_with_test_pins
repair_timing -setup -setup_margin 0.25
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/global_route_setup.txt
timing_summary $out_dir/global_route_repaired.txt

# Antennas on the global routes. Repaired ahead of the repairs above, the parasitics were left inconsistent
# (EST-0104), so the diodes come after them and the repairs' 20% slew margin covers their load.
repair_antennas sg13g2_antennanp -iterations 5
check_placement -verbose

# detailed routing
set drc_report $out_dir/drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Antenna repair after detailed routing needs a second detailed route of the touched nets.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $drc_report -verbose 1
    incr rounds
}

# plain fill only, since the kit's decap cells break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supply_pins

# The router's last iteration leaves its violations in the report, one line per marker after the type.
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
check_antennas -report_file $out_dir/antenna.rpt

write_db $out_dir/route.odb

# timing on extracted parasitics, after the database is written, since extraction drops the router's patches
extract_corners $out_dir
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 3 > $out_dir/hold.txt
timing_summary $out_dir/summary.txt
clock_arrival_report $out_dir/clock_arrival.txt
set summary [open $out_dir/summary.txt a]
puts $summary "router violations $violations"
puts $summary "antenna repair rounds after detailed routing $rounds"
close $summary
