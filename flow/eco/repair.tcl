set signatures [net_signatures]
set masters [cell_masters]
remove_fillers
global_route -start_incremental

# Nets that the repair creates have no extracted wire. Without a placement estimate behind the extracted
# parasitics, the resizer took them for wire-load models with no wire at all (EST-0027), and a buf_1 that
# it inserted drove 474 fF once routed.
estimate_parasitics -placement
read_corner_parasitics $route_dir
set diode_nets [hold_diode_fanout_nets]
repair_design_with_test_pins
release_held_nets $diode_nets
incr buffered [buffer_long_wires [electrical_violations]]

# The loads keep their net, so its extracted wire stays with the buffer that now drives it.
estimate_parasitics -placement
read_corner_parasitics $route_dir

# Rerouting moves slack by a few tens of picoseconds either way, which the margins cover. Buffer removal is
# left out, since merging the global routes of a removed buffer's two nets stopped the round with GRT-0703
# on a layout whose routes came from the detailed router.
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal

# The resizer strings new buffers into chains, each driving only the next, which after routing read
# 0.11 ns a stage: 28 of them took a settings path 3 ns past its required time. Such chains of three or
# more come out again, and setup is repaired once more by sizing alone.
set chained [buffer_chains $masters]
puts "new buffers in chains [llength $chained]"
if {[llength $chained]} {
    remove_buffers {*}$chained
    repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_buffer_removal
}
repair_timing -hold -hold_margin 0.05
set moved [place_changed_cells $masters]
