source flow/kit.tcl
source flow/timing.tcl
set out_dir $::env(OUT_DIR)
read_db $::env(INPUT)
set ::clock_tree_built 1
prepare_timing
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

source flow/eco/common.tcl

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# What is left on the routed layout, with the parasitics that the routing stage extracted. Extraction in this
# session would drop the router's patches from the wires that the round keeps.
set route_dir [file dirname $::env(INPUT)]
read_corner_parasitics $route_dir
constrain_on_parasitics $route_dir

set before [violations]
timing_summary $out_dir/before.txt

set changed {}
set released [dict create]
set held [dict create]
set router_rounds 0
set markers_left 0
set trunk_checked 0
set routed_electrical {}
set buffered 0
if {[tcl::mathop::+ {*}[dict values $before]] > 0} {
    source flow/eco/repair.tcl
    source flow/eco/trunk_nets.tcl
    source flow/eco/route.tcl
    source flow/eco/finish.tcl
}

source flow/eco/reports.tcl
