write_db $out_dir/eco.odb

# the same figures after the round, extracted again
set reasons [dict values $released]
set trunk_figures [format "trunk nets held in place %d, released %d (%d beside new or resized cells, %d for antenna\
    rules, %d nearest router markers, %d whose wire changed)" [dict size $held] [dict size $released] \
    [llength [lsearch -all $reasons beside*]] [llength [lsearch -all $reasons antenna*]] \
    [llength [lsearch -all $reasons nearest*]] [llength [lsearch -all $reasons {wire changed*}]]]
puts $trunk_figures
set report [open $out_dir/eco.txt w]
puts $report "before: $before"
puts $report "nets rerouted: [llength [lsort -unique $changed]]"
puts $report $trunk_figures
puts $report "router rounds $router_rounds, markers left $markers_left"
set after $before
if {[llength $changed]} {
    extract_corners $out_dir
    set after [violations]
    puts $report "after: $after"
}
close $report
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 3 > $out_dir/hold.txt
timing_summary $out_dir/summary.txt
set summary [open $out_dir/summary.txt a]
puts $summary "electrical violations at the sign-off limits: [dict get $before electrical] before the round,\
    [llength $routed_electrical] after its routing, [dict get $after electrical] on the final extraction"
puts $summary "buffers beside drivers of long wires $buffered"
puts $summary $trunk_figures
puts $summary "trunk nets checked for antenna rules before holding $trunk_checked"
puts $summary "router rounds $router_rounds, router violations $markers_left"
close $summary
